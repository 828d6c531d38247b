`timescale 1ns / 1ps

module reset_x_tb;

  localparam real CORE_PERIOD = 8.333;
  localparam real REG_PERIOD = 33.333;
  localparam int RESET_CYCLES = 8;
  localparam int WATCH_CYCLES = 400;

  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_reg_n = 1'b0;

  wire pix_ready;
  wire res_valid;
  wire [95:0] res_data;
  wire res_sof;
  wire res_sol;
  wire reg_ack;
  wire reg_err;
  wire [31:0] reg_rdata;
  wire [7:0] scan_out;

  // The register clock starts a quarter of its period late, since the two clocks are unrelated.
  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  initial begin
    #(REG_PERIOD / 4);
    forever #(REG_PERIOD / 2) clk_reg = ~clk_reg;
  end

  // every input idle and known from the start
  pxc dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .clk_reg(clk_reg),
    .rst_reg_n(rst_reg_n),
    .pix_valid(1'b0),
    .pix_ready(pix_ready),
    .pix_data(96'd0),
    .pix_sof(1'b0),
    .pix_sol(1'b0),
    .res_valid(res_valid),
    .res_ready(1'b0),
    .res_data(res_data),
    .res_sof(res_sof),
    .res_sol(res_sol),
    .reg_req(1'b0),
    .reg_we(1'b0),
    .reg_addr(6'd0),
    .reg_wdata(32'd0),
    .reg_ack(reg_ack),
    .reg_err(reg_err),
    .reg_rdata(reg_rdata),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  int samples;
  int unknown;
  int not_zero;

  task automatic note(input string what);
    if (unknown + not_zero <= 5) begin
      $display("reset x: %s at %0.3f ns", what, $realtime);
    end
  endtask

  initial begin
    // both resets together for the shortest length allowed
    #(RESET_CYCLES * REG_PERIOD);
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    $display("reset x: resets released at %0.3f ns", $realtime);

    // every nanosecond from the release on
    repeat (int'(WATCH_CYCLES * CORE_PERIOD)) begin
      samples++;
      if ($isunknown({pix_ready, res_valid, res_sof, res_sol, reg_ack, reg_err, scan_out})) begin
        unknown++;
        note($sformatf("control output unknown: pix_ready %b res_valid %b res_sof %b res_sol %b reg_ack %b reg_err %b scan_out %b",
                       pix_ready, res_valid, res_sof, res_sol, reg_ack, reg_err, scan_out));
      end
      if (res_valid !== 1'b1 && {res_data, res_sof, res_sol} !== '0) begin
        not_zero++;
        note($sformatf("res_data %h while res_valid is %b", res_data, res_valid));
      end
      if (reg_ack !== 1'b1 && {reg_rdata, reg_err} !== '0) begin
        not_zero++;
        note($sformatf("reg_rdata %h reg_err %b while reg_ack is %b", reg_rdata, reg_err, reg_ack));
      end
      #1;
    end

    $display("reset x: %0d samples over %0d core cycles, %0d unknown, %0d not zero while idle", samples, WATCH_CYCLES,
             unknown, not_zero);
    if (unknown != 0 || not_zero != 0) begin
      $error("reset x: FAIL");
    end else begin
      $display("reset x: pass");
    end
    $finish;
  end

endmodule
