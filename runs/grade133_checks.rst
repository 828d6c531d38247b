Release 2.0 own checks, proofs and views on the first grade layout
==================================================================

The checks of release 2.0 are those of 1.x, run in the grade's own make on ``build/grade133``
(``grade133/checks.mk``), with three additions: the routed netlist is proved against the grade's RTL, the
grade's synthesized netlist is proved against both the grade's RTL and 1.3's, both ways, so that the two
RTL trees are equal, and the 2.0 views are compared with those of 1.3 by ``grade133/compare_views.py``.
The floorplan check reads the grade's settings after the flow's, the slice checks take the grade's register
list and sites, and every session of the view script and the views check reads the grade's settings, so that
the constraints take ``core_period`` 7.5 ns.

The layout was built by ``make grade133-final THREADS=4`` on commit ``5b953e8`` (3.5 minutes), whose flow
reported a slow setup slack of +0.237 ns and hold slacks of +0.155 ns (slow) and +0.072 ns (fast). The checks
are those of commit ``1e08284``. The grade has not been through the sign-off command, so nothing below
rests on sign-off's parasitics or grid solution.

Results
-------

======================== ============================================================ =========
Check                    Figure                                                       Result
======================== ============================================================ =========
clock tree, slow         insertion 1.869 ns, skew 0.299 ns, SRAM lead 0.152 to 0.226  pass (1)
clock tree, fast         insertion 0.827 ns, skew 0.174 ns                            pass (1)
clock tree, typical      --                                                           not run
electromigration         --                                                           not run
TopMetal2                0 shapes                                                     pass
floorplan                utilization 54.2%, aspect 1.598, 0 cells in halos            pass
slice placement          3032 registers, 0 beyond 5.0 um                              pass
slice names              3032 of 3032 in synthesis, final netlist and DEF             pass
scan shift               8 chains (seven of 593, one of 594), 0 wrong bits            pass
four-state reset         3333 samples over 400 cycles, 0 unknown                      pass
spare reach              no target ``grade133-reach`` yet                             fails
final netlist to RTL     equivalent                                                   pass
grade RTL to 1.3 RTL     equivalent both ways                                         pass
views                    pin antenna step stops on ``clk_reg``                        fails
views check (2)          largest difference 2.1 ps slow, 0.9 ps fast                  pass
views against 1.3 (2)    246 signal pins moved                                        fails
======================== ============================================================ =========

(1) With the slow and fast SPEF of the view script (the kit's extraction, capacitance 12% up and down),
not sign-off's, which ``make grade133-own-checks`` reads and which do not exist before a sign-off run of the
grade. The make target therefore fails the clock tree and electromigration checks for want of their inputs.

(2) On the files that the view script wrote before it stopped, with its abstract
(``work/pxc_abstract.lef``) standing in for the LEF.

Failures
--------

The view script's pin antenna step refuses the abstract::

    pin antenna: clk_reg: the abstract gives gate area {1.450800 Metal4} {2.901600 Metal5}, the cells 2.9016 on Metal5
    pin antenna: 1 of 296 ports without a good value

so ``make views`` builds no ``pxc.lef`` for 2.0. The step is shared by the views of every release and was
not changed here.

The 2.0 layout is not yet a drop-in for 1.3. Its outline (2314.08 x 1447.74 um) and supply pins equal those of
1.3, but 246 of the 296 signal pins stand elsewhere on their edges, for example::

    compare views: FAIL lef pin pix_data[0] differs: 6 lines against 6
      old: RECT 0 1017.56 0.72 1017.76 ;
      new: RECT 0 999.08 0.72 999.28 ;

The floorplan stage places the pins anew from the grade's netlist. Another build of the grade's layout
from the same sources has the same pins as this one, so the pins of 1.3 have to be given to the grade's
floorplan.

The SDC of 2.0 differs from that of 1.3 in the expected places alone: the ``clk_core`` period (8.333 to
7.5 ns, 1 constraint), the scan port budget (3.3332 to 3.0000 ns, 16) and the ``set_max_delay`` bounds of one
core period (3). A further 566 functional and 584 shift constraints differ only in the reference pin of
their port budget, which each layout chooses from its own clock arrival. The Liberty views have the same
590 arcs at each corner. At the slow corner the model's ``clk_core`` minimum period falls from 7.990 to
7.450 ns and the pixel setup from 1.090 to 0.982 ns, while ``res_data`` clock to output rises from 2.517 to
2.691 ns and the pixel hold from 0.731 to 0.932 ns, so the models are not faster in every arc.

Bad inputs
----------

Each new check was seen to refuse a bad input. The routed netlist and the grade's synthesis were both
refused against the 1.1 RTL with a proven difference. The view comparison passed the 2.0 views against
themselves, then refused a pin shape moved by 0.48 um, a setup uncertainty of 0.30 ns, an arc moved to
another clock, and a 2.0 SDC that kept the 1.3 scan budget of 3.3332 ns. The floorplan check refused grade
settings with a utilization of 0.60. The own checks refused their bad inputs on the grade's placed design
(``make grade133-own-checks-bad``), and the release check refused a changed 1.1 DEF and a changed 1.3 DEF.

The release check itself ran on copies of the 1.0 to 1.3 layouts of an earlier build, not on layouts rebuilt
here, and found all eight checksums equal.

CI
--

``make ci THREADS=4`` on a clean build folder took 17 minutes 59 seconds with all 16 targets passing. The
four lock and bench runs took about 13 of them. Their longest item is the mutants, at 155, 159, 192 and
295 seconds for 1.0, 1.1, 1.3 and 2.0, and the grade's bench runs longer than the others (186 seconds).
