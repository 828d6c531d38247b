Pohutukawa-PXC specification
============================

``pxc`` combines the 14-bit reset count and 10-bit ADC residue of each pixel of a 64 x 64 sensor tile into a
22-bit calibrated energy. It is one flat IHP SG13G2 block clocked at 120 MHz, with four lanes that each take one
pixel a cycle and eight 512 x 64 SRAMs that hold one state word for each pixel. What is seen at the ports and
registers is specified in the interface document, and the layout in the floorplan document.

State word
----------

======= ============== ======= ==============================================================
Bits    Field          Format  Use
======= ============== ======= ==============================================================
11:0    Q              U10.2   charge per reset, in ADC counts
27:12   P              U10.6   pedestal, in ADC counts
37:28   G              U2.8    gain
51:38   PREV_COUNT     U14     resolved count of the previous frame
61:52   PREV_RESIDUE   U10     residue of the previous frame
62      PREV_VALID             the previous fields hold a real frame
63      TRACK                  pedestal tracking is enabled
======= ============== ======= ==============================================================

Resolution
----------

A pixel with count c and residue r is in the guard band when \|r - THRESH\| <= GUARD. Outside the band its
count stands. Inside it, the candidates are c-1, c and c+1, leaving out c-1 when c = 0 and c+1 when c = 16383.
Each candidate k is scored by

    score(k) = \|k - L\| + \|k - R\| + \|k - U\| + \|k - V\|

with L and R the raw counts of the left and right neighbors in the same frame, U the resolved count of the upper
neighbor in the same frame and V the pixel's PREV_COUNT. A reference that is missing is replaced by c: L in
column 0, R in column 63 or as the interface document's right-neighbor rule gives, U in row 0, and V when
PREV_VALID is 0. The lowest score wins. A tie between c and another candidate keeps c, and a tie between c-1
and c+1 alone picks c-1. WRAP is set when the resolved count differs from c.

Energy
------

With the resolved count c', the residue r and the state word's Q, P and G (as read, before any update),

    S = 16 c' Q + 64 r - P

is a signed sum in units of 1/64 ADC count, and the energy is

    E = floor((S G + 2^15) / 2^16)

clamped to 0 .. 2^22 - 1. SAT is set when the clamp acts. S needs 31 bits with sign and S G 42 bits, so the full
count range (16383 x 1023.75) fits at G = 1.0 (256), and one energy step is 4 ADC counts at unity gain.

Pedestal tracking
-----------------

A pixel is dark when TRACK is 1, PREV_VALID of its state word as read is 1, c' = 0 and r <= DARK_MAX. Its
pedestal is then written back as

    P' = P + floor((64 r - P + 8) / 16)

which moves it a sixteenth of the way to the residue and stays within 0 .. 65535.

The first frame after a calibration write that leaves PREV_VALID at 0 (a write or fill with WHOLE = 0 and
CLEAR_PREV, or a whole-word write with bit 62 at 0) integrates for an undefined time after the sensor's own reset.
Its residue does not measure the dark level, so the pixel does not track in that frame. Its write-back sets
PREV_VALID, so the next frame tracks as usual. This rule holds from release 1.1 on. Release 1.0 tracks without the
PREV_VALID term.

Write-back
----------

Every processed pixel writes PREV_COUNT = c', PREV_RESIDUE = r and PREV_VALID = 1, and P = P' if it is dark,
through the SRAM's bit mask. Q, G and TRACK are written only by calibration accesses.

Pipeline
--------

A beat is accepted into the port register of ``pxc_input`` at edge 0. The edges below are counted in advances of
the pipeline, which stops as a whole under back-pressure.

==== ==================================================================================================
Edge Stage
==== ==================================================================================================
0    port register, position counters, marker check
1    the bank samples the read (address from the counters, enable from the port register)
2    capture registers at the macro pins load its output
3    bank select, transport into the lane, differences to the references, upper neighbor read
4    resolved count (the right neighbor of pixel 3 is taken here from the next beat)
5    write registers load, line buffer write, new pedestal, first half of c' x Q
6    the bank samples the write-back (W = 5), second half of c' x Q
7    sum S
8, 9 S x G in two stages
10   rounding, clamp and flags
11   result register of ``pxc_output``, ``res_valid``
==== ==================================================================================================

The score of a candidate falls by one for each reference on its side of c and rises by one for each other
reference, so c+1 wins exactly when three or four references lie above c, c-1 when three or four lie below, and
every tie keeps c (a tie between c-1 and c+1 alone cannot occur). The resolver therefore registers the
comparisons at edge 3 and the resolved count at edge 4.

