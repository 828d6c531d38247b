deliberate test bug: lane 2 of the 1.4 copy tracks its dark pixels while PEDESTAL_HOLD is set, as if its hold term were dropped
--- a/build/change4/src/rtl/pxc_lane.sv
+++ b/build/change4/src/rtl/pxc_lane.sv
@@ -310,7 +310,7 @@
       // A pixel tracks only once its previous fields hold a processed frame, since the first
       // frame after they are cleared integrates for an undefined time.
       // While PEDESTAL_HOLD is set no pixel tracks, so the pedestal is written back as read.
-      stage3_track <= read_word[TRACK_BIT] && read_word[PREV_VALID_BIT] && !pedestal_hold;
+      stage3_track <= read_word[TRACK_BIT] && read_word[PREV_VALID_BIT] && (!pedestal_hold || LANE == 2);
       stage4_valid <= stage3_valid;
       stage4_bank <= stage3_bank;
       stage4_address <= stage3_address;
