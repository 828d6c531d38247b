Synthesis of the four-lane RTL
==============================

The first full synthesis of the RTL of commit ``d5ce66a`` (``make synth``, slow-corner Liberty, technology LEF,
registers kept by name and polarity) gave these counts, from ``build/synth/counts.txt``:

============================ ========= ===========
Item                         Cells     Area (um2)
============================ ========= ===========
standard cells               23,622    407,895
standard cells, no buffers   22,728    399,646
SRAM macros                  8         1,200,819
============================ ========= ===========

A single lane synthesized alone had about 5,250 cells, of which about 1,000 are registers, so a two-lane build
would have about 13,000 cells. The four-lane build is the nearer to the planned 32,000, which also has to hold
the scan flops, clock tree, hold delay cells and repair buffers. ``LANES`` therefore stays at 4, and the
two-lane build was not made.
