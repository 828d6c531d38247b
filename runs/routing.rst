Routing and timing sign-off
===========================

R1 and R2 took the global routes of G3 and G4 through detailed routing, the routed repair and the final
files, and ran the sign-off command's slack, electrical and clock checks on the final DEF
(``signoff run signoff/pxc.toml --only slack,electrical,clocks``). Sign-off extracts its own parasitics and
times every mode at the slow, typical and fast corners.

R1 routed in about a minute and a half with no violation left (13,447 at the first pass). The router cured 249
antenna violations at its end. The routed repair found nothing to mend. Sign-off then failed two checks::

    FAIL  electrical   18 of 19 items passed
            fail port_buffers: 202 ports meet logic with no buffer or pad between: pix_data[0], ...
    FAIL  slack        39 of 42 items passed
            fail hold/shift/slow_1p08V_125C: -0.71328 ns (at least 0), u_reg_port.port_ready$_DFFE_PP0P_/Q
                 to u_regs.u_port_ready_sync.first$_DFF_P_/D; 31 of 10617 endpoints miss

The flow buffered only nets that broke a limit, so 202 ports met logic directly. In shift mode both clocks
come from one source and are timed together, and every path from the register clock's flops into the core
clock's synchronizers and register file missed hold by up to 0.71 ns: the register clock reaches its 84 flops
in 0.39 ns and the core clock its flops in 1.55 ns at the slow corner. The flow had repaired the functional
mode alone, where these crossings have no hold check. The slew at lane 1's bank 0 read enable also came within
2% of the SRAM's limit (0.585 ns against 0.595 ns).

R2 buffers every switching port before the tree (``buffer_ports``), times both modes at both corners from the
tree on, so that hold repair mends the shift-mode crossings too, and keeps 15% of every slew limit in hand in
its repairs. With G4's corner keep-outs the global routes had no overflow, detailed routing again left no
violation, and every check of the three passed::

    PASS  electrical   19 of 19 items passed, 66 s
    PASS  slack        42 of 42 items passed, 66 s
    PASS  clocks       16 of 16 items passed, 152 s
    figures: period_ns=8.333 setup_slack_ns=0.49104 hold_slack_ns=0.10319

===== ====================================== ============ ============ ============ ===== ===========
Run   Scene                                  Setup (ns)   Hold (ns)    Recovery     DRC   Cell area
===== ====================================== ============ ============ ============ ===== ===========
R1    flow, after the routed repair, slow    +0.622       +0.237       --           0     575,987
R1    sign-off, func, slow                   +0.862       +0.337       +1.219       --    --
R1    sign-off, func, fast                   +3.320       +0.102       --           --    --
R1    sign-off, shift, slow                  +21.687      -0.713       --           --    --
R2    flow, after the routed repair, slow    +0.560       +0.210       --           0     578,710
R2    sign-off, func, slow                   +0.820       +0.275       +0.491       --    --
R2    sign-off, func, fast                   +3.235       +0.103       --           --    --
R2    sign-off, shift, slow                  +22.351      +0.275       --           --    --
===== ====================================== ============ ============ ============ ===== ===========

In the fast and shift rows, setup is sign-off's figure, the least of setup and recovery. Sign-off reads setup
0.26 ns better than the flow's own extraction at the slow corner, whose repair margin of
0.1 ns therefore held. The worst setup path of R2 is the second half of S x G in lane 2
(``stage7_gain[6]`` to ``stage8_product_high[35]``), and the worst recovery the core reset to lane 3's line
buffer (+0.491 ns). The worst hold is an SRAM data input of lane 2 at the fast corner (+0.103 ns), against the
0.1 ns margin of the repair. The read enable's slew fell to 0.506 ns.

The clock figures of R2 at the end of the flow, on its own extraction:

========= ============ ========== ============ ===================
Corner    Insertion    Skew       SRAM lead    Register clock
========= ============ ========== ============ ===================
slow      1.695 ns     0.313 ns   0.19-0.23 ns 0.42 ns, skew 0.01
fast      0.809 ns     0.144 ns   0.08-0.10 ns 0.19 ns, skew 0.01
========= ============ ========== ============ ===================

Sign-off's own figures are a mean core clock arrival of 1.494 ns (slow), 0.971 ns (typical) and 0.664 ns
(fast), a clock skew of 0.235 ns, a port skew of 0.155 ns and a clock pin slew of 75 ps at the typical corner.
The hold repair left 542 cells, 353 of them delay cells, and 270 stand within 80 um of an SRAM pin edge,
against the plan's estimate of about 1,100 delay cells. The SRAM lead and the wire from each lane's write
registers to its two banks give the rest.
