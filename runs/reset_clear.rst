Core reset clear
================

The core reset takes effect at a ``clk_core`` edge, when its synchronizer's output stage falls. Up to releases
1.3, 2.1, 3.0 and 4.0 every core register took that reset as an asynchronous clear, and the clear reached the
registers through the reset's buffer tree late in the cycle: 5.13 ns after the edge in 4.0 (F27), 8.55 ns in 3.0
(F22) and 8.79 ns in 1.3 (F14), in a cycle of 8.333 ns. From there it passed through the registers' clear arcs
and the logic behind them to the SRAM inputs, the memory gate enables and the stream outputs. The timer leaves
clear arcs out, and recovery and removal time only the release, so nothing bounded those paths. At the next edge
a macro could make a ``CAL_CMD`` write that the reset had cancelled, or a write with its address, data and mask
partly cleared, and the link or the sink could see ``pix_ready`` or ``res_valid`` high. Zero-delay simulation
and the equivalence proofs clear the registers at the edge itself and cannot show it.

The reset clear step
--------------------

``checks/reset_clear.tcl`` (``make reset-clear``, one of the own checks) reads a routed layout with sign-off's
parasitics at the slow and at the fast corner, turns on the registers' clear arcs, and times every path from the
synchronizer's output stage to every SRAM input but the clock, every clock gate enable and every stream output:
setup at the edge after the reset takes effect, hold at the edge itself. A gate whose registers all take the
core reset as an asynchronous clear is left out, since those registers are held while it may pass or drop an
edge. Negative slack fails the step. ``make change4-reset-clear-bad`` sees it fail with ``clk_core`` at 2 ns
(200 endpoints negative on 1.4's layout).

Before: the released layouts
----------------------------

T8 to T11 are sign-off's timing alone (``--only timing``) on the layouts of 1.3, 2.1, 3.0 and 4.0, rebuilt byte
for byte from their release checksums, and K1 to K4 the step on them. Every one fails at slow and passes at
fast. Worst setup slack at slow in ns, with the number of negative endpoints:

======= ==== ================== ================== ================== =====
Release Run  SRAM inputs        Clock gate enables Stream outputs     Total
======= ==== ================== ================== ================== =====
1.3     K1   -5.172 (726)       -2.942 (4)         -3.538 (100)       830
2.1     K2   -0.603 (23)        +0.646             -0.297 (11)        34
3.0     K3   -4.509 (710)       -3.410 (2)         -3.897 (100)       812
4.0     K4   -0.134 (2)         -0.261 (4)         +0.206             6
======= ==== ================== ================== ================== =====

::

    reset clear: slow_1p08V_125C max macro 808 endpoints reached of 1128, worst -5.172 ns at
      g_lane[3].u_lane.u_bank1.u_macro/A_MEN through the clear of u_input.port_group[0]$_DFF_PP0_, 726 negative
    reset clear: slow_1p08V_125C max gate 4 endpoints reached of 4, worst -2.942 ns at
      g_lane[0].u_lane.u_memory_gate.u_cell/GATE through the clear of u_control.stage_valid[10]$_DFFE_PP0P_, 4 negative
    reset clear: slow_1p08V_125C max output 100 endpoints reached of 100, worst -3.538 ns at pix_ready through the
      clear of u_input.pix_ready$_DFF_PP0_, 100 negative
    reset clear: FAIL slow_1p08V_125C 830 endpoints with negative slack

The registers seen at the head of the worst paths were the input's port group and row, the control's stage shadow,
stall and calibration sequence, ``CAL_CMD``, ``CAL_ADDR`` and ``CAL_DATA``, and the result queue.

The mend (change 4)
-------------------

The registers whose outputs reach an SRAM input, a memory gate enable or a stream output lose their asynchronous
clear and clear at the next edge. In the cycle between, the synchronizer's output stage, taken before the scan
bypass, cancels each lane's read and calibration requests and holds ``pix_ready`` and ``res_*`` low. The
write-back registers had no reset before and keep none. Releases 1.4 (1.3's outline and pins), 2.2, 3.1 and 4.1
(4.0's outline and pins) are the flow on the mended sources.

Runs on the way:

- C12: 1.4's tree stage with the outputs gated by the reset after the scan bypass. The path from ``rst_core_n``
  through the bypass into the gates of ``res_data`` missed the output budget by 1.258 ns, and in shift mode it
  joined an input to the outputs. The gates take the output stage before the bypass since.
- P19: 2.2's placement stopped at the accept tree, whose term then read the gated ``pix_ready`` and came out as two
  functions. ``accept`` reads the ready register itself, which the reset clears before anything that it loads can
  matter. P20: 4.1's placement stopped again, now on an and2 and a nand2 of the same inputs. The tree step takes
  copies of a complement as one function since.
- K5 to K7: 1.4 (R18) and 3.1 (R20) passed the step. 2.2 (R19) failed at the inferred gates of ``CAL_DATA``,
  -0.826 ns through the clear of ``u_regs.command_address[4]``: a gate's enable read the register file's
  asynchronous clears. ``CAL_CMD``, ``CAL_ADDR`` and ``CAL_DATA`` were kept ungated in 2.2 and 4.1 (S8, S9).
- T15: 4.1's first layout (R21) missed sign-off's slew at nine scan enable pins, worst 2.803 ns against 2.507 ns
  at a memory gate, on a buf_1 that placement had left beside the gates before the tree moved them up to 970 um apart.
  4.1 builds its scan enable tree again after the tree step.
- G17: 2.2's global route left one Metal2 and one Metal3 edge two tracks over beside the east pins, where each
  result output passes its gate. 2.2 keeps Metal2 at 0.4 and Metal3 at 0.1 of their tracks. Its layout R22 and
  4.1's R23 then passed the step (K8, K9).
- F29 to F32, the first whole sign-off runs of 1.4, 2.2, 3.1 and 4.1 with ``--record``: SIGNOFF PASS on 1.4, 3.1
  and 4.1, and on 2.2 the power goal missed, 114.08 mW against at most 114.0 (2.1: 113.0), 0.42 mW of it in the
  ungated register file. The spare reach failed on all four, since the registers that now clear at an edge stood
  elsewhere (1.4: 151.9 um against 135, 2.2: 144.8 against 135, 3.1: 353.6 against 215, 4.1: 327.1 against 280),
  and 1.4's views check missed at ``res_ready`` hold, 14.5 ps at slow.
- The register file's serve state, held command and configuration then cleared at the edge as well, so the gates
  of the written registers read no asynchronous clear and came back: 2.2's layout R25 passed the step (gates
  +0.858 ns) at 113.62 mW (W8). The placement step was taught to take the largest of two functions of
  ``pix_valid`` (1.4). Each release's spare table was made again from its own global placement, 1.4 with the
  reach of 250 um that its slack supports (floorplan document, section Spare cells of the releases of change 4).
  The routes beside the east pins kept more tracks in 1.4, 3.1 and 4.1 (G19 to G24), and in 4.1 one gcell at
  (1872, 360) um stayed at 118 to 120% of capacity, with the result queue's 273 registers and their tie cells
  there. The skid buffer then kept its asynchronous clear, since it reaches no pin, gate or bank input.

After
-----

F33, F34, F37 and F36 are the whole sign-off of 1.4, 2.2, 3.1 and 4.1 with ``--record``, each with its own checks in the same
make. Every release passes the step at both corners. Worst setup slack at slow in ns:

======= ==== ================== ================== ==================
Release Run  SRAM inputs        Clock gate enables Stream outputs
======= ==== ================== ================== ==================
1.4     F33  +3.183             +3.254             +1.131
2.2     F34  +2.910             +1.942             +1.489
3.1     F37  +1.421             +1.555             +0.769
4.1     F36  +3.132             +1.166             +1.511
======= ==== ================== ================== ==================

Of the 1,128 SRAM inputs, 96 are reached from the synchronizer, all through the output stage's gates of the
requests (A_MEN, A_REN, A_WEN and the address select) and none through a clear. The stream outputs are reached
through their gates alone. The worst clock gate enable that the step still times through a clear is that of 4.1's
held command, through the acknowledge toggle, with 1.166 ns to spare; 2.2 keeps that register ungated.

Not covered
-----------

The step does not time the data pins of registers without a reset. At the edge after the reset takes effect the
write-back registers can take a value in transition from the cleared lane stages, and the response word from the
cleared serve state. The write enables load 0 at that edge through a timed path, so the write registers are not
used before they load again, and a request in service when the reset takes effect ends with ``reg_err``, whose
``reg_rdata`` is 0, so the response word is not read. In ``scan_mode`` the registers that clear at an edge and the
gates of the stream outputs and bank requests follow the synchronizer, not the pins (Interface, section Resets).

The 1.4 bench (``make tb-run RELEASE=1.4``, 12 runs) passes, with its cases of a ``CAL_CMD`` write cut by a core
reset at every edge of its drain and access and of a fill cut by a core reset, each word read back. A comparison
of the 1.3 and 1.4 RTL in Verilator over ten seeds of 60,000 cycles with about 33 core resets each, outside the
project's scripts, found every port value and every SRAM write equal after the first reset, and two copies with a
gate taken out (the calibration write term, the stream outputs) differed.
