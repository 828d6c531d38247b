Speed grade 133: parasitics against sign-off
============================================

The flow's parasitics and late slacks were compared with those of sign-off run F14 on the routed 1.3
layout (``build/change3/final``), before and after the grade's settings. ``make grade133-correlation``
runs ``grade133/correlation.tcl`` three times in the layout tool: on the flow's own extraction with the
1.x settings, on it with ``grade133/settings.tcl``, and on sign-off's slow SPEF in the flow's timer.
``grade133/correlation.py`` then compares them. The layout is timed at its own 8.333 ns in every
session, so the grade's 7.5 ns period does not enter the slacks.

Method
------

Each net's total capacitance and summed resistance are read from the flow's SPEF and from sign-off's
``slow_1p08V_125C.spef``, scaled by their units. Per-layer figures come from a least-squares fit over
the 18,764 nets of 20 um or more, with the routed length per layer and the via count per cut layer
taken from the DEF, and as a check from the median over nets with at least 85% of their length on one
layer. The placement estimate is read twice: as the placement stages make it (no extraction rules) and
as the clock tree stage makes it (rules read first). The global-route estimate comes from a fresh
global route of the same placement. Slacks are taken at the slow corner in the functional mode, for the
hundred worst setup endpoints (registers and outputs) and the hundred worst recovery endpoints of
sign-off's timing. A path counts as optimistic when the flow's slack exceeds sign-off's by more than 5%
of its data path delay.

Results
-------

Wire capacitance in fF/um and resistance in ohm/um, at the slow corner (least squares):

========= ============ ============ ========= ============ ============ =========
Layer     C before     C after      C signoff R before     R after      R signoff
========= ============ ============ ========= ============ ============ =========
Metal1    0.1170       0.1310       0.1325    0.687        0.687        0.688
Metal2    0.1473       0.1650       0.1625    0.439        0.439        0.435
Metal3    0.1612       0.1806       0.1789    0.439        0.439        0.441
Metal4    0.1158       0.1297       0.1358    0.440        0.440        0.435
Metal5    0.1521       0.1703       0.1686    0.440        0.440        0.439
========= ============ ============ ========= ============ ============ =========

The fitted via resistances are 19.9 to 20.0 ohm in the flow and 20.1 to 20.2 ohm in sign-off, for Via1
to Via4.

============================================ ================= =================
Figure                                       Before            After
============================================ ================= =================
Net C, flow over sign-off (total, median)    0.901, 0.913      1.010, 1.022
Net C, 5th and 95th percentile               0.867, 0.993      0.971, 1.112
Net R, flow over sign-off (total, median)    0.995, 0.995      0.995, 0.995
Placement estimate, signal C/um (fF/um)      0.0925            0.176
Placement estimate C, over sign-off (total)  0.525             1.000
Placement estimate R, over sign-off (total)  0.291             1.018
Worst 100 setup, slack difference mean       -0.041 ns         -0.112 ns
Worst 100 setup, most optimistic             +0.497 ns         -0.003 ns
Worst 100 setup, optimistic over 5%          1                 0
Worst 100 recovery, slack difference mean    +0.083 ns         -0.138 ns
Worst 100 recovery, most optimistic          +0.113 ns         -0.115 ns
Read-back path (sign-off +0.555 ns)          +1.051 ns         +0.534 ns
============================================ ================= =================

Differences are the flow's slack less sign-off's, so a negative figure is pessimistic. With sign-off's
own SPEF, the flow's timer gives a mean of -0.089 ns (setup) and -0.070 ns (recovery) and is never
optimistic, so the timer and its Liberty files (a later revision than sign-off's) are not the cause.

Cause
-----

The kit's extraction rules are nominal, and sign-off writes its slow SPEF with the capacitance 12% up
(``*C_UNIT 1.12 PF``) and its fast SPEF 12% down. The flow's routed stages timed the nominal extraction
at every corner, so every layer read about 10% low at the slow corner. The read-back path is driven by
a buffer and an AOI of drive 1 into 100 to 130 fF, so its delay grows almost in proportion to the
capacitance, and it lost 0.54 ns in sign-off. Resistance agrees within 1.5% on every layer and cut,
because sign-off sets the same cut resistances that the technology LEF already holds, so cut
resistance is not a cause. Metal4 stays about 4% under sign-off after scaling.

Before routing, the placement stages take their wire values from the LEF's Metal2 and Metal3
(0.0925 fF/um, 0.515 ohm/um) with no extraction rules, and estimated about half of sign-off's
capacitance and 29% of its resistance. The clock tree stage, which reads the rules first, and the
global-route estimate follow the rules and stay within 4% of sign-off for signal capacitance.

Correction
----------

Two settings in ``flow/settings.tcl``, both empty by default, which leaves the 1.x stages with the
commands they had:

==================== ============================================ ===================================
Variable             Grade 133 value                              Read by
==================== ============================================ ===================================
``extraction_scale`` ``slow 1.12 fast 0.88`` (from ``rc_spread``) ``extract_for_timing`` in
                                                                  ``flow/route.tcl``, ``eco.tcl``
``estimate_rc``      ``signal 0.0018 0.000176`` (kohm, pF per um) ``set_estimate_rc`` in
                                                                  ``flow/place.tcl``, ``detail.tcl``,
                                                                  ``cts.tcl``, ``report.tcl``
==================== ============================================ ===================================

With a scale set, the extraction is written as SPEF, and each scene of the corner (functional and
shift) reads it back with its capacitance unit scaled, as ``flow/views.tcl`` does for the views. The
estimate values were set so that the placement estimate of signal nets matches sign-off's total
capacitance and resistance on this layout. The resistance includes the vias, so it is above any
layer's own figure.

Not checked
-----------

The repair loop of the eco stage extracts on its own and sees the nominal extraction, so only the
timing around it is scaled. The clock tree stage and the global-route estimate follow the extraction
rules whatever ``estimate_rc`` says, and stay 4% (signal capacitance) and 7% (signal resistance, clock
tree stage) under sign-off. Hold and the fast corner were not compared. Clock wire values were left at
the LEF layers, since clocks are ideal at placement and the clock tree stage follows the rules
(clock capacitance 0.999 of sign-off there). The 1.x builds were not rebuilt here.
