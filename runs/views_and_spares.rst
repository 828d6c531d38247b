Views check and spare reach of the releases of change 4
=======================================================

The first sign-off runs of the four layouts of change 4 (F33 to F37) passed the sign-off command but left two of
the project's own checks failing: the views check of 1.4 at one arc, and the spare reach of 2.2 at one register.
Both had passed on the releases that these replace (1.3: 2.0 ps, 2.1: 129.4 um).

Views check of 1.4
------------------

F33's check at slow::

    views check: res_ready  hold       clk_core    0.355    0.341       14.2
    views check: res_ready hold clk_core: model 0.3547, layout 0.3405
    views check: slow FAIL, 1 arcs outside 2 % or 10 ps, missing or unparsed

Each corner's view is written in a session of its own, so no corner leaked into the other. The model was
written again on F33's layout and SPEF with one ``res_ready`` endpoint left at a time (the drivers of the other
endpoints disabled): 179 of the 297 endpoints, all in the result queue, gave the model a hold up to 40 ps above
the layout's, in families of equal values (17.3, 30.7, 15.5 ps), and setup equal to 0.1 ps. The gap stayed with
the derates off, without the SPEF, with the hold check of the register fixed and with the gate's load raised
by 10 fF. With the delays of all cells on the path fixed it vanished, and freeing one cell at a time put it on
the last gate, an ``o21ai`` whose inputs ``B1`` and ``A2`` both follow ``res_ready`` through a common inverter.
OpenROAD's own timing model writer, on the same DEF and SPEF and without derates (which it leaves out), gave
0.1925 and 0.2184 ns at ``res_ready``, equal to the layout's 0.1926 and 0.2185 ns without derates.

The cause is the layout tool's default of timing inputs of a gate that carry one signal as switching together.
Its model writer traces one port at a time, so at every gate where a port's branches meet both inputs carry only
that port, while in the timing of the whole layout, as in sign-off, they carry other signals too and are timed one
by one. With ``tools/view_timing.tcl`` (each input on its own) in the views and on both sides of the check, the
views of F33's layout (V9) give ``res_ready`` 0.3405 ns, equal to the layout:

====== ============================== ================ ================
Run    Views of                        Largest at slow  Largest at fast
====== ============================== ================ ================
F33    F33, inputs switching together  14.2 ps (fail)   6.7 ps
V9     F33, each input on its own      2.3 ps           1.0 ps
====== ============================== ================ ================

Spare reach of 2.2
------------------

F34's check::

    reach: FAIL xnor2: 80 spares, worst 136.6 um from u_input.aligned$_DFFE_PP0P_ to spare_register3_xnor2_0,
      1 registers beyond 135 um

The planner puts every register within 117 um (the reach of 135 um less 18 um for the spread of a cluster's
cells) of a cluster centre on the global placement. ``u_input.aligned`` stood 117.0 um from its centre there,
moved 6.5 um away from it by the final layout, and the xnor2 of its cluster stood 13 um from the centre.
Registers move after the global placement in detailed placement, the clock tree and repair, by 54 um at most in
F34 (12 um for 99% of them), and the planner allowed nothing for that. Measured the same way on the final layouts,
2, 10, 6 and 2 registers of 1.4, 2.2, 3.1 and 4.1 stood beyond the planning radius from every centre; the reach
of 1.4, 3.1 and 4.1 had held only because their spares stood nearer than the spread allows.

``grade133/spare_clusters.py --final`` now covers the global placement as before and adds centres on the same
tracks for the registers whose place in an earlier final layout lies beyond the radius. The global placement
precedes the spares, so it stays the same: every register of the new placements stands where it stood in the
placements of F33 to F37. The tables of all four releases were made again this way from F33, F34, F37 and F36.

Runs on the way
---------------

- R32 to R35: the four releases with tables that planned every register at both places at once, which moved the
  centres by up to 70 um. 2.2's global route first left one Metal2 edge at (335, 918) um a track over (G30), met
  with Metal2 at 0.3. The reach passed on all four (241.9, 132.0, 212.0 and 265.8 um), but sign-off's timing
  (T23 to T26) and the power of 2.2 came out at 114.07 mW against its goal of 114.0 (W12), and the own clock tree
  check of 4.1 (C13) failed::

      clock tree: FAIL slow_1p08V_125C skew 0.601 ns over 0.6

  Lane 1's whole memory branch was about 0.09 ns late: the leaf sizing had taken the buffer in front of three lane
  memory gates down to buf_4, since it counted every gate as a leaf's load.
- R36 and R37: with a gate counted as a leaf's load only when it drives register clock pins alone, 4.1's skew was
  0.591 ns, but the tree builder puts a buffer after each of the 156 inferred gates, so their drivers kept buf_16
  and 2.2 rose to 114.23 mW (W13). R38 and R39: with the count through the buffers behind a gate (more than 8
  clock pins makes it a branch head; synthesis gives an inferred gate 8 registers at most), 2.2 had R33's timing
  and power again (114.07 mW) and 4.1's skew came to 0.612 ns (C14). Moving every centre redrew the whole layout
  each time, and power and skew, each near its bar, moved with it.
- G31 and G32, with the tables that keep their centres and add 2, 8, 4 and 1 clusters: one edge a track over in
  the west column after repair, a Metal5 edge at (342, 1120) um in 1.4 and a Metal2 edge at (320, 918) um in 2.2.
  1.4's Metal5 adjustment went to 0 and 2.2's Metal2 one to 0.3. R40 to R43 are the layouts that followed.

Before and after
----------------

Figures at slow, from the whole sign-off runs with ``--record`` and the own checks in the same makes (F38 to F41,
on the layouts of R40 to R43, rebuilt byte for byte on clean clones); hold is at fast.

======= ================ ================= ================= ================ ===================
Release Run              Setup, hold (ns)  Skew (ns)         Reach (um)       Views, largest (ps)
======= ================ ================= ================= ================ ===================
1.4     F33              +1.024, +0.053    0.439             243.3 of 250     14.2 (fail)
1.4     F38              +0.413, +0.046    0.482             241.9 of 250     2.3
2.2     F34              +0.436, +0.075    0.505             136.6 of 135     2.5
2.2     F39              +0.415, +0.079    0.562             132.0 of 135     2.6
3.1     F37              +0.887, +0.089    0.471             208.9 of 215     2.4
3.1     F40              +0.953, +0.088    0.475             208.1 of 215     2.5
4.1     F36              +1.275, +0.060    0.566             272.9 of 280     2.0
4.1     F41              +0.828, +0.071    0.580             261.1 of 280     2.2
======= ================ ================= ================= ================ ===================

2.2 draws 113.84 mW (F39; F34 113.82). Each of F38 to F41 gave SIGNOFF PASS with 30 checks. The worst setup path of 1.4 moved from the held command's address
into the response word (+1.024 ns) to the same address into ``CAL_DATA`` (+0.413 ns); its spare reach of 250 um
was derived for fixes on paths that keep 0.89 ns (floorplan document), so a fix on a path with less slack needs its
own timing check, as before.

Not covered
-----------

The views now leave out what the layout tool counts when the branches of one port switch together. With that
effect the tool's model gives holds up to 30 ps higher at slow (``res_ready`` of 1.4), 39 ps (``pix_valid`` of
2.2), 15 ps (``reg_wdata`` of 3.1) and 13 ps (``reg_wdata`` of 4.1) on R40 to R43; sign-off does not count it
either. 4.1's skew stands 20 ps inside its bar, and the leaf sizing's count of 8 clock pins rests on synthesis
giving an inferred gate 8 registers at most.
