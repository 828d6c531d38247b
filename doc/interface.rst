Interface
=========

This document specifies what is seen at the ports and registers of ``pxc``, fully enough to verify the block from.
The arithmetic of each result is given in the specification (sections Resolution, Energy and Pedestal).

Ports
-----

============================ ===== ======== =================================================================
Port                         Dir   Clock    Function
============================ ===== ======== =================================================================
``clk_core``                 in    --       core clock, 120 MHz
``rst_core_n``               in    async    core reset, active low
``clk_reg``                  in    --       register clock, 30 MHz, asynchronous to ``clk_core``
``rst_reg_n``                in    async    register reset, active low
``pix_valid``                in    core     a beat is offered
``pix_ready``                out   core     the block takes the offered beat, a register gated by the reset
``pix_data[95:0]``           in    core     four pixels, pixel i in bits ``24*i+23 : 24*i``
``pix_sof``                  in    core     first beat of a frame
``pix_sol``                  in    core     first beat of a row
``res_valid``                out   core     a result beat is offered, a register gated by the reset
``res_ready``                in    core     the sink takes the offered result
``res_data[95:0]``           out   core     four results, result i in bits ``24*i+23 : 24*i``
``res_sof``                  out   core     result of the first beat of a frame
``res_sol``                  out   core     result of the first beat of a row
``reg_req``                  in    reg      register request
``reg_we``                   in    reg      write (1) or read (0)
``reg_addr[5:0]``            in    reg      register address
``reg_wdata[31:0]``          in    reg      write data
``reg_ack``                  out   reg      request done, one cycle
``reg_err``                  out   reg      request refused or cancelled, with ``reg_ack``
``reg_rdata[31:0]``          out   reg      read data, with ``reg_ack``
``scan_en``                  in    --       scan shift enable
``scan_mode``                in    --       scan mode, 0 in functional operation
``scan_in[7:0]``             in    --       scan chain inputs
``scan_out[7:0]``            out   --       scan chain outputs
============================ ===== ======== =================================================================

In functional operation ``scan_en`` and ``scan_mode`` are held at 0. No combinational path runs from an input port
to an output port.

Pixel stream
------------

A beat is transferred at a rising edge of ``clk_core`` at which ``pix_valid`` and ``pix_ready`` are both high
(the beat is accepted). ``pix_data``, ``pix_sof`` and ``pix_sol`` are sampled at that edge. A pixel is
``{count[13:0], residue[9:0]}`` and pixel 0 holds the lowest column of the beat. A frame is 64 rows of 16 beats,
sent in raster order, so column group g of row y holds columns 4g to 4g+3.

The block raises ``pix_ready`` only in cycles in which its pipeline advances. It lowers ``pix_ready`` for one cycle
after accepting a beat whose bank does not match the pipeline's phase (a phase wait, which does not occur in a
continuous stream), during back-pressure from the result stream, while ``CONTROL.ENABLE`` is 0, during a
calibration access, and while the core is in reset. Enable and calibration stops only begin at a point where they
cannot change a result (see Calibration access). A write of ``ENABLE`` = 0 stops the input at the first stop point
after the core answers it, which can come after ``reg_ack``.

Markers
~~~~~~~

The input keeps the position (row y, group g) that the next beat should have. After a core reset it is not
aligned and waits for a frame start.

================================================= ========================================================
Accepted beat                                     Action
================================================= ========================================================
``pix_sof`` = 1                                    starts a frame at row 0, group 0, and is processed.
                                                   ``STATUS.SOF_ERR`` is set if the input was aligned and
                                                   the expected position was not row 0, group 0.
                                                   ``STATUS.SOL_ERR`` is set if ``pix_sol`` is 0.
``pix_sof`` = 0, input not aligned                 discarded
``pix_sof`` = 0, expected position row 0, group 0  ``STATUS.SOF_ERR`` is set, the beat is discarded and
                                                   the input is no longer aligned
