Change 3 bench: pedestal hold
=============================

Release 1.3 adds PEDESTAL_HOLD, bit 1 of ``CONTROL``. While it is set no pixel is dark, so P is written back
as read while PREV_COUNT, PREV_RESIDUE and PREV_VALID advance. The bench and model of 1.3 are patches on
change 1's copy (``eco/change3/tb.patch`` and ``eco/change3/model.patch``), written from the copy's
specification and interface documents (``eco/change3/spec.patch``). ``eco/change3/design.patch`` lists the
runs. ``make change3-src`` builds the copy.

Model
-----

The model keeps the bit beside ENABLE and clears it at a core reset. Each beat takes the bit as it stands
when the beat is accepted. A write that changes the bit may apply to a beat in flight at any point between
the request and the acknowledge, so from the request until the model takes the write, every beat in flight
keeps the word of the old value with the word of the new value as its alternative. The bench reads those
words back and settles them as it does after a core reset.

The model's own check in the copy gains a hold case (``make change3-model-check``: MODEL PASS), and fails
9 checks with the hold term removed from the model (``make change3-model-check-bad``). Its pedestal case
now writes words with PREV_VALID = 1, because under the rule of release 1.1 that case fails 7 checks in
change 1's copy, which is left as it is.

Cases
-----

Each case has its own ``+test`` name and starts from a reset of both domains, fills the state memory with
P = 10 ADC counts, PREV_VALID = 1 and TRACK = 1, and sends dark frames (count 0, residues 40 to 200, outside
the guard band), so that every tracking step moves P. Words are read back through ``CAL_CMD`` and compared
with the model, with the P that the case expects and with the previous fields of the frame.

``make change3-bench-bad`` (``eco/change3/bench.mk``) builds the 1.3 bench and model on the RTL of change 1's
copy, the function of releases 1.1 and 1.2, and runs each case alone at seed 12 past its first error. It
passes only if every case fails. On commit ``b2457da`` all six failed:

=================== ================================================================= ==========================
Test                Steps                                                             On the 1.1 RTL
=================== ================================================================= ==========================
hold_register       ``CONTROL`` written with 2, 3, 1, 0xFFFFFFFE, 0xFFFFFFFF and       133 errors, first a read
                    0xFFFFFFFC and read back after each. With 2 no beat is accepted    of ``CONTROL``: 0, not 2
                    in 200 cycles. Row 1 of two rows under the hold keeps P.
hold_dark           A dark frame sent twice with the bit set gives the same energies   5,249 errors, first result
                    both times. Row 37 is checked field by field, then all 4,096       beat 1025 (the second
                    words against the model.                                           frame)
hold_calibration    Rows 0 to 19 under the hold, then at a calibration stop one P is   896 errors, first pixel
                    written and the bit cleared. Rows 20 to 63 track, three pixels     320 (row 5) tracked
                    cleared with CLEAR_PREV before the hold get PREV_VALID from the
                    held rows, and the next frame tracks all of them. A lit frame
                    shows the pedestals in its energies.
hold_traffic        Set and cleared three times while a dark frame streams into a      302 errors, first pixel
                    sink that is ready half the time. Open words are settled, the      620, inside the first
                    pixels of one beat must agree, and a beat between each             hold, tracked
                    acknowledge and the next request must hold.
hold_core_reset     Core reset in mid-frame with the bit set, and a ``CONTROL`` read   596 errors, first a read
                    raised in the first ``clk_reg`` cycle after the reset ends,        of ``CONTROL``: 1, not 3
                    judged by the interface's timing and then read until served (0).
                    Row 2, processed before the reset, held, and the next frame
                    tracks it.
hold_register_reset Register port reset alone in mid-frame, with the same read after   1,285 errors, first a read
                    it ends (3). The whole frame is held, the next one tracks.         of ``CONTROL``: 1, not 3
=================== ================================================================= ==========================

The same binary passes the ten runs of release 1.1 whose tests leave the bit at 0, as the specification
requires. ``test=markers,seed=10`` fails once, on the ``CONTROL`` read after a write of 0xFFFFFFFE, and the
hold run fails only after its ``dark_previous`` part.

In ``hold_traffic`` at 8.333 ns, 159 beats were open to a change of the bit: 80 took the old value and 79 the
new one (at 7.5 ns, 87 and 77), so the bench saw both outcomes of the rule.

Runs
----

