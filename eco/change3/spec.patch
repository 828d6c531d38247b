--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -53,8 +53,8 @@
 Pedestal tracking
 -----------------
 
-A pixel is dark when TRACK is 1, PREV_VALID of its state word as read is 1, c' = 0 and r <= DARK_MAX. Its
-pedestal is then written back as
+A pixel is dark when TRACK is 1, PREV_VALID of its state word as read is 1, c' = 0, r <= DARK_MAX and
+``CONTROL.PEDESTAL_HOLD`` is 0. Its pedestal is then written back as
 
     P' = P + floor((64 r - P + 8) / 16)
 
@@ -66,6 +66,12 @@
 the next frame tracks as usual. This rule holds from release 1.1 on. Release 1.0 tracks without the PREV_VALID
 term.
 
+Calibration runs inject test charge into the sensor, and a pedestal must not follow it. While PEDESTAL_HOLD is 1
+no pixel is dark, so P is written back as read. PREV_COUNT, PREV_RESIDUE and PREV_VALID are written as in any
+frame, so a pixel whose previous fields are valid tracks again in the first frame after the bit is cleared.
+The energies do not depend on the bit, since they use P as read. This rule holds from release 1.3 on. With the
+bit at 0 the block behaves exactly as releases 1.1 and 1.2, which have no such bit.
+
 Write-back
 ----------
 
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -150,7 +150,8 @@
 Address Name            Access Reset      Fields
 ======= =============== ====== ========== ==============================================================================
 0x00    ``ID``          RO     0x50584304 block identifier, bits 7:0 give ``LANES``
-0x01    ``CONTROL``     RW     0          bit 0 ENABLE: the input accepts beats
+0x01    ``CONTROL``     RW     0          bit 0 ENABLE: the input accepts beats, bit 1 PEDESTAL_HOLD: no pixel is
+                                          dark (from release 1.3)
 0x02    ``STATUS``      RW1C   0          bit 0 SOF_ERR, bit 1 SOL_ERR (write 1 to clear), bits 31:16 FRAMES (read only)
 0x03    ``THRESH``      RW     0          bits 9:0, residue at the reset threshold
 0x04    ``GUARD``       RW     0          bits 9:0, half width of the guard band
@@ -161,9 +162,12 @@
 0x0B    ``CAL_CMD``     RW     0          bits 1:0 OP, bit 2 WHOLE, bit 3 CLEAR_PREV, bit 4 INCREMENT
 ======= =============== ====== ========== ==============================================================================
 
-``THRESH``, ``GUARD`` and ``DARK_MAX`` should be changed only while no beat is in the pipeline. A change while
-beats are in flight applies to each of them from some point between the request and its acknowledge, and the
-order is free.
+``THRESH``, ``GUARD``, ``DARK_MAX`` and ``CONTROL.PEDESTAL_HOLD`` should be changed only while no beat is in the
+pipeline. A change while beats are in flight applies to each of them from some point between the request and its
+acknowledge, and the order is free. A beat that has written back its state words before the request sees the
+old value, and a beat accepted after the acknowledge sees the new one. A beat in between takes one of the two
+values of PEDESTAL_HOLD for all four of its pixels, so each of its dark pixels either keeps P or tracks it, and
+its energies are the same either way.
 
 Calibration access
 ~~~~~~~~~~~~~~~~~~
@@ -199,6 +203,20 @@
 pixel's energies in later frames are computed with its pedestal, so they differ between the releases by that
 pedestal's difference. The result stream's format, order, latency and throughput are the same in both.
 
+Pedestal hold
+~~~~~~~~~~~~~
+
+A calibration run that injects test charge sets ``CONTROL.PEDESTAL_HOLD`` before its first frame and clears it
+after its last, so that no pedestal follows the test charge (specification, section Pedestal tracking). A write
+to ``CONTROL`` also writes ENABLE, so the host writes 3 to set the hold with the input enabled and 1 to clear it.
+While the bit is 1 the frames leave every P as it stands, and every processed pixel still writes its previous
+fields and PREV_VALID. A pixel with a valid previous frame tracks again from its P in the first frame after the
+bit is cleared.
+
+The bit is 0 after a core reset, so a core reset during a calibration run ends the hold. A register port reset
+alone leaves it set. Releases 1.1 and 1.2 read bit 1 of ``CONTROL`` as 0, ignore a write to it and track dark
+pixels through a calibration run.
+
 Resets
 ------
 
@@ -273,7 +291,8 @@
 calibration write and pedestal tracking       a tracked pedestal written back before the access is
                                               overwritten by a write of P, later tracking starts from it
 two register requests                         served one at a time, in order
-configuration write and beats in flight       order free, see Register map
+configuration write and beats in flight       order free, see Register map (``THRESH``, ``GUARD``,
+                                              ``DARK_MAX`` and PEDESTAL_HOLD)
 core reset and a write-back in flight         the word holds its old or its new value, whole
 core reset and a register request             ``reg_err``, unless the core has answered and the answer's
                                               ``reg_ack`` comes before the third ``clk_reg`` edge after the
