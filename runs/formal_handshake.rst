Formal check of the register handshake
======================================

``make formal-handshake`` runs the SymbiYosys job in ``tests/formal`` over the register port and register file
with the real reset synchronizers and a stand-in synchronizer whose output follows its input after two or three
receiving edges, chosen freely for each change. Both resets are free and asynchronous, held at least 8 edges of
each clock, and each ``clk_reg`` cycle holds at least one ``clk_core`` edge. The calibration side is free within
the specification's rules. Each run used one thread.

``prove`` shows, without a bound, that an answer without ``reg_err`` is the core's own response given once, that
a write so answered was performed exactly once with no core reset between performing and answering, that no
request is performed twice or before it is made, and that no ``reg_ack`` comes without a request. ``live`` bounds
the answer to 24 ``clk_reg`` cycles without resets.

The reachability cases of the run before this change showed three places where the interface text was looser
than the design: a request that the core had already answered when a core reset landed could still end without
``reg_err``, a calibration access already running at a core reset completed although its request ended with
``reg_err``, and the core's readiness counted when the port took a request, not when it was raised. The interface
now gives the design's outcomes in edges of each clock (sections Register port and Resets, and the table of
requests that meet), and the properties were made to say the same:

- ``reg_ack`` without ``reg_err`` comes at the fourth ``clk_reg`` edge after the core's answer, or the fifth
  after a late crossing.
- After a core reset that takes effect once the port has taken the request, ``reg_ack`` with ``reg_err`` comes at
  the third or fourth ``clk_reg`` edge after the reset takes effect, and ``reg_ack`` without ``reg_err`` no later
  than the third. ``reg_err`` on a request that the core served without error needs such a reset. This replaces
  the looser property that any core reset during the request would do.
- ``reg_err`` on a request whose write or calibration access was made needs a core reset after it.
- At the take, a ready flag that was low at the second and third ``clk_reg`` edges before it gives ``reg_ack``
  with ``reg_err`` at that edge, and one that was high at both gives no ``reg_ack`` there.

Two reachability cases were added: a request raised while the core's ready flag is low and then served without
``reg_err``, and one raised while the core is ready and refused at its take. The first form of the former sampled
the flag at the port's first chance to take, which is the sample the port judges by, and was proved unreachable.
It now samples the flag at the edge that raises ``reg_req``.

=================== ============================== ========================== ==========================
Task                Engine                         Before the change          This run
=================== ============================== ========================== ==========================
prove               abc pdr, checked back with z3  PASS, 1,544 s              PASS, 2,163 s
live                abc pdr                        PASS, 1,071 s              PASS, 700 s
bmc                 smtbmc z3, 28 steps            PASS, 1,219 s              PASS, 2,546 s
reach               abc pdr                        7 of 7 reached, about      9 of 9 reached, 795 s
                                                   640 s
bad port copy       abc pdr                        fails at step 50, 147 s    fails at step 40, 119 s
=================== ============================== ========================== ==========================

The figures of this run come from ``make formal-handshake`` and, for the last row, ``make formal-handshake-bad``,
both on the files of the commit that adds this table. The report lines read::

    formal-handshake: prove PASS in 2163 s, engine_0 (abc pdr)
    formal-handshake: live PASS in 700 s, engine_0 (abc pdr)
    formal-handshake: bmc PASS in 2546 s, engine_0 (smtbmc --stbv z3)
    formal-handshake: reach_late_error reached at step 27 in 21 s
    formal-handshake: reach_error_after_access reached at step 30 in 28 s
    formal-handshake: reach_answer_across_reset reached at step 28 in 24 s
    formal-handshake: reach_served_after_reset reached at step 29 in 9 s
    formal-handshake: reach_refused_at_take reached at step 11 in 1 s

The bad input is a copy of the port that answers as soon as the toggles agree. It now fails first on the new
property for the edge of ``reg_ack`` after the answer, one edge early, where the run before the change failed on a
false acknowledge::

    summary:   failed assertion handshake_check._witness_.check_647 at handshake_check.sv:594.7-594.61 step 40
    formal-handshake-bad: counterexample in $(BUILD)/formal/bad/handshake_prove/engine_0/trace.vcd, as required

Each other new property was seen to fail on a bad input, with the prove task's settings, by hand on copies in a
build folder rather than through a make target:

====================================================================== ============================= ==== ========
Copy                                                                   First failed property         Step Time (s)
====================================================================== ============================= ==== ========
property allowing ``reg_ack`` only at the fourth edge after the answer ``reg_ack`` after the answer  46   115
property allowing an answer without ``reg_err`` only up to the second  answer across a core reset    44   42
edge after the core reset
property requiring ``reg_err`` at the third edge only                  ``reg_err`` after a core      37   98
                                                                       reset
register file answering every request with ``reg_err``                 ``reg_err`` after a made      52   63
                                                                       access
refusal property judging the second edge before the take alone         refusal at the take           34   53
port refusing ``CONTROL`` requests while the core is ready             no refusal when ready         32   48
====================================================================== ============================= ==== ========

Two port copies that misjudge the take, one taking a request without the ready flag and one refusing such a take
an edge late, were caught first by the older property that an answer without ``reg_err`` is the core's own (step
30, 13 and 14 s), not by the refusal property, because both also acknowledge a request the core never took.

The formal model holds no state memory, so that an access already made stands, and how a fill is cut, are shown
by the testbench only. Its runs ``test=resets`` with seeds 9 and 11 put the core reset at each ``clk_core`` edge of
a register read and of a ``CAL_CMD`` write, cut a fill with it and take requests while the ready flag crosses, and
judge every outcome edge by edge against the interface rules at the specified clock rates, where each
synchronizer takes two edges. The rise of the ready flag at the first ``clk_core`` edge after the core reset ends, and the take at the
second ``clk_reg`` edge after the port's reset ends, are also checked there and not by a property. The bounded run
is shorter than one calibration request (36 steps) and is only a cross-check. The design relies on every reset
lasting its minimum length, including one that follows a short release, and on ``clk_core`` running while
``rst_core_n`` is low. PDR run times vary between runs of the same properties: a first run of the changed
properties, whose first new reachability case still sampled the flag late, took 1,684 s to prove and 2,431 s for
the bounded run, and this one 2,163 s and 2,546 s. The slowest reachability case, ``reach_race``, took 652 s here
and 243 s in that first run.
