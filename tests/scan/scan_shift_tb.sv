`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real PERIOD = 50.0;
  localparam int MAX_LENGTH = 4096;

  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  wire pix_ready;
  wire res_valid;
  wire [95:0] res_data;
  wire res_sof;
  wire res_sol;
  wire reg_ack;
  wire reg_err;
  wire [31:0] reg_rdata;

  // both clocks at the shift period, in phase, as the tester drives them
  always #(PERIOD / 2) clk_core = ~clk_core;
  always #(PERIOD / 2) clk_reg = ~clk_reg;

  // Resets stay released, since in scan mode the pins reach the flops directly.
  pxc dut (
    .clk_core(clk_core),
    .rst_core_n(1'b1),
    .clk_reg(clk_reg),
    .rst_reg_n(1'b1),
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
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int length [CHAINS];
  bit pattern [CHAINS][2 * MAX_LENGTH];
  int cycles;
  int checked [CHAINS];
  int wrong [CHAINS];
  int early [CHAINS];
  int failed;

  initial begin
    // chain lengths, in flops
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      string name;
      name = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(name, length[chain]) || length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $fatal(1, "scan shift: no usable +length%0d", chain);
      end
      cycles = (2 * length[chain] + 16 > cycles) ? 2 * length[chain] + 16 : cycles;
      for (int bit_index = 0; bit_index < 2 * MAX_LENGTH; bit_index++) begin
        pattern[chain][bit_index] = $urandom_range(1);
      end
    end

    // Each bit is driven at a falling edge, taken in at the next rising edge and must reach
    // scan_out after exactly its chain's length of rising edges. Before a chain has filled, its
    // output must still be unknown, which shows that no shorter path runs through it.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][cycle];
      end
      @(posedge clk_core);
      @(negedge clk_core);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int source;
        source = cycle - length[chain] + 1;
        if (source < 0) begin
          if (!$isunknown(scan_out[chain])) begin
            early[chain]++;
          end
        end else begin
          checked[chain]++;
          if (scan_out[chain] !== pattern[chain][source]) begin
            if (wrong[chain] < 3) begin
              $display("scan shift: chain %0d cycle %0d out %b, expected %b", chain, cycle, scan_out[chain],
                       pattern[chain][source]);
            end
            wrong[chain]++;
          end
        end
      end
    end

    // results
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan shift: chain %0d length %0d, %0d bits checked, %0d wrong, %0d known before filling",
               chain, length[chain], checked[chain], wrong[chain], early[chain]);
      if (wrong[chain] != 0 || early[chain] != 0 || checked[chain] < length[chain]) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $error("scan shift: FAIL %0d of %0d chains", failed, CHAINS);
    end else begin
      $display("scan shift: pass, %0d chains over %0d cycles of %0.1f ns", CHAINS, cycles, PERIOD);
    end
    $finish;
  end

endmodule
