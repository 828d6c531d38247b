--- a/rtl/pxc.sv
+++ b/rtl/pxc.sv
@@ -81,6 +81,7 @@ module pxc
   logic [RESIDUE_BITS-1:0] thresh;
   logic [RESIDUE_BITS-1:0] guard;
   logic [RESIDUE_BITS-1:0] dark_max;
+  logic pedestal_hold;
   logic sof_error;
   logic sol_error;
   logic frame_done;
@@ -192,6 +193,7 @@ module pxc
       .thresh(thresh),
       .guard(guard),
       .dark_max(dark_max),
+      .pedestal_hold(pedestal_hold),
       .cal_access(cal_access[lane]),
       .cal_bank(cal_bank),
       .cal_addr(cal_addr),
@@ -277,6 +279,7 @@ module pxc
     .thresh(thresh),
     .guard(guard),
     .dark_max(dark_max),
+    .pedestal_hold(pedestal_hold),
     .sof_error(sof_error),
     .sol_error(sol_error),
     .frame_done(frame_done),
--- a/rtl/pxc_lane.sv
+++ b/rtl/pxc_lane.sv
@@ -25,6 +25,7 @@ module pxc_lane
   input  logic [RESIDUE_BITS-1:0] thresh,
   input  logic [RESIDUE_BITS-1:0] guard,
   input  logic [RESIDUE_BITS-1:0] dark_max,
+  input  logic                    pedestal_hold,
   input  logic                    cal_access,
   input  logic                    cal_bank,
   input  logic [ADDR_BITS-1:0]    cal_addr,
@@ -306,7 +307,8 @@ module pxc_lane
       stage3_gain <= read_word[G_LSB +: G_BITS];
       // A pixel tracks only once its previous fields hold a processed frame, since the first
       // frame after they are cleared integrates for an undefined time.
-      stage3_track <= read_word[TRACK_BIT] && read_word[PREV_VALID_BIT];
+      // While PEDESTAL_HOLD is set no pixel tracks, so the pedestal is written back as read.
+      stage3_track <= read_word[TRACK_BIT] && read_word[PREV_VALID_BIT] && !pedestal_hold;
       stage4_valid <= stage3_valid;
       stage4_bank <= stage3_bank;
       stage4_address <= stage3_address;
--- a/rtl/pxc_regs.sv
+++ b/rtl/pxc_regs.sv
@@ -26,6 +26,7 @@ module pxc_regs
   output logic [RESIDUE_BITS-1:0]       thresh,
   output logic [RESIDUE_BITS-1:0]       guard,
   output logic [RESIDUE_BITS-1:0]       dark_max,
+  output logic                          pedestal_hold,
 
   // status events
   input  logic                          sof_error,
@@ -136,7 +137,7 @@ module pxc_regs
     read_value = '0;
     case (command_address)
       REG_ID: read_value = ID_VALUE;
-      REG_CONTROL: read_value[0] = enable;
+      REG_CONTROL: read_value[1:0] = {pedestal_hold, enable};
       REG_STATUS: read_value = {frames, 14'b0, sol_flag, sof_flag};
       REG_THRESH: read_value[RESIDUE_BITS-1:0] = thresh;
       REG_GUARD: read_value[RESIDUE_BITS-1:0] = guard;
@@ -186,13 +187,17 @@ module pxc_regs
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       enable <= 1'b0;
+      pedestal_hold <= 1'b0;
       thresh <= '0;
       guard <= '0;
       dark_max <= '0;
       command <= '0;
     end else if (write_strobe) begin
       case (command_address)
-        REG_CONTROL: enable <= command_data[0];
+        REG_CONTROL: begin
+          enable <= command_data[0];
+          pedestal_hold <= command_data[1];
+        end
         REG_THRESH: thresh <= command_data[RESIDUE_BITS-1:0];
         REG_GUARD: guard <= command_data[RESIDUE_BITS-1:0];
         REG_DARK_MAX: dark_max <= command_data[RESIDUE_BITS-1:0];