The sign-off bench allows twelve runs, and the 1.1 design file has twelve. The bench now takes several tests
in one ``+test``, separated by commas, and the six cases follow ``dark_previous`` in its entry, which keeps
its seed and runs first as before::

    +test=dark_previous,hold_register,hold_dark,hold_calibration,hold_traffic,hold_core_reset,hold_register_reset +seed=12

Fault
-----

``eco/change3/faults/hold_dropped_lane.patch`` lets lane 2 of the copy track while the bit is set.
``signoff run signoff/pxc_change3.toml --only faults`` on commit ``b2457da`` passed (106 s). The hold run failed,
and the other eleven passed::

    caught by bench:run/test=dark_previous,hold_register,...: pixel 66 is c360003ff0330bb8, the model
    has c360003ff0280bb8

Each of the six cases alone also failed on that copy. ``hold_traffic`` failed on its per-beat check
(``pixels 360 to 363 of one beat took both values of PEDESTAL_HOLD``).

Coverage and mutants
--------------------

``make change3-lock-bench THREADS=4`` and ``make change1-lock-bench THREADS=4`` (the function of 1.1 and
1.2), both on commit ``b2457da``, gave SIGNOFF PARTIAL with lock, design, bench, coverage and mutants
passed:

=============================== ======================= =======================
Figure                          1.2 (``pxc_change1``)   1.3 (``pxc_change3``)
=============================== ======================= =======================
lines                           569 of 569, 100%        572 of 572, 100%
branches                        225 of 227, 99.12%      225 of 227, 99.12%
mutants, all                    30 of 30                30 of 30
mutants, control logic          20 of 20                20 of 20
``rtl_simulation_s``            3.8                     6.9
=============================== ======================= =======================

The two branches not reached are the same in both: the refusal arm of the confirm state in ``pxc_regs`` and
the scan arm of ``pxc_reset_sync``. No mutant of either draw fell in the hold logic. Four mutants of it made by hand in a
scratch copy were each caught by the hold cases: a reset value of 1, the bit loaded from data bit 0, the
read-back bit tied to 0, and lane 2 without the term.

Core period
-----------

``make tb-run RELEASE=1.3 PERIOD_NS=8.333`` and ``PERIOD_NS=7.5`` on commit ``930e409``, whose bench and model
equal those of ``b2457da``: 12 runs, 12 passed at each period. Times are the simulated end of each run. The
same two runs on commit ``5f69c24``, with the bench and model unchanged, gave 12 of 12 again at each period
(runs B4 and B5).

=============================== ============ ============ ============ ============
Run                             8.333 ns     end (us)     7.5 ns       end (us)
=============================== ============ ============ ============ ============
test=workload,seed=1            BENCH PASS   66.7         BENCH PASS   60.9
test=backpressure,seed=2        BENCH PASS   65.4         BENCH PASS   59.4
test=gaps,seed=3                BENCH PASS   90.0         BENCH PASS   81.3
test=extremes,seed=4            BENCH PASS   84.8         BENCH PASS   77.7
test=calibration_stream,seed=5  BENCH PASS   57.4         BENCH PASS   52.2
test=calibration_stall,seed=6   BENCH PASS   49.9         BENCH PASS   45.8
test=calibration_read,seed=7    BENCH PASS   67.2         BENCH PASS   60.8
test=core_reset,seed=8          BENCH PASS   3,196.6      BENCH PASS   3,167.2
test=resets,seed=9              BENCH PASS   1,039.5      BENCH PASS   985.3
test=resets,seed=11             BENCH PASS   1,039.4      BENCH PASS   983.0
test=markers,seed=10            BENCH PASS   58.3         BENCH PASS   52.7
dark_previous and hold, seed 12 BENCH PASS   4,924.8      BENCH PASS   4,723.9
=============================== ============ ============ ============ ============

The workload printed ``pixels_per_lane_cycle`` 1.0000 and ``latency_max_cycles`` 11 at both periods.

Not run
-------

- The gate-level bench, the four-state bench and the rest of the sign-off of 1.3 were not run: there is no
  1.3 layout yet, and ``[frozen]`` and the goals are still to be set.
- The bench-bad runs and the hand-made mutants used seed 12 only.
- The model counts every beat whose result has not been taken as in flight at a request, although a beat that
  has written back before the request must see the old value. For those beats the bench accepts either word.
- The per-beat check compares only pixels whose two outcomes differ, the dark ones.
