Clock tree
==========

Runs C1 and C2 built the clock trees on the detailed placement of P6 and timed them on estimated wires at
the slow and fast corners, with 5% derates and the functional constraints. Skew and the SRAM lead compare
arrivals midway between early and late at every sink, macro clock pins included. Insertion is the latest
late arrival.

C1 let the tree builder (``-max_skew 0.3``) balance all 4,668 core sinks with the SRAM clock pins among
them. The placer had left every lane gate at the west end beside its control logic, since it ignores clock
nets, so the memory gates of lanes 0 and 1 stood in band B. The gates were moved to the middle of their own
sinks first. The tree then held the registers within 183 ps by the builder's count::

    [INFO CTS-0901]  Latency 1499.8 - 1683.3 ps, skew 183.4 ps, largest slew at a register 126.8 ps
    [WARNING CTS-0928] By the timer the registers of clk_core lie 386.9 ps apart

but the SRAM pins came out wherever the balance put them, 1.37 to 1.38 ns early arrival at the slow corner
against 1.37 to 1.75 ns for the registers. No lead was planned, and hold at the SRAM data and mask inputs
missed by up to 0.50 ns.

C2 took the SRAM clock pins off their memory-gate nets while the tree was built, so that the tree balanced
the registers alone, and then gave each pin a buffer of its own beside it, fed from the net of the
memory-gate tree whose arrival came nearest the planned lead. A lead of 0.35 ns could not be reached: the
first level below the gate, the earliest tap that has room for a load, gives 0.13 to 0.20 ns, and a tap on
the gate's own output would load the weak gate cell with two long wires. The planned lead became 0.2 ns, and
the taps land within 0.04 ns of it. Both SRAMs of a lane tap the net of the first buffer below the memory
gate.

===== ============================= ========= ========= ========= =========== ============
Run   SRAM clock pins               Insertion Skew      SRAM lead WNS (ns)    Hold (ns)
===== ============================= ========= ========= ========= =========== ============
C1    balanced as sinks, slow       1.76      0.39      none      -1.95       -1.46
C2    own taps, slow                1.47      0.19      0.13-0.17 +0.933      +0.203
C2    own taps, fast                0.72      0.13      0.06-0.07 +3.290      +0.100
===== ============================= ========= ========= ========= =========== ============

C1's slack is before the port budgets followed the tree and before any repair, so its worst hold is a scan
input timed against an ideal clock. C2's is after the constraints were read again with the tree built and
after setup and hold repair at both corners (hold margin 0.1 ns), which added 494 hold buffers and delay
cells, most of them on the SRAM data and mask inputs. Both trees keep to sg13g2_buf_2 to sg13g2_buf_16 and
to the fanout limit of 8.

The tree builder does not follow the plan's drawing of a trunk up the west end. Its root buffer stands at the
southwest clock pin and drives one buffer near the middle of the die, from which branches run to the lane
gates at the middle of each band, to the west end and to the east end. The targets are met with this shape,
so no trunk of the flow's own was built.