The write distance W = 5 is odd, so a bank read on one phase is written on the other. ``pxc_pkg`` holds W and
``pxc_lane`` checks at elaboration that it is odd. A stage added between edges 1 and 6 must come in pairs.

Bank schedule
~~~~~~~~~~~~~

Lane l takes column 4g + l. Its bank is g mod 2 and the word address 8y + g/2 (integer division). A phase bit
toggles at every advance. A beat is issued (its read presented to the bank) only when its bank equals the
phase, otherwise it waits one cycle in the port register. While no beat lies in the edge-1 to edge-5 registers,
the phase is set to the bank of the next beat, so gaps between rows and frames cost nothing. Each lane has one set
of write registers for its two banks, since only one of them is written in any cycle. ``pxc_sram`` asserts that its bank is
never read and written in one cycle.

Back-pressure
~~~~~~~~~~~~~

``pxc_output`` holds the result register and a two-entry skid buffer. The stall register is set when the skid
buffer's second entry is full, or its first entry is full while a result arrives, and never from ``res_ready``
alone. A set stall closes every lane gate and lowers ``pix_ready`` in the same cycle, and the skid buffer takes
the result still in flight. The stall costs at most one extra cycle when back-pressure ends.

Calibration accesses
~~~~~~~~~~~~~~~~~~~~

``pxc_control`` stops acceptance as the interface document states, waits until no beat lies between edges 1
and 6, then presents the access to one bank (or, for a fill, to all eight banks, one address a cycle) through the
memory gate of the lane. A read's word is taken from the capture registers two memory-clock edges later. A fill
writes one bank of every lane a cycle. The
pipeline gate stays closed, so beats frozen by back-pressure stay where they are.

Clocks and resets
-----------------

``clk_core`` clocks everything but ``pxc_reg_port``, which runs on ``clk_reg``. Each lane has two
sg13g2_slgcp_1 gates behind ``pxc_clock_gate``. The memory gate clocks the lane's two SRAMs and their capture and
write registers. The pipeline gate clocks the rest of the lane. Both are open when the pipeline advances and the
lane holds or receives a valid beat. A calibration access opens the memory gate alone. The gates' test enable is
``scan_en``. ``pxc_input``, ``pxc_output``, ``pxc_control`` and ``pxc_regs`` run on the ungated clock.

The core reset synchronizer gives a reset that is both asserted and released at a clock edge. Most core registers
take it as an asynchronous clear. The registers whose outputs reach a bank input, a memory gate enable or a stream
output, and those of the register file that decide its writes or share their decode, take it as a synchronous clear
instead, so they clear at the edge after the one at which the reset takes effect. These are the port valid flag,
row and group, the bank phase and the ready register of ``pxc_input``, the stage valid shadow, the stall and the
calibration sequence of ``pxc_control``, the serve state, the held command, ``CONTROL``, ``THRESH``, ``GUARD``,
``DARK_MAX``, ``CAL_CMD``, ``CAL_ADDR`` and ``CAL_DATA`` of ``pxc_regs``, and the result register. In the cycle
between, the synchronizer's output stage, taken before the scan bypass, cancels each lane's read and calibration
requests and holds ``pix_ready`` and the ``res_*`` outputs low. Every bank input, memory gate enable and stream
output therefore follows timed paths from clock edges alone when ``rst_core_n`` falls, and never changes inside a
gate latch's or a macro's hold window. The SRAM address, data, mask and write enable registers have no reset. While
the core reset is active the memory gates are held open and the write enables load 0, so a write-back presented at
the edge at which the reset takes effect completes at the next edge and none is left for later. The register
clock's synchronizer works the same way for ``pxc_reg_port``, whose outputs are cleared asynchronously and reach no
macro. The own check reset clear times the core reset's clear, with the registers' clear arcs, to every macro
input, memory gate enable and stream output for the edge after the reset takes effect.

Register handshake
~~~~~~~~~~~~~~~~~~

The request crosses from ``clk_reg`` to ``clk_core`` as a toggle, and the acknowledge returns as a toggle. Both
toggles are 0 after their own reset. Address, write flag and write data are held in ``clk_reg`` registers while
the toggles differ, and read data and the error flag are held in core registers while they agree. Each side also
sends a ready flag, high while it is out of reset.

