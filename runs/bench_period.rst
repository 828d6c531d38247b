Testbench at any core period
============================

The sign-off bench runs each entry of the design file with ``+period_ns`` set to the core period, and the
power check runs the workload on the final netlist at the signed-off period. Before commit ``ab8db1d`` the
workload run failed unless its streaming frames covered a fixed window of 32,000 to 66,000 ns, and
``[power]`` in ``signoff/pxc.block.toml`` judged power over the same numbers. Both held only at 8.333 ns.
At 7.5 ns the four frames stream from 29.60 to 60.32 us and the run failed::

    ERROR at 60918.553 ns, core edge 8122: frames stream from 29602.5 to 60315.0 ns, outside the power
    window of 32000.0 to 66000.0 ns

Power window
------------

The workload now prints the window as two figures, the clk_core edges at which the first and the last
streamed beat are accepted, and ``[power]`` names them (``from_ns = "stream_start_ns"``,
``to_ns = "stream_end_ns"``). The calibration fill before the frames is left out as before. The run
fails unless all 4,096 beats of the four frames arrive over exactly 4,096 cycles (one beat every
4 / ``LANES`` cycles), so the window is always a back-to-back stretch. A gap of three cycles planted
before the third frame was seen to fail it (``4096 beats streamed over 4100 cycles``).

Period-bound constants
----------------------

Every constant of ``tb/pxc_tb.sv`` that is a time or a count tied to a time was read. Those that depend
on the core period now follow ``+period_ns``. At 8.333 ns every limit is the same as before, except
that some resets are 0.4 ns longer (see below).

========================= ===================================== =============================================
Constant                  Before                                Now
========================= ===================================== =============================================
power window              32,000 to 66,000 ns in the bench      FIGURE lines, back-to-back check in cycles
watchdog                  500 us, and 4,000 (resets), 5,000     clk_core cycles plus clk_reg cycles, 40,000 +
                          (core_reset) and 1,000 us             5,000, and 200,000 + 70,000, 100,000 +
                          (dark_previous)                       125,000 and 70,000 + 12,500
register request time-out 4,000 clk_reg cycles                  4,000 clk_reg and 16,000 clk_core cycles,
                                                                both must run out
reset length              8 clk_reg cycles + 0.05 ns            the longer of 8 clk_reg and 32 clk_core
                                                                cycles, + 0.05 ns
THRESH read reset sweep   22 clk_core edges                     10 + 3 clk_reg periods in clk_core edges
CAL_CMD write reset sweep 28 clk_core edges                     16 + 3 clk_reg periods in clk_core edges
========================= ===================================== =============================================

The interface document sets the minimum reset at 8 cycles of ``clk_reg`` (267 ns), which covers 32 cycles
of ``clk_core`` at 8.333 ns. Because the bench's register clock runs up to 0.2% fast, 8 of its cycles
fell 0.4 ns short of 32 core cycles in some runs, and at a slower core period they would fall further
short. The bench now holds each reset for the longer of the two.

Left as they were, because they are counted in core cycles already or do not depend on the core period:
the drain and acceptance time-out (4,000 core cycles), the 40 quiet cycles of a drain, every
``wait_core`` count, the 0.5 ns at which outputs are sampled after an edge, the 0.05 ns kept between a
reset pin change and any clock edge, the 1 ns after a core edge at which the reset sweeps drop a reset
pin (these hold for any period above about 1.1 ns), the clk_reg period of 33.333 ns with its 0.2% spread
by seed and its start phase, and the delays of the reset cases and the ready-flag sweep, which are
fractions of the clk_reg period. ``model/`` holds no time.

Calibration write after a core reset
------------------------------------

At 7.5 ns ``test=resets,seed=9`` also failed, in reset case 65 (both resets, a ``CAL_CMD`` write raised
while they are low)::

    ERROR at 653397.342 ns, core edge 87120: reset case 65: ack 1 err 0 at clk_reg edge 19606, expected
    reg_ack at edge 19607 with err 0 (taken at 19601, ready 1, answer 652998.750 ns, ...)

The bench forecast the answer from the access edge that it had measured with ``CONTROL.ENABLE`` set (the
8th clk_core edge after the take). A core reset clears ENABLE, and with ENABLE clear the input has
already stopped, so the access comes at the 7th edge. The interface document fixes the answer two edges
after the access but not the time the stop takes, so both are legal. At 8.333 ns one core edge seldom
moves the answer past a clk_reg edge, which is why the case passed there. This was a fault of the bench,
not of the design. The reset test now measures the access edge a second time with ENABLE clear (one more
sweep of core resets, pixels of row 57) and forecasts the requests raised during a core reset from it::

    CAL_CMD write with ENABLE 1 across a core reset: access at clk_core edge 8 after the take, ...
    CAL_CMD write with ENABLE 0 across a core reset: access at clk_core edge 7 after the take, ...

