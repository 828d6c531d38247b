Design review
=============

The plan was reviewed against the requirements before design work began, and a second reading of the plan
added the cases S1 to S5. Each finding below was fixed in the plan or the specification before the RTL was
written, and each names the test or run that covers it. Bench runs are named by their plusargs.

==== ================================================== ======== ============================================= ==========================================
ID   Failing case                                       Severity Fix                                           Covered by
==== ================================================== ======== ============================================= ==========================================
R1   Read sampled at edge 2 and write at edge 8 gave    high     Table counts macro sampling edges, read at 1, ``pxc_sram`` assertion (no read and write
     W = 6: beat 6 of a row read bank 0 while beat 0             write at 6, W = 5 odd, checked at             in one cycle) in every bench run, and the
     wrote it                                                    elaboration                                   package's elaboration check
R2   Stall taken from ``res_ready`` alone: a sink that  high     Stall registered from the skid buffer's       ``test=backpressure``: ready-after-valid
     waits for ``res_valid`` deadlocks                           occupancy, ``res_valid`` from a register      sink and every short ready pattern
R3   Read waited for the next beat, so a 3-cycle gap    high     Read issued on acceptance, right neighbor     ``test=gaps``: gaps of 0 to 4 inside rows,
     gave 15 cycles and an odd frame gap 1,025                   missing after its deadline, phase realigned   odd and even between rows and frames,
                                                                 while no write-back is outstanding            latency held to 14
R4   Energy LSB of one ADC count clamped every count    medium   Energy = floor((S G + 2^15) / 2^16)            ``test=extremes`` and the model's own
     above about 4,200                                                                                         known-answer check
R5   Whole-word calibration write restored a stale      medium   Field select through the bit mask             ``test=calibration``
     previous count and pedestal
R6   A calibration access under back-pressure shifted   high     Memory gate and pipeline gate in each lane,   ``test=calibration`` (accesses with
     one frozen lane                                             access through the memory gate alone          ``res_ready`` low in mid-frame)
R7   Asynchronous core reset inside the macro hold      high     SRAM input registers without reset, memory    ``test=core_reset`` (read-back of every
     window wrote a wrong retained word                          gates held open and enables cleared in reset  state word), reset crossing check
R8   Register handshake replayed or falsely completed   high     Toggles, ready flags, ``reg_err`` on a core   ``test=resets`` (each reset alone and
     requests across a reset of one domain                       reset, no action until the toggles agree      together in every cycle of a transfer)
R9   SRAM input hold at the slow corner, about 1,100    medium   Macro clock leads its interface registers,    placed and routed hold at slow and fast,
     pins short by 0.75 ns                                       delay cells along the pin edges               clock skew measurement over all sinks
R10  Lane bands at 70 to 79% density                    medium   End columns cut to their logic, bands run     first placement's density map and
                                                                 the full die width                            global-route overflow in the run records
S1   ``rst_core_n`` falling at a clock edge can cut a   high     The core reset is asserted and released at a  timing check of the gate enables and of
     memory-gate pulse short during a write-back                 clock edge through its synchronizer, so gate  recovery and removal at every register,
                                                                 enables and bank inputs change only after an  and the reset crossing check
                                                                 edge
S2   A write registered before a core reset executed    high     Memory gates held open during the reset while ``test=core_reset`` (reset with a write
     after it, against the first new read                        the write enables load 0                      pending under back-pressure)
S3   A calibration stop in mid-row removed a right      medium   Acceptance stops only after a row's last      ``test=calibration`` (column 23 case)
     neighbor and changed an energy                              beat or once the neighbor's deadline passed
S4   A core reset's acknowledge toggle could arrive a   high     Each side waits one more cycle after a toggle ``test=resets``, and by design only: the
     cycle before its ready flag and be taken for a              change and acts only if the other side is     one-cycle skew between the two
     successful acknowledge                                      still ready                                   synchronizers does not occur in RTL
                                                                                                               simulation
S5   After a core reset in mid-frame the first beats    medium   Beats are discarded until ``pix_sof`` after a ``test=core_reset`` and ``test=markers``
     were written to the wrong pixels                            reset or a marker error
==== ================================================== ======== ============================================= ==========================================