``pix_sof`` = 0, ``pix_sol`` differs from (g = 0)  ``STATUS.SOL_ERR`` is set, the beat is discarded and
                                                   the input is no longer aligned
otherwise                                          processed at the expected position
================================================= ========================================================

The first row that matches a beat applies.

After a processed beat the expected position moves to the next group, then to the next row, and after row 63, group
15 back to row 0, group 0, where a ``pix_sof`` is required. A discarded beat gives no result, reads and writes no
state word and is no neighbor of any pixel. ``STATUS.FRAMES`` counts processed beats at row 63, group 15, at the
edge at which each is accepted. ``res_sof`` and ``res_sol`` repeat ``pix_sof`` and ``pix_sol`` of the processed
beat as received.

A beat can read its state word before an earlier beat of the same pixel has written it back only when a
``pix_sof`` restarts the frame within six beats of the previous frame start. The state words of the pixels
revisited in that way are then not specified, and ``STATUS.SOF_ERR``, or ``SOL_ERR`` where a discarded beat came
between, shows the fault.

Right neighbor
~~~~~~~~~~~~~~

The right neighbor of pixel 3 of a beat at group g < 15 is pixel 0 of the beat at group g+1 of the same row.
It is used only if that beat is processed and is accepted in one of the first three cycles after the earlier
beat's acceptance in which ``pix_ready`` is high. Otherwise it counts as missing. Both streams' timing therefore
decides the result, and a testbench can compute the rule from the ports alone.

Result stream
-------------

Every processed beat gives one result beat, in order. A result is transferred at a rising edge at which
``res_valid`` and ``res_ready`` are both high. Result i is ``{WRAP, SAT, energy[21:0]}`` for pixel i of the beat,
and ``res_sof`` and ``res_sol`` are the beat's markers. ``res_data``, ``res_sof`` and ``res_sol`` are 0 while
``res_valid`` is low. Once raised, ``res_valid`` stays high and the result stays unchanged until it is taken.
``res_valid`` never waits for ``res_ready``, so a sink may raise ``res_ready`` after it sees ``res_valid``.

Latency is counted from the edge at which a beat is accepted to the first edge at which ``res_valid`` shows its
result. Without back-pressure it is at most 14 cycles (11 in a continuous stream, 12 after a phase wait).
Throughput is one beat a cycle, so a frame takes 1,024 cycles when the link and the sink keep up.

Register port
-------------

The register port runs on ``clk_reg``. A request is made by raising ``reg_req`` with ``reg_we``, ``reg_addr`` and
``reg_wdata`` stable, and holding all four until ``reg_ack`` is seen. ``reg_ack`` is high for one cycle and ends
the request. The requester must lower ``reg_req`` in the ``reg_ack`` cycle or in the cycle after it, and the port
takes no new request until it has seen ``reg_req`` low. ``reg_rdata`` holds the read data and ``reg_err`` the error
flag in the ``reg_ack`` cycle, and both are 0 in every other cycle. ``reg_rdata`` is 0 for a write and with
``reg_err``.

The port takes a request at the first rising edge of ``clk_reg`` at which ``reg_req`` is high and the port is
ready, which it is from the second edge after its reset ends. The core answers the request at a rising edge of
``clk_core``, the fifth after the take, or for a ``CAL_CMD`` write the second after its access to the state
memory (see Calibration access). ``reg_ack`` rises at the fourth rising edge of ``clk_reg`` after the answer, so
a request to a register is served in about 6 cycles of ``clk_reg``. These counts allow two edges of the
receiving clock for each crossing between the clocks. A synchronizer that resolves late adds one edge to its
crossing.

The core's ready flag falls when a core reset takes effect and rises at the first ``clk_core`` edge after the
reset ends. The port judges a request by the flag as it stood at the second ``clk_reg`` edge before the take
(the third if the synchronizer resolves late), not by the state of the core when the request was raised.

