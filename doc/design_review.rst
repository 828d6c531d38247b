Design review
=============

The plan was reviewed against the requirements before design work began, and a second reading of the plan added the
cases S1 to S5. Each finding below was fixed in the plan or the specification before the RTL was written, and each
names the test or run that covers it. C1 is the change of release 1.1, made after release 1.0 as an edit of its
routed layout, C2 the spare cells of release 1.2, and C3a to C3d the findings on the plan of change 3 (release 1.3,
PEDESTAL_HOLD made in metal alone from those spares), each fixed in that plan before the edit. G1 to G5 are the
findings on the plan of the 133 MHz speed grade (release 2.0), each fixed in that plan before its sources were
made. X1 and X2 are the findings on the plan of the two-lane derivative ``pxc_x2``, fixed in that plan before its
specification and RTL were written, and X3 the finding of its mutant check after the RTL freeze, which a test
covers. P1 to P5 are the findings on the plan of the power recovery of the 133 MHz grade (release 2.1), each fixed
in that plan before its synthesis and flow settings were made. A1 to A3 are the findings on the plan of the area
recovery of the 120 MHz part (release 4.0), each fixed in that plan before its floorplan was made. M1 is the
finding on change 4 (releases 1.4, 2.2, 3.1 and 4.1), from a reading of its RTL against the interface document.
Bench runs are named by their plusargs. S4 cannot be shown by RTL simulation, in which both synchronizers resolve
in the same cycle.

==== ============================================ ======== ======================================== ==========================================
ID   Failing case                                 Severity Fix                                      Covered by
==== ============================================ ======== ======================================== ==========================================
R1   Read sampled at edge 2 and write at edge 8   high     Table counts macro sampling edges, read  ``pxc_sram`` assertion (no read and write
     gave W = 6: beat 6 of a row read bank 0               at 1, write at 6, W = 5 odd, checked at  in one cycle) in every bench run, and the
     while beat 0 wrote it                                 elaboration                              lane's elaboration check
R2   Stall taken from ``res_ready`` alone: a sink high     Stall registered from the skid buffer's  ``test=backpressure``: ready-after-valid
     that waits for ``res_valid`` deadlocks                occupancy, ``res_valid`` from a register sink and every ready pattern up to five
                                                                                                    cycles
R3   Read waited for the next beat, so a 3-cycle  high     Read issued on acceptance, right         ``test=gaps``: gaps of 0 to 4 inside rows,
     gap gave 15 cycles and an odd frame gap               neighbor missing after its deadline,     odd and even between rows and frames,
     1,025                                                 phase realigned while no write-back is   latency at most 12
                                                           outstanding
R4   Energy LSB of one ADC count clamped every    medium   Energy = floor((S G + 2^15) / 2^16)      ``test=extremes`` and the model's own
     count above about 4,200                                                                        known-answer check
R5   Whole-word calibration write restored a      medium   Field select through the bit mask        ``test=calibration_stream``
     stale previous count and pedestal
R6   A calibration access under back-pressure     high     Memory gate and pipeline gate in each    ``test=calibration_stall`` (accesses with
     shifted one frozen lane                               lane, access through the memory gate     ``res_ready`` low in mid-frame)
                                                           alone
R7   Asynchronous core reset inside the macro     high     SRAM input registers without reset,      ``test=core_reset`` (read-back of all
     hold window wrote a wrong retained word               memory gates held open and enables       4,096 state words), ``test=resets`` (a
                                                           cleared in reset. The registers behind   ``CAL_CMD`` write cut at every edge and a
                                                           the other bank inputs clear at the next  fill cut, words read back), the own
                                                           edge, and the synchronizer's output      check reset clear on every release's
                                                           stage cancels the read and calibration   layout, reset crossing check
                                                           requests at that edge
R8   Register handshake replayed or falsely       high     Toggles, ready flags, ``reg_err`` on a   ``test=resets`` with two seeds (each reset
     completed requests across a reset of one              core reset, no action until the toggles  alone and both together in every cycle of
     domain                                                agree                                    a transfer)
R9   SRAM input hold at the slow corner, about    medium   Macro clock leads its interface          routed hold at slow and fast in sign-off,
     1,100 pins short by 0.75 ns                           registers, delay cells along the pin     and the own clock-tree check over all
                                                           edges                                    sinks
R10  Lane bands at 70 to 79% density              medium   End columns cut to their logic, bands    first placement's density and global-route
                                                           run the full die width                   overflow (run record Placement of the
                                                                                                    first netlist)