Runs
----

``make tb-run`` now takes ``RELEASE`` (1.0, or 1.1 by default, with 1.2 on the sources of 1.1) and
``PERIOD_NS`` (by default the design's 8.333), and reads the runs from the release's design file. Runs
B2 and B3 are the whole bench of the 1.1 sources on commit ``5bbb35f``, with
``make tb-run RELEASE=1.1 PERIOD_NS=8.333`` and ``PERIOD_NS=7.5``. Times are the simulated end of each
run.

============================== ============ ============ ============ ============
Run                            B2 result    B2 end (us)  B3 result    B3 end (us)
============================== ============ ============ ============ ============
test=workload,seed=1           BENCH PASS   66.7         BENCH PASS   60.9
test=backpressure,seed=2       BENCH PASS   65.4         BENCH PASS   59.4
test=gaps,seed=3               BENCH PASS   90.0         BENCH PASS   81.3
test=extremes,seed=4           BENCH PASS   84.8         BENCH PASS   77.7
test=calibration_stream,seed=5 BENCH PASS   57.4         BENCH PASS   52.2
test=calibration_stall,seed=6  BENCH PASS   49.9         BENCH PASS   45.8
test=calibration_read,seed=7   BENCH PASS   67.2         BENCH PASS   60.8
test=core_reset,seed=8         BENCH PASS   3,196.6      BENCH PASS   3,167.2
test=resets,seed=9             BENCH PASS   1,039.5      BENCH PASS   985.3
test=resets,seed=11            BENCH PASS   1,039.4      BENCH PASS   983.0
test=markers,seed=10           BENCH PASS   58.3         BENCH PASS   52.7
test=dark_previous,seed=12     BENCH PASS   401.4        BENCH PASS   373.1
============================== ============ ============ ============ ============

The workload printed:

============================== ============== ==============
Figure                         B2, 8.333 ns   B3, 7.5 ns
============================== ============== ==============
``stream_start_ns``            31,931.721     29,606.250
``stream_end_ns``              66,059.451     60,318.750
stream, clk_core edges         3,832 to 7,927 3,948 to 8,043
``pixels_per_lane_cycle``      1.0000         1.0000
``latency_max_cycles``         11             11
============================== ============== ==============

The stream spans 4,096 cycles at both periods. It starts later in cycles at 7.5 ns because the register
traffic before it runs on ``clk_reg``. ``test=gaps,seed=3`` printed a latency of at most 12 cycles with
input gaps at both periods.

Before and after, on the 1.1 sources:

============================== ======================= =======================
Commit                         8.333 ns                7.5 ns
============================== ======================= =======================
``2b5c8fb`` (before)           12 of 12 pass           10 of 12 pass (workload
                                                       window, resets seed 9)
``5bbb35f`` (B2, B3)           12 of 12 pass           12 of 12 pass
============================== ======================= =======================

With the bench files of commit ``8904fe2`` the 1.0 sources (``make tb-run RELEASE=1.0``, 11 runs) passed at both periods, and
``make tb-four-state`` passed every run of 1.1 at both periods and of 1.0 at 8.333 ns.
``signoff run --only lock,design,bench,coverage,mutants`` passed on both configurations on commit
``ab8db1d``, whose bench files equal those of ``8904fe2``, with mutants 30 of 30 and 20 of 20 on each.

The power check (``signoff run signoff/pxc.toml --only power``) was run once on a final layout of
release 1.0 from an earlier build of unchanged sources, and took its window from the new figures::

    PASS  power        4 of 4 items passed, 143 s
            note: activity is counted from 31931.7 to 66059.5 ns of the run's 66743.6
    figures: power_mw=107.83

That is within 0.1% of the 107.9 mW recorded over the fixed window. The sign-off command records the two
stream figures as main figures, so they were written to ``runs/signoff.csv`` for both configurations
(``--only bench --record``), after which the record check passed on both.

Still open
----------

- The power and IR figures of both released layouts were renewed over the printed window with
  ``signoff run ... --only power,ir --record`` (runs W2 and W3, commit ``7705359``): 107.83 mW and 0.160% for
  1.0 (107.91 mW over the fixed window), 107.42 mW and 0.158% for 1.1 (107.50 mW). The whole sign-off runs
  of release 1.2 (F10) and of the 1.0 and 1.1 configurations (F12 and F13, commit ``d0cbb4a``) ran every check
  with the new bench and passed.
- No gate-level run was made at 7.5 ns. The layout is signed off at 8.333 ns only, so the runs at 7.5 ns
  show the bench at that period, not the design.
- The project's four-state reset check (``tests/reset_x``) keeps its own 8.333 ns clock.