A request ends with ``reg_ack`` and ``reg_err`` in these cases:

====================================================== ==========================================================
Case                                                   ``reg_ack`` with ``reg_err``
====================================================== ==========================================================
the address is not in the register map                 when the core answers, and the request has no effect
it writes ``CAL_CMD`` with OP = 3                      when the core answers, and the request has no effect
the ready flag was low at the second ``clk_reg`` edge  at the take edge, and the request has no effect
before the take
a core reset takes effect after that edge              at the third ``clk_reg`` edge after the reset takes
                                                       effect, unless the answer's ``reg_ack`` comes earlier
                                                       (see Resets)
====================================================== ==========================================================

Register map
~~~~~~~~~~~~

All registers are in the core clock domain and are reset by ``rst_core_n`` alone. Bits not listed read 0 and
ignore writes.

======= =============== ====== ========== ==============================================================================
Address Name            Access Reset      Fields
======= =============== ====== ========== ==============================================================================
0x00    ``ID``          RO     0x50584304 block identifier, bits 7:0 give ``LANES``
0x01    ``CONTROL``     RW     0          bit 0 ENABLE: the input accepts beats
0x02    ``STATUS``      RW1C   0          bit 0 SOF_ERR, bit 1 SOL_ERR (write 1 to clear), bits 31:16 FRAMES (read only)
0x03    ``THRESH``      RW     0          bits 9:0, residue at the reset threshold
0x04    ``GUARD``       RW     0          bits 9:0, half width of the guard band
0x05    ``DARK_MAX``    RW     0          bits 9:0, largest residue of a dark pixel
0x08    ``CAL_ADDR``    RW     0          bits 11:0, pixel index 64 y + x
0x09    ``CAL_DATA_LO`` RW     0          state word bits 31:0
0x0A    ``CAL_DATA_HI`` RW     0          state word bits 63:32
0x0B    ``CAL_CMD``     RW     0          bits 1:0 OP, bit 2 WHOLE, bit 3 CLEAR_PREV, bit 4 INCREMENT
======= =============== ====== ========== ==============================================================================

``THRESH``, ``GUARD`` and ``DARK_MAX`` should be changed only while no beat is in the pipeline. A change while
beats are in flight applies to each of them from some point between the request and its acknowledge, and the
order is free.

Calibration access
~~~~~~~~~~~~~~~~~~

A write to ``CAL_CMD`` performs one access to the state memory and is acknowledged when the access is done.

=== ======== ===================================================================================
OP  Name     Effect
=== ======== ===================================================================================
0   read     the word of pixel ``CAL_ADDR`` is loaded into ``CAL_DATA_HI`` and ``CAL_DATA_LO``
1   write    ``{CAL_DATA_HI, CAL_DATA_LO}`` is written to pixel ``CAL_ADDR`` under the field select
2   fill     the write is made to all 4,096 pixels
3   --       refused with ``reg_err``
=== ======== ===================================================================================

The field select of a write or fill: with WHOLE = 1 all 64 bits are written. With WHOLE = 0 only Q (bits 11:0),
P (bits 27:12), G (bits 37:28) and TRACK (bit 63) are written, and PREV_VALID (bit 62) is also written to 0 when
CLEAR_PREV = 1. CLEAR_PREV has no effect with WHOLE = 1. With INCREMENT = 1, ``CAL_ADDR`` increments by one (4,095
wraps to 0) after a read or write, and a fill leaves it unchanged.

The core stops accepting beats before it makes the access. It stops after the last beat of a row or after a
discarded beat, or once three cycles with ``pix_ready`` high have passed since the last accepted beat (the stop
points), so that a stop never removes a right neighbor. A link that restarts its frame before a row ends, without a
pause, gives no stop point, so the stop waits until it pauses. It then waits until every beat whose state word has
been read has written it back, makes the access, and resumes. Beats frozen by back-pressure after their write-back
are not moved. Every beat accepted before the stop sees the old word and every beat accepted after it sees the new
one.

