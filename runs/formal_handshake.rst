Formal check of the register handshake
======================================

``make formal-handshake`` runs the SymbiYosys job in ``tests/formal`` over the register port and register file
with the real reset synchronizers and a stand-in synchronizer whose output follows its input after two or three
receiving edges, chosen freely for each change. Both resets are free and asynchronous, held at least 8 edges of
each clock, and each ``clk_reg`` cycle holds at least one ``clk_core`` edge. The calibration side is free within
the specification's rules. Each run used one thread.

================== ====================================== ============ =========
Task               Engine                                 Result       Time (s)
================== ====================================== ============ =========
prove              abc pdr, checked back with z3          PASS         1,544
live               abc pdr                                PASS         1,071
bmc                smtbmc z3, 28 steps                    PASS         1,219
reach (7 cases)    abc pdr                                all reached  about 640
bad port copy      abc pdr                                fails at 50  147
================== ====================================== ============ =========

``prove`` shows, without a bound, that an answer without ``reg_err`` is the core's own response given once, that
a write so answered was performed exactly once with no core reset between performing and answering, that no
request is performed twice or before it is made, and that no ``reg_ack`` comes without a request. ``live`` bounds
the answer to 24 ``clk_reg`` cycles without resets. The bad input is a copy of the port that answers as soon as
the toggles agree: a core reset's cleared acknowledge toggle then arrives a cycle before the ready flag's drop,
and the port gives ``reg_ack`` without ``reg_err`` for a request the core never took. The bounded run is shorter
than one calibration request (36 steps) and is only a cross-check. PDR run times varied from 1,311 to 4,751 s
between runs of the same properties.

The reachability cases show three places where the interface text is looser than the design: a request that the
core had already answered when a core reset lands can still end without ``reg_err``; a calibration access already
running at a core reset completes although its request ends with ``reg_err``; and the core's readiness counts when
the port takes a request, not when it is raised. The design also relies on every reset lasting its minimum length,
including one that follows a short release, and on ``clk_core`` running while ``rst_core_n`` is low.
