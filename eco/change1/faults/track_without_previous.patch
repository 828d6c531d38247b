deliberate test bug: the patched copy tracks without the previous-frame term, as release 1.0 does
--- a/build/change1/src/rtl/pxc_lane.sv
+++ b/build/change1/src/rtl/pxc_lane.sv
@@ -306,7 +306,7 @@
       stage3_gain <= read_word[G_LSB +: G_BITS];
       // A pixel tracks only once its previous fields hold a processed frame, since the first
       // frame after they are cleared integrates for an undefined time.
-      stage3_track <= read_word[TRACK_BIT] && read_word[PREV_VALID_BIT];
+      stage3_track <= read_word[TRACK_BIT];
       stage4_valid <= stage3_valid;
       stage4_bank <= stage3_bank;
       stage4_address <= stage3_address;
