Integration notes
=================

``pxc`` is delivered as one hard block with its GDS, LEF abstract, final netlist, Liberty views at the slow and
fast corners, SPEF and SDC. This document gives what the chip needs to place, feed, clock and time it.

Pins
----

======== ==================================================================================
Edge     Pins
======== ==================================================================================
west     ``clk_core`` and ``rst_core_n`` at the south end, then ``pix_valid``, ``pix_ready``,
         ``pix_sof``, ``pix_sol`` and ``pix_data[95:0]``
east     ``res_valid``, ``res_ready``, ``res_sof``, ``res_sol`` and ``res_data[95:0]``
north    ``clk_reg``, ``rst_reg_n`` and the ``reg_*`` port
south    ``scan_en``, ``scan_mode``, ``scan_in[7:0]`` and ``scan_out[7:0]``
======== ==================================================================================

Signal pins are on Metal2 to Metal4 at the die edge. Signals inside the block route on Metal1 to Metal5.
The supply pins ``VDD`` and ``VSS`` are the block's vertical TopMetal1 stripes. The block draws nothing on
TopMetal2, which is left to the chip.

Clocks
------

``clk_core`` enters at the southwest corner and must come from the chip's clock pad with the insertion that
the deserializer and output neighbors use. The block's own insertion from its ``clk_core`` pin to any sink is
at most 2.7 ns and its skew at most 0.6 ns, macro clock pins included. ``clk_reg`` is asynchronous to
``clk_core`` and needs no balance against it.

Port budgets
------------

Budgets count from the mean clock arrival at the block's registers, so the chip times its side from its own
clock pin without the block's insertion.

================================ =========== ===============================
Ports                            Clock       Budget outside the block
================================ =========== ===============================
``pix_*`` inputs                 clk_core    arrives 3.3 ns after the edge
``res_*`` outputs                clk_core    4.2 ns before the next edge
``reg_*``                        clk_reg     15 ns each way
``scan_*`` (shift mode)          both, 50 ns 20 ns each way
================================ =========== ===============================

Every input is taken as driven by an sg13g2_buf_4 and every output as loaded with 10 fF. ``rst_core_n`` and
``rst_reg_n`` are asynchronous.

Resets and modes
----------------

Each reset must be held low for at least 8 cycles of ``clk_reg`` (267 ns). In functional operation
``scan_mode`` and ``scan_en`` are tied low. Scan shift runs both clocks at 20 MHz with ``scan_mode`` and
``scan_en`` high.
