--- a/rtl/pxc.sv
+++ b/rtl/pxc.sv
@@ -45,6 +45,8 @@
   end
 
   logic core_reset_n;
+  logic core_clocked_n;
+
   logic reg_reset_n;
 
   logic stall;
@@ -123,20 +125,23 @@
     .clk(clk_core),
     .reset_in_n(rst_core_n),
     .scan_mode(scan_mode),
-    .reset_out_n(core_reset_n)
+    .reset_out_n(core_reset_n),
+    .clocked_out_n(core_clocked_n)
   );
 
   pxc_reset_sync u_reg_reset_sync (
     .clk(clk_reg),
     .reset_in_n(rst_reg_n),
     .scan_mode(scan_mode),
-    .reset_out_n(reg_reset_n)
+    .reset_out_n(reg_reset_n),
+    .clocked_out_n()
   );
 
   // pixel input
   pxc_input u_input (
     .clk(clk_core),
     .rst_n(core_reset_n),
+    .rst_clocked_n(core_clocked_n),
     .pix_valid(pix_valid),
     .pix_ready(pix_ready),
     .pix_data(pix_data),
@@ -174,6 +179,7 @@
     ) u_lane (
       .clk(clk_core),
       .rst_n(core_reset_n),
+      .rst_clocked_n(core_clocked_n),
       .scan_en(scan_en),
       .pipe_enable(pipe_enable[lane]),
       .mem_enable(mem_enable[lane]),
@@ -247,6 +253,7 @@
   pxc_output u_output (
     .clk(clk_core),
     .rst_n(core_reset_n),
+    .rst_clocked_n(core_clocked_n),
     .stall(stall),
     .skid_valid(skid_valid),
     .result_valid(result_valid[0]),
--- a/rtl/pxc_control.sv
+++ b/rtl/pxc_control.sv
@@ -65,8 +65,11 @@
 
   assign advance = !stall;
 
+  // The stage shadow, the stall and the calibration sequence reach the memory gate enables and the
+  // bank inputs, so the reset clears them at a clock edge and never moves those between edges.
+
   // stage valid shadow, edges 1 to 10
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge clk) begin
     if (!rst_n) begin
       stage_valid <= '0;
     end else if (advance) begin
@@ -81,7 +84,7 @@
   assign push = advance && stage_valid[10];
   assign stall_next = skid_valid[1] || (skid_valid[0] && push);
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge clk) begin
     if (!rst_n) begin
       stall <= 1'b0;
     end else begin
@@ -100,7 +103,7 @@
   // calibration sequence
   assign drained = stopped && !port_valid && stage_valid[5:1] == '0;
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge clk) begin
     if (!rst_n) begin
       cal_state <= CAL_IDLE;
       fill_count <= '0;
--- a/rtl/pxc_input.sv
+++ b/rtl/pxc_input.sv
@@ -7,6 +7,7 @@
 ) (
   input  logic                                clk,
   input  logic                                rst_n,
+  input  logic                                rst_clocked_n,
 
   // pixel stream
   input  logic                                pix_valid,
@@ -84,6 +85,7 @@
   logic [1:0] window_next;
   logic halt_next;
   logic pix_ready_next;
+  logic ready;
 
   logic follows;
   logic attach_first;
@@ -98,7 +100,7 @@
     assign beat_count[pixel] = pix_data[PIXEL_BITS*pixel + RESIDUE_BITS +: COUNT_BITS];
   end
 
-  assign accept = pix_valid && pix_ready;
+  assign accept = pix_valid && ready;
   assign advance = !stall;
 
   // marker check
@@ -155,24 +157,32 @@
   // port register
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      port_valid <= 1'b0;
       port_count <= '0;
       port_residue <= '0;
       port_left <= '0;
-      port_row <= '0;
-      port_group <= '0;
       port_sof <= 1'b0;
       port_sol <= 1'b0;
+    end else if (accept) begin
+      port_count <= beat_count;
+      port_residue <= beat_residue;
+      port_left <= beat_group == '0 ? beat_count[0] : last_count;
+      port_sof <= pix_sof;
+      port_sol <= pix_sol;
+    end
+  end
+
+  // The bank requests and addresses come from these, so the reset clears them at a clock edge and
+  // never moves a macro input between edges.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      port_valid <= 1'b0;
+      port_row <= '0;
+      port_group <= '0;
     end else begin
       port_valid <= port_valid_next;
       if (accept) begin
-        port_count <= beat_count;
-        port_residue <= beat_residue;
-        port_left <= beat_group == '0 ? beat_count[0] : last_count;
         port_row <= beat_row;
         port_group <= beat_group;
-        port_sof <= pix_sof;
-        port_sol <= pix_sol;
       end
     end
   end
@@ -205,7 +215,7 @@
   assign outstanding = issue || stage_valid != '0;
   assign phase_next = !advance ? phase : (take && !outstanding) ? beat_group[0] : !phase;
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge clk) begin
     if (!rst_n) begin
       phase <= 1'b0;
     end else begin