A read or write is made at one ``clk_core`` edge, the second before the core answers the request. A fill writes
pixels 4k to 4k+3 at its k-th edge, over the 1,024 edges that end at the second edge before the answer.

A pixel whose word was written with PREV_VALID at 0 does not track its pedestal in the first frame after the
write (specification, section Pedestal tracking). From release 1.1 a read of such a pixel after that frame
returns P as it was written, with PREV_VALID = 1 and the frame's count and residue in the previous fields. In
release 1.0 the same read returns P moved a sixteenth of the way to the residue if the pixel was dark. The
pixel's energies in later frames are computed with its pedestal, so they differ between the releases by that
pedestal's difference. The result stream's format, order, latency and throughput are the same in both.

Resets
------

Each reset is asserted asynchronously at its pin and acts through its own two-stage synchronizer, so it takes
effect at the second rising edge of its clock after the pin falls and ends at the second rising edge after the pin
rises. Until the second edge the domain runs on, so it can still take a beat, offer or hand over a result, or raise
``reg_ack``. Just after that edge the synchronized reset brings the outputs of the domain low, and they stay low
through the edge at which the reset ends. In ``scan_mode`` the synchronizers are bypassed and the pins act directly
on the asynchronous clears. The core registers that clear at a clock edge, and the gates that hold the core's
stream outputs low and cancel its bank requests, still follow the core reset's synchronizer there.

Before the first reset of a domain has acted, its registers hold arbitrary values, so its outputs are unknown and
can show anything, for example ``res_valid`` high with arbitrary data or ``reg_ack`` high with any ``reg_err`` and
``reg_rdata``.

======================================== ========== =================== =================== =====================
Outputs                                  Domain     Power-up, before    Pin low, up to the  From the second edge
                                                    the first reset     second edge         through the end of
                                                                                            the reset
======================================== ========== =================== =================== =====================
``pix_ready``, ``res_valid``             core       unknown             as in operation     0
``res_data``, ``res_sof``, ``res_sol``   core       unknown             as in operation     0
``reg_ack``, ``reg_err``, ``reg_rdata``  register   unknown             as in operation     0
======================================== ========== =================== =================== =====================

Each reset must be held low for at least 8 cycles of ``clk_reg`` and 32 cycles of ``clk_core``, whichever is longer
(267 ns at the rated clocks), with both clocks running, because each reset reaches the other domain through a ready
flag. At power-up the chip must hold both resets low for that time before it uses either stream or the register
port, and must ignore every output of the block until then.

Core reset (``rst_core_n``)
    Clears the pipeline, the input position (the input then waits for ``pix_sof``), the result stream and every
    register of the register map. Beats in flight are lost without results. An access to the state memory
    already presented to a bank completes at the first edge of the reset, so the state word of a beat in flight
    holds either its old or its new value, whole. Every other state word is kept, PREV_VALID included, so the
    first frame after the reset resolves against the last frame processed before it.

    A register request that the port took with the ready flag high ends at the third rising edge of ``clk_reg``
    after the core reset takes effect, with ``reg_err``, unless the core answered it before that and the
    answer's ``reg_ack`` (the fourth ``clk_reg`` edge after the answer) comes earlier. That request ends normally,
    without ``reg_err`` and with its read data. Where both fall on the same edge, ``reg_err`` is given. A request
    therefore ends without ``reg_err`` only if the core served it in full before the reset took effect, and a
    register it wrote is then cleared by the reset. A request taken later is refused at the take while the port
    sees the flag low (see Register port).

    A ``CAL_CMD`` access not yet made when the core reset takes effect is cancelled. An access already made
    stands, even where its request ends with ``reg_err``. A write made at or before the ``clk_core`` edge at which
    the reset takes effect leaves its new word, and a fill leaves the pixels that it wrote up to that edge with
    the fill's word and the others unchanged.

