diff --git a/rtl/pxc_lane.sv b/rtl/pxc_lane.sv
index f6d9492..881fabe 100644
--- a/rtl/pxc_lane.sv
+++ b/rtl/pxc_lane.sv
@@ -304,7 +304,9 @@ module pxc_lane
       stage3_charge <= read_word[Q_LSB +: Q_BITS];
       stage3_pedestal <= read_word[P_LSB +: P_BITS];
       stage3_gain <= read_word[G_LSB +: G_BITS];
-      stage3_track <= read_word[TRACK_BIT];
+      // A pixel tracks only once its previous fields hold a processed frame, since the first
+      // frame after they are cleared integrates for an undefined time.
+      stage3_track <= read_word[TRACK_BIT] && read_word[PREV_VALID_BIT];
       stage4_valid <= stage3_valid;
       stage4_bank <= stage3_bank;
       stage4_address <= stage3_address;