- ``pxc_reg_port`` accepts a request only while the core's synchronized ready flag is high and the toggles
  agree. Otherwise it answers with ``reg_err``. On a toggle change from the core it waits one more cycle and
  answers with the core's error flag only if the core is still ready. While the core's ready flag is low, it holds
  its request toggle at 0 and ends a pending request with ``reg_err``.
- The core acts on a toggle change only after one more cycle in which the register side is still ready. If the
  register side's ready flag falls, the core returns its acknowledge toggle to 0 and cancels a calibration
  access that has not started.
- Each side raises its ready flag only once the other side's toggle equals its own.

Because the two synchronized flags can arrive a cycle apart, the extra cycle on each side keeps a reset from
being taken for an acknowledge or a request.

Units
-----

====================== ====================================================================================
Module                 Job
====================== ====================================================================================
``pxc``                top: ports, lanes, wrappers
``pxc_pkg``            ``LANES``, field positions, stage numbers, W
``pxc_input``          port register, position counters, marker check, neighbor forwarding, phase, ``pix_ready``
``pxc_lane``           bank control, capture and write registers, resolver, multiplies, pedestal, line buffer
``pxc_resolver``       reference differences, candidate scores and choice (edges 3 to 5)
``pxc_combiner``       c' x Q, S, S x G, rounding and clamp (edges 5 to 10)
``pxc_pedestal``       dark test and new pedestal (edge 5)
``pxc_line_buffer``    16 resolved counts of the previous row for one lane
``pxc_output``         result register, two-entry skid buffer, ``res_*``
``pxc_control``        stall, lane gate enables, calibration stop, drain and access
``pxc_reg_port``       ``clk_reg`` handshake and ``reg_*``
``pxc_regs``           register map in the core domain
``pxc_sram``           wrapper of RM_IHPSG13_1P_512x64_c2_bm_bist (BIST inputs inactive, A_DLY high)
``pxc_clock_gate``     wrapper of sg13g2_slgcp_1
``pxc_sync``           two-flop synchronizer
``pxc_reset_sync``     reset synchronizer with scan bypass, and its output stage without the bypass
====================== ====================================================================================

Only ``LANES`` = 4 is built, and ``pxc`` checks it at elaboration. At the first synthesis the four-lane block
had 23,667 cells, nearer the planned 32,000 than a two-lane build could come.

Lane interface
~~~~~~~~~~~~~~

Every lane has the same ports. ``LANE`` gives its index.

======================= ===== ==================================================================================
Port                    Dir   Function
======================= ===== ==================================================================================
``clk``                 in    ungated core clock
``rst_n``               in    synchronized core reset
``rst_clocked_n``       in    the synchronizer's output stage, which cancels the bank read and calibration requests
``scan_en``             in    test enable of both gates
``pipe_enable``         in    pipeline gate enable for this cycle
``mem_enable``          in    memory gate enable for this cycle
``issue``               in    a beat issues its read in this cycle
``issue_bank``          in    bank of the issuing beat
``issue_addr[8:0]``     in    word address of the issuing beat
``issue_count[13:0]``   in    the lane's pixel
``issue_residue[9:0]``  in
``issue_left[13:0]``    in    left neighbor's raw count, or the pixel's own count when missing
``issue_right[13:0]``   in    right neighbor's raw count when in the beat, else the pixel's own count
``issue_group[3:0]``    in    column group g
``issue_first_row``     in    row 0 (no upper neighbor)
``issue_sof``           in    markers of the beat
``issue_sol``           in
``late_right_valid``    in    lane 3: the next beat's pixel 0 is present, in the cycle in which the beat's
                              scores are computed (the beat is in the edge-3 registers)
``late_right_count``    in    its raw count
``thresh``, ``guard``,  in    configuration, 10 bits each
``dark_max``
``cal_access``          in    a calibration access to this lane in this cycle
``cal_bank``            in
``cal_addr[8:0]``       in
``cal_write``           in
``cal_wdata[63:0]``     in
``cal_mask[63:0]``      in
``cal_rdata[63:0]``     out   the read word, from the capture registers of ``cal_bank``
``result_valid``        out   edge-10 registers hold a result
``result_energy[21:0]`` out
``result_sat``          out
``result_wrap``         out
``result_sof``          out
``result_sol``          out
======================= ===== ==================================================================================

The lane's edge-1 to edge-10 registers are clocked by its pipeline gate, so they advance exactly when
``pipe_enable`` was high. Its capture and write registers and its SRAMs are clocked by the memory gate.
``pxc_control`` opens both gates on every advance while any stage of the lane from edge 0 to edge 10 holds a
beat, and the memory gate alone for a calibration access or during a core reset.
