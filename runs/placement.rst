Placement of the first netlist
==============================

Runs P1 to P6 took the netlist of ``make synth`` through global and detailed placement on the floorplan of 2314 x
1448 um. All figures are at the slow corner with ideal clocks, scan flops in place, 5% derates and 250 ps
uncertainty.

P1 failed on reset recovery (-3.91 ns, TNS -785.6 ns). The placer's own timing repair had strung the core reset
through a chain of about fifty buffers to every lane register. Turning that repair off and buffering the large
nets with design repair after scan stitching cleared it in P2.

P2 to P5 overflowed vertically in the 20 um seam between the two middle macro rows. The calibration read mux,
and later about 400 lane cells pushed across a macro row while the placer spread the bands, pulled lane 2's
capture nets and lane 1's residue nets across. The seam was widened to 60 um and blocked to cells (P3), the gates
that merge both bands were held in the west end column during global placement (P4), and lane cells that landed
outside their band were returned to it (P5). Overflow fell from 3,492 to 160.

P6 narrowed the TopMetal1 stripes from 6 um to 2.2 um at a 90 um pitch, since the via stacks under the wide
stripes blocked Metal2 and Metal4 tracks. Overflow fell to 56, the tightest place being 95% full at band B's
west entrance.

===== ============ ========== ======== ===========================================
Run   WNS (ns)     TNS (ns)   Overflow Change
===== ============ ========== ======== ===========================================
P1    -3.91        -785.6     --       placer's own repair on
P2    +0.50        0          1,543    placer repair off, design repair after stitching
P3    +0.42        0          3,492    seam 60 um, blocked
P4    +0.40        0          244      lane-merging gates in the west end column
P5    +0.57        0          160      stray lane cells returned to their band
P6    +0.27        0          56       TopMetal1 stripes 2.2 um
===== ============ ========== ======== ===========================================

The worst path of P6 is ``pix_sof`` through about 20 gates to ``u_regs.frames[15]`` (+0.27 ns): the frame
counter is fed from the port rather than from the port register. Next come the second half of S x G
(``stage8_product_*`` to ``stage9_product``, +0.73 ns) and the sum (+0.92 ns). The SRAM read to the capture
registers had 0.99 ns of slack with ideal clocks. Band density in 10 um bins was 69.5% in band A and 70.1% in
band B, against about 60% in the plan, and 43 to 45% in the end columns. Hold, the clock tree and routing were not
run.