@@ -218,7 +228,7 @@
   always_comb begin
     if (accept) begin
       window_next = (processed && !row_end) ? 2'd3 : 2'd0;
-    end else if (pix_ready && window != '0) begin
+    end else if (ready && window != '0) begin
       window_next = window - 1'b1;
     end else begin
       window_next = window;
@@ -237,14 +247,25 @@
     if (!rst_n) begin
       window <= '0;
       stopped <= 1'b0;
-      pix_ready <= 1'b0;
     end else begin
       window <= window_next;
       stopped <= halt_next;
-      pix_ready <= pix_ready_next;
     end
   end
 
+  // The reset clears the ready register at the edge after it takes effect, and the synchronized
+  // reset holds the pin low from the edge itself, within the output budget. A beat that the register
+  // alone accepts in that cycle meets registers that the reset clears.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      ready <= 1'b0;
+    end else begin
+      ready <= pix_ready_next;
+    end
+  end
+
+  assign pix_ready = ready && rst_clocked_n;
+
   // right neighbor of pixel 3, kept with the youngest beat until edge 3
   assign follows = take && beat_group != '0;
   assign attach_first = follows && issue;
--- a/rtl/pxc_lane.sv
+++ b/rtl/pxc_lane.sv
@@ -6,6 +6,7 @@
 ) (
   input  logic                    clk,
   input  logic                    rst_n,
+  input  logic                    rst_clocked_n,
   input  logic                    scan_en,
   input  logic                    pipe_enable,
   input  logic                    mem_enable,
@@ -204,11 +205,13 @@
     assign right_count = stage2_right;
   end
 
-  // bank requests: the beat's read, the write-back and the calibration access
+  // Bank requests: the beat's read, the write-back and the calibration access. A read or calibration
+  // request still held at the edge after the reset takes effect is cancelled by the synchronized reset,
+  // because its registers clear only at that edge.
   always_comb begin
     for (int bank = 0; bank < BANKS; bank++) begin
-      bank_read[bank] = (issue && issue_bank == bank[0]) || (cal_access && cal_bank == bank[0] && !cal_write);
-      bank_write[bank] = write_enable[bank] || (cal_access && cal_bank == bank[0] && cal_write);
+      bank_read[bank] = rst_clocked_n && ((issue && issue_bank == bank[0]) || (cal_access && cal_bank == bank[0] && !cal_write));
+      bank_write[bank] = write_enable[bank] || (rst_clocked_n && cal_access && cal_bank == bank[0] && cal_write);
     end
   end
 
--- a/rtl/pxc_output.sv
+++ b/rtl/pxc_output.sv
@@ -7,6 +7,7 @@
 ) (
   input  logic                                clk,
   input  logic                                rst_n,
+  input  logic                                rst_clocked_n,
   input  logic                                stall,
   output logic [1:0]                          skid_valid,
 
@@ -59,12 +60,25 @@
     end
   end
 
+  // The result register drives the result pins, so the reset clears it at a clock edge, and the
+  // synchronized reset holds the pins low from the edge at which it takes effect, within the output budget.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      entry_valid[0] <= 1'b0;
+      entry_beat[0] <= '0;
+    end else begin
+      entry_valid[0] <= shifted_valid[0] || slot[0];
+      entry_beat[0] <= slot[0] ? incoming : shifted_beat[0];
+    end
+  end
+
+  // skid buffer
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      entry_valid <= '0;
-      entry_beat <= '0;
+      entry_valid[ENTRIES-1:1] <= '0;
+      entry_beat[ENTRIES-1:1] <= '0;
     end else begin
-      for (int index = 0; index < ENTRIES; index++) begin
+      for (int index = 1; index < ENTRIES; index++) begin
         entry_valid[index] <= shifted_valid[index] || slot[index];
         entry_beat[index] <= slot[index] ? incoming : shifted_beat[index];
       end
@@ -72,8 +86,8 @@
   end
 
   assign skid_valid = entry_valid[ENTRIES-1:1];
-  assign res_valid = entry_valid[0];
-  assign res_data = entry_beat[0][LANES*RESULT_BITS-1:0];
-  assign {res_sof, res_sol} = entry_beat[0][LANES*RESULT_BITS +: 2];
+  assign res_valid = entry_valid[0] && rst_clocked_n;
+  assign res_data = entry_beat[0][LANES*RESULT_BITS-1:0] & {LANES*RESULT_BITS{rst_clocked_n}};
+  assign {res_sof, res_sol} = entry_beat[0][LANES*RESULT_BITS +: 2] & {2{rst_clocked_n}};
 
 endmodule
--- a/rtl/pxc_regs.sv
+++ b/rtl/pxc_regs.sv
@@ -94,7 +94,9 @@
   assign pending = request_seen != acknowledge_toggle;
   assign take = serve_state == SERVE_CONFIRM && core_ready && port_ready_seen && pending;
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  // The serve state and the held command decide the loads of CAL_CMD, CAL_ADDR and CAL_DATA, so the reset
+  // clears them at a clock edge too, and no enable of those registers reads an asynchronous clear.
+  always_ff @(posedge clk) begin
     if (!rst_n) begin
       serve_state <= SERVE_IDLE;
       lost <= 1'b0;
@@ -183,15 +185,15 @@
     end
   end
 
-  // configuration
-  always_ff @(posedge clk or negedge rst_n) begin
+  // Configuration. It shares its write decode with CAL_CMD, CAL_ADDR and CAL_DATA, so it clears at a clock edge
+  // as they do, and the enables of its clock gates read no asynchronous clear either.
+  always_ff @(posedge clk) begin
     if (!rst_n) begin
       enable <= 1'b0;
       pedestal_hold <= 1'b0;
       thresh <= '0;
       guard <= '0;
       dark_max <= '0;
-      command <= '0;
     end else if (write_strobe) begin
       case (command_address)
         REG_CONTROL: begin
@@ -201,12 +203,21 @@
         REG_THRESH: thresh <= command_data[RESIDUE_BITS-1:0];
         REG_GUARD: guard <= command_data[RESIDUE_BITS-1:0];
         REG_DARK_MAX: dark_max <= command_data[RESIDUE_BITS-1:0];
-        REG_CAL_CMD: command <= command_data[COMMAND_BITS-1:0];
         default: ;
       endcase
     end
   end
 
+  // CAL_CMD, CAL_ADDR and CAL_DATA reach the bank inputs, so the reset clears them at a clock edge
+  // and never moves those between edges.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      command <= '0;
+    end else if (write_strobe && command_address == REG_CAL_CMD) begin
+      command <= command_data[COMMAND_BITS-1:0];
+    end
+  end
+
   // status, an event in the cycle of a clear stays set
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -235,7 +246,7 @@
   assign cal_whole = command[CAL_CMD_WHOLE_BIT];
   assign cal_clear_prev = command[CAL_CMD_CLEAR_PREV_BIT];
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge clk) begin
     if (!rst_n) begin
       cal_pixel <= '0;
       cal_data <= '0;
--- a/rtl/pxc_reset_sync.sv
+++ b/rtl/pxc_reset_sync.sv
@@ -2,7 +2,8 @@
   input  logic clk,
   input  logic reset_in_n,
   input  logic scan_mode,
-  output logic reset_out_n
+  output logic reset_out_n,
+  output logic clocked_out_n
 );
 
   logic first;
@@ -17,4 +18,7 @@
   // scan shift takes the pin directly
   assign reset_out_n = scan_mode ? reset_in_n : second;
 
+  // the output stage alone, which no pin reaches without a clock edge
+  assign clocked_out_n = second;
+
 endmodule