S1   ``rst_core_n`` falling at a clock edge can   high     The core reset is asserted and released  timing of the gate enables, recovery and
     cut a memory-gate pulse short during a                at a clock edge through its              removal at every register, the own check
     write-back                                            synchronizer. Registers that reach a     reset clear (every macro input, gate
                                                           gate enable or a bank input clear at a   enable and stream output, with the
                                                           clock edge, so these change only on      registers' clear arcs, at slow and fast),
                                                           timed paths after an edge                and the reset crossing check
S2   A write registered before a core reset       high     Memory gates held open during the reset  ``test=core_reset`` (reset with a
     executed after it, against the first new              while the write enables load 0           write-back in flight)
     read
S3   A calibration stop in mid-row removed a      medium   Acceptance stops only after a row's last ``test=calibration_read`` (column 23 case)
     right neighbor and changed an energy                  beat or once the neighbor's deadline
                                                           passed
S4   A core reset's acknowledge toggle could      high     Each side waits one more cycle after a   ``test=resets``. A formal handshake
     arrive a cycle before its ready flag and be           toggle change and acts only if the other check with synchronizers that resolve a
     taken for a successful acknowledge                    side is still ready                      cycle apart proves no replay and no
                                                                                                    false acknowledge (unbounded)
S5   After a core reset in mid-frame the first    medium   Beats are discarded until ``pix_sof``    ``test=core_reset`` and ``test=markers``
     beats were written to the wrong pixels                after a reset or a marker error
C1   The first frame after a fill with            medium   From release 1.1 a dark pixel needs      ``test=dark_previous`` of the 1.1 bench
     CLEAR_PREV integrates for an undefined time;          PREV_VALID = 1 as read; made as an edit  (2,453 errors on the 1.0 RTL), the
     release 1.0 tracked its pedestals toward              of the routed 1.0 layout, one gate a     sign-off fault that removes the term,
     residues that measured no dark level                  lane                                     and runs F8 and F9
C2   A late fix in one lane's combiner needs an   medium   From release 1.2, 20 clusters of spare   ``make change2-reach`` on the 1.2 layout
     XOR2 and finds none within reach, so it               cells with XOR2 and XNOR2 among them,    (every register within 300 um of each
     needs new base masks, or its wire costs               placed so that every register lies       type; worst 297.4 um) and its bad case
     more than the path's slack                            within 300 um of each type               without the lane 2 pedestal cluster
C3a  The per-lane hold gates were planned in the  medium   Gates from the pedestal clusters beside  The plan's table of each used spare and
     capture clusters at the west end, up to 650           the seam (``lane1pedestal`` for lanes 0  its distance to the pins it serves (76 to
     um from ``stage3_track`` on the bank seam,            and 1, ``lane3pedestal`` for 2 and 3),   185 um, ``make change3-plan``), and the
     beyond the 300 um reach                               branch lengths recomputed                routed length and stage delay of every
                                                                                                    new net (``make change3-nets``, run
                                                                                                    record Change 3)
C3b  The own checks pick spares by name: a used   medium   The plan writes the list of used         The own checks on the 1.3 layout
     spare flop on a clock leaf fails the clock            spares, and the clock tree, floorplan,   (``make change3-own-checks``), the
     tree check, and the inventory after the edit          scan and reach scripts read it           inventory with the registers that lost a
     repeats the 1.2 figures                                                                        type within 300 um
                                                                                                    (``make change3-inventory``), and the
                                                                                                    refusals ``change3-clock-bad`` and
                                                                                                    ``change3-chains-bad``
C3c  A net that gains a pin can exceed the        medium   Every touched net chosen with at most 7  The edit's check of fanout, capacitance
     library's fanout of 8 with no cell to split           loads, or first buffered by a spare      and slew of each touched net, on the
     it (clock leaves and reset buffers have 8)            BUF2                                     placed estimate before routing and on
                                                                                                    the extraction after, and the sign-off
                                                                                                    command's electrical checks on 1.3
C3d  A register outside the scan chains breaks    medium   The spare flop stitched into the         Scan shift through the eight chains of
     full scan: a stuck hold bit passes every              nearest ``clk_core`` chain link in       1.3, the floorplan check's chain counts
     shift and pattern                                     metal, one chain from 593 to 594 flops   (594 in one), and the equivalence checks
                                                                                                    in functional mode
G1   A transport stage before the resolver, a     high     Edges 0 to 6 and W = 5 as in 1.3;        The locked bench's ``gaps`` and
     registered accept for ``pix_valid`` or W =            registers only after the write-back;     ``workload`` runs at 7.5 ns (run F17);
     7 breaks the locked model's right window              reset and ``pix_valid`` mended by        the grade's synthesis proved equal to
     and revisit distance, and ``test=gaps``               buffer trees. The grade adds no          both the grade's RTL and 1.3's
     fails                                                 register and has no RTL patch            (``make grade133-rtl-equivalence``)
G2   The copy's design file keeps 8.333 ns, so    high     The grade's design file is written from  Run F17: bench, gate-level runs of the
     bench, gate-level runs, crossings and                 1.3's with ``clk_core`` at 7.5 ns,       synthesized and routed netlists, power
     power run at 120 MHz                                  period and target, and named in          and IR at 7.5 ns
                                                           ``signoff/pxc133.toml``
G3   1.3's fault patch edits 1.3's copy, which    medium   The grade has its own fault patch on its Run F17, faults check
     the grade's bench never reads                         own copy (lane 2 drops its hold term)
G4   A per-band reset register breaks scan shift  medium   A planned buffer tree of four levels     Scan shift through the eight chains and
     and the single reset release                          from the synchronizer's mux, no reset    the four-state reset on the 2.0 layout
                                                           register                                 (own checks), recovery and removal in
                                                                                                    run F17
G5   Utilization left open, about 46,000 um2      medium   54% within two points in the fixed       The floorplan check on the routed 2.0
     for speed mapping, trees, hold cells and              outline; area budgeted at first          layout and the area budget of run record
     spares                                                synthesis; delay mapping on the          Speed grade 133
                                                           combiner alone
X1   Streams narrowed to 48 bits, two pixels a    high     Every port keeps its name and width; a   The derivative's bench on whole frames:
     beat: a link sending a row as 16 beats of             beat is accepted at most every other     ``test=workload`` (4 frames, FIGURE
     four pixels loses pixels 2 and 3 of every             cycle and issued in two halves, lane l   pixels_per_lane_cycle 1.0000,
     beat, misreads columns and never realigns             taking column 4g + 2h + l, bank h,       latency_max_cycles 12),
                                                           address 16y + g; both halves merge into  ``test=backpressure`` (gaps under a
                                                           one result beat, latency 12 and 13       random sink), ``test=gaps``, the right
                                                                                                    neighbor checked after 1 to 4 or more
                                                                                                    ready cycles over all runs, and
                                                                                                    ``test=resets,beat_resets`` (resets in
                                                                                                    each half of a beat); runs F19 and F20
X2   Four 1024 x 64 macros: clock to output 7.35  medium   Eight 512 x 64 macros, two a bank, the   The SRAM read to capture paths in the
     ns at slow costs 0.91 ns of the read path             address's top bit selecting one, each    sign-off timing of runs F19 and F20, the
     and 48.6 mW of SRAM power while streaming             with its own capture row and no logic    calibration reads of both macros of a
                                                           before it; the macro choice joins the    bank (``test=calibration_read``), and the
                                                           bank select after capture                floorplan check of the frozen outline
X3   A clock gate on the inverted clock (lane 0's medium   Bench test ``enable_pulses``: pulses on  Run ``test=backpressure,enable_pulses``
     memory gate) runs the lane's SRAMs half a             ``scan_en`` across falling edges of      (seed 2), which killed that mutant in the
     cycle early; no zero-delay run within the             ``clk_core`` while two frames stream     mutant check of run B6 (30 of 30), and
     interface's functional rules sees it, and             under a random sink; a gate latch that   ``make x2-clock-check-bad``
     the mutant check's mutant survived F19 to             is open in the high phase passes them on
     F22                                                   as clock pulses. The test departs on
                                                           purpose from the functional rule that
                                                           holds ``scan_en`` at 0
P1   The first goal of 112.0 mW was out of the    high     The estimate is built term by term (5.2  The baseline of 2.0 by group, unit, tree
     plan's reach: 119.8 less 4.7 mW in the flops          mW from gating, 0.5 to 1.0 mW from the   cell and register group
     and an underived 2 mW from the tree, with             tree) and the goal is 114.0 mW, which    (runs/grade133lp_baseline.rst: gating
     the leaf nets (0.85 mW) and about 150 new             needs both measures                      estimated at 4.88 mW), the power of 2.0
     gates (0.4 mW), lands near 114.6 mW                                                            and 2.1 at placement, tree stage and
                                                                                                    sign-off (runs/grade133lp_power.rst), and
                                                                                                    sign-off: 114.61 mW with the gates alone
                                                                                                    (W4), 113.01 mW with the tree (W6), 113.01
                                                                                                    mW in run F25
P2   Gating every enable of 8 or more flops also  high     Gates in the line buffers and the        The gate list with the registers behind
     gates about 495 flops that load in every              register file alone (synthesis setting   each (runs/grade133lp_gates.rst, make
     streaming cycle and turns the pix_valid and           SYNTH_GATED_INSTANCES): 156 gates for    grade133lp-gate-list and its bad input),
     res_ready enables into clock-gating checks            1,090 registers                          and the clock-gating checks of the new
     with the gate's clock 0.22 to 0.25 ns early                                                    gates as a class of their own in the worst
                                                                                                    paths of run F25
                                                                                                    (runs/grade133lp_worst_paths.rst)
P3   Sizing recovery to a floor of +0.30 ns would medium   No sizing recovery; the reset and        The worst paths of 2.1 by class against
     make recovered logic the worst path and               pix_valid trees, the SRAM clock lead and 2.0's (runs/grade133lp_worst_paths.rst)
     spend the 0.67 ns that a metal fix needs at           the spare plan's reach of 135 um as in   and the spare reach on the 2.1 layout
     the spare reach of 2.0, for a fraction of             2.0                                      (make grade133lp-reach, worst 129.4 um)
     6.6 mW
P4   A tree sized to a clock slew limit at        medium   Leaf buffers sized within 0.15 ns at     The clock tree and clock slew own checks
     typical alone is far over at slow, where              slow (about 0.10 ns at typical), within  at three corners on the layout of run F25
     insertion is 1.55 times longer                        the sign-off bar of 150 ps at typical;   (register clock pins 0.170, 0.108 and
                                                           the slew at every clock pin read at      0.069 ns), the tree report before and
                                                           slow, typical and fast; the SDC gains no after, and the SDC comparison of the 2.1
                                                           clock-path limit                         views with 2.0's (run V6)
P5   Judged at placement with ideal clocks, only  medium   The flops' share judged at placement,    The flow's power report at placement
     the flops' share (about 4.7 mW) of the                both measures at the tree stage with     (P15), at the tree stage (C6 to C11) and
     measures can be seen; the tree, the leaf              propagated clocks and the workload's     routed, against the sign-off runs W4 to W6
     saving and measure 2 cannot                           activity, and the first routed pass      and F25 (runs/grade133lp_power.rst); the
                                                           signed off with --only power             flow reads 1.2 to 1.5% above sign-off
A1   Bands taken as 230 um from the floorplan     high     Pin halos of 20 um: 221.3 um (58 rows) a The slice check on every placed and routed
     document's 290 um; 1.3's are 319.8 um                 band, 29 rows a lane; the floorplan      layout of 4.0 (3,032 registers within 5
     between rows and 239.8 um (62 rows) inside            document's band height corrected         um, runs P17 to R17 and the own checks of
     the 40 um halos, so on the 65% core a band                                                     F27), and the band tables of 1.3
     keeps 47 rows, a lane 23, and lanes 0 and 1                                                    (runs/compact_baseline.rst) and 4.0
     meet on one site                                                                               (floorplan document, section Area
                                                                                                    recovery)
A2   Band density: 289,400 um2 of band rows with  high     20 um halos give 357,400 um2 a band, 56% Band density at global placement 58.5% and
     40 um halos against 200,800 um2 of lane               before repair; density at global         57.4% against the placer's 0.62 (make
     logic, 69% before repair against the                  placement held within the placer's       compact-bands, run R17); global route
     placer's 0.62                                         target; line buffers to the end columns  without overflow after repair once Metal2
                                                           before the outline grows                 kept 0.4 of its tracks (G16 to R17); the
                                                                                                    pins escaped through 20 um
A3   Outline computed from 4.0's synthesis and    medium   Core fixed from 1.3's measured content:  The floorplan check (die 2124.48 x 1330.56
     the allowance table: a die near 2,764,950             4,384 sites by 346 rows, a die of        um, 63.8% utilization of the core) and the
     um2 and bands three rows short of 1.3's               2,826,748 um2 under the goal             sign-off goal on the die area (F27)
     columns
M1   In ``scan_mode`` a fall of ``rst_core_n``    low      The interface document and the           none: documents only (Interface, section
     leaves ``pix_ready`` and ``res_valid`` high           integration notes say that in scan mode  Resets; integration notes, section
     at the next edge, since the registers behind          these follow the synchronizer and the    Releases 1.4, 2.2, 3.1 and 4.1)
     them clear at a clock edge and their gates            clock; functional operation is unchanged
     take the synchronizer's output stage
==== ============================================ ======== ======================================== ==========================================