Register reset (``rst_reg_n``)
    Clears the register port. A request pending at the reset is
    abandoned without ``reg_ack``: a calibration access not yet started is cancelled and one already started
    completes. A write that the reset abandons may have taken effect, and ``CAL_CMD`` can keep a value whose access
    was cancelled. A request taken while the core still completes an access that a register reset abandoned is
    answered at the third ``clk_core`` edge after the edge at which that access would have been answered, or at
    its normal edge if that is later. The core, its registers and both streams are not affected.

Both together
    The effects add. No request is replayed or falsely acknowledged after either reset.

A request raised in the first cycle after ``rst_reg_n`` rises is held by the requester and taken at the fourth
``clk_reg`` edge after the pin rises, once the port is ready. After a reset of both domains it is then served or
refused by the core's ready flag as the port sees it, so the order in which the two pins rise decides. A beat
offered in the first cycle after ``rst_core_n`` rises is accepted once the core is ready and ``CONTROL.ENABLE`` is
set.

Order where requests meet
-------------------------

============================================= ============================================================
Requests                                      Outcome
============================================= ============================================================
calibration access and beats of that pixel    beats accepted before the stop see the old word, later ones
                                              the new word
calibration write and pedestal tracking       a tracked pedestal written back before the access is
                                              overwritten by a write of P, later tracking starts from it
two register requests                         served one at a time, in order
configuration write and beats in flight       order free, see Register map
core reset and a write-back in flight         the word holds its old or its new value, whole
core reset and a register request             ``reg_err``, unless the core has answered and the answer's
                                              ``reg_ack`` comes before the third ``clk_reg`` edge after the
                                              reset takes effect
core reset and a ``CAL_CMD`` access           an access made by the edge at which the reset takes effect
                                              stands even when its request ends with ``reg_err``, and one not
                                              yet made is cancelled
core reset and a new register request         refused at the take while the port still sees the ready flag
                                              low, served once it sees the flag high
============================================= ============================================================

Two-lane derivative ``pxc_x2``
------------------------------

``pxc_x2`` has the ports, pin names and widths, register map and results of ``pxc`` (release 1.3), with two lanes
in place of four (specification, section Two-lane derivative). A user sees these differences:

============================ ===================================================== ================================
Item                         ``pxc``                                               ``pxc_x2``
============================ ===================================================== ================================
``ID``                       0x50584304                                            0x50584302
beats accepted               one a cycle                                           at most one every other cycle
``pix_ready``                low for one cycle after a phase wait                  low in the cycle after every
                                                                                   processed beat, and for one
                                                                                   more cycle after a phase wait
latency, no back-pressure    11 cycles, 12 after a phase wait                      12 cycles, 13 after a phase wait
frame time at 120 MHz        1,024 cycles (8.53 us)                                2,048 cycles (17.07 us)
result beats in a stream     one a cycle                                           one every other cycle
============================ ===================================================== ================================

The right-neighbor rule is stated in cycles with ``pix_ready`` high, so it reads the same for both. In a
continuous stream ``pxc_x2`` accepts the next beat two cycles after the one before, and a beat still gives its
right neighbor if it comes up to two cycles later than that. The calibration access, its stops, the fill over
1,024 edges and the acknowledge timing are those of ``pxc``. The resets and their minimum length are those of
``pxc``. The block takes a beat offered in the first cycle after ``rst_core_n`` rises as ``pxc`` does.

A discarded beat (see Markers) issues no halves, so ``pix_ready`` can be high in the cycle after it.
After back-pressure ends, the result beats held in the skid buffer leave one a cycle, as in ``pxc``. A beat is
issued in two halves, and the two halves of one beat always take the same values of ``THRESH``, ``GUARD``,
``DARK_MAX`` and ``CONTROL.PEDESTAL_HOLD``, so the rule of section Register map for a change while beats are in
flight holds for whole beats.
