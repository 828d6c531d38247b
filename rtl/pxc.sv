module pxc
  import pxc_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_reg,
  input  logic        rst_reg_n,

  // pixel stream
  input  logic        pix_valid,
  output logic        pix_ready,
  input  logic [95:0] pix_data,
  input  logic        pix_sof,
  input  logic        pix_sol,

  // result stream
  output logic        res_valid,
  input  logic        res_ready,
  output logic [95:0] res_data,
  output logic        res_sof,
  output logic        res_sol,

  // register port
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [5:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic        reg_err,
  output logic [31:0] reg_rdata,

  // scan
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int GROUP_BITS = 4;
  localparam int PIXEL_INDEX_BITS = 12;

  // only the four-lane build exists
  if (LANES != 4) begin : g_lanes_unsupported
    $error("pxc is built with four lanes only");
  end

  logic core_reset_n;
  logic reg_reset_n;

  logic stall;
  logic stall_next;
  logic [4:1] early_valid;
  logic [1:0] skid_valid;
  logic port_valid;
  logic stopped;
  logic [LANES-1:0] pipe_enable;
  logic [LANES-1:0] mem_enable;

  logic issue;
  logic issue_bank;
  logic [ADDR_BITS-1:0] issue_addr;
  logic [LANES-1:0][COUNT_BITS-1:0] issue_count;
  logic [LANES-1:0][RESIDUE_BITS-1:0] issue_residue;
  logic [LANES-1:0][COUNT_BITS-1:0] issue_left;
  logic [LANES-1:0][COUNT_BITS-1:0] issue_right;
  logic [GROUP_BITS-1:0] issue_group;
  logic issue_first_row;
  logic issue_sof;
  logic issue_sol;
  logic late_right_valid;
  logic [COUNT_BITS-1:0] late_right_count;

  logic [LANES-1:0] result_valid;
  logic [LANES-1:0][ENERGY_BITS-1:0] result_energy;
  logic [LANES-1:0] result_sat;
  logic [LANES-1:0] result_wrap;
  logic [LANES-1:0] result_sof;
  logic [LANES-1:0] result_sol;

  logic enable;
  logic [RESIDUE_BITS-1:0] thresh;
  logic [RESIDUE_BITS-1:0] guard;
  logic [RESIDUE_BITS-1:0] dark_max;
  logic sof_error;
  logic sol_error;
  logic frame_done;

  logic cal_start;
  logic cal_abandon;
  logic [1:0] cal_op;
  logic cal_whole;
  logic cal_clear_prev;
  logic [PIXEL_INDEX_BITS-1:0] cal_pixel;
  logic [WORD_BITS-1:0] cal_data;
  logic cal_stop;
  logic cal_done;
  logic cal_cancelled;
  logic [WORD_BITS-1:0] cal_read_data;
  logic [LANES-1:0] cal_access;
  logic cal_bank;
  logic [ADDR_BITS-1:0] cal_addr;
  logic cal_write;
  logic [WORD_BITS-1:0] cal_wdata;
  logic [WORD_BITS-1:0] cal_mask;
  logic [LANES-1:0][WORD_BITS-1:0] cal_rdata;

  logic request_toggle;
  logic port_ready;
  logic request_write;
  logic [5:0] request_address;
  logic [31:0] request_data;
  logic acknowledge_toggle;
  logic core_ready;
  logic [31:0] response_data;
  logic response_error;

  // chains are stitched after placement
  assign scan_out = '0;

  // resets
  pxc_reset_sync u_core_reset_sync (
    .clk(clk_core),
    .reset_in_n(rst_core_n),
    .scan_mode(scan_mode),
    .reset_out_n(core_reset_n)
  );

  pxc_reset_sync u_reg_reset_sync (
    .clk(clk_reg),
    .reset_in_n(rst_reg_n),
    .scan_mode(scan_mode),
    .reset_out_n(reg_reset_n)
  );

  // pixel input
  pxc_input u_input (
    .clk(clk_core),
    .rst_n(core_reset_n),
    .pix_valid(pix_valid),
    .pix_ready(pix_ready),
    .pix_data(pix_data),
    .pix_sof(pix_sof),
    .pix_sol(pix_sol),
    .stall(stall),
    .stall_next(stall_next),
    .stage_valid(early_valid),
    .enable(enable),
    .cal_stop(cal_stop),
    .port_valid(port_valid),
    .stopped(stopped),
    .issue(issue),
    .issue_bank(issue_bank),
    .issue_addr(issue_addr),
    .issue_count(issue_count),
    .issue_residue(issue_residue),
    .issue_left(issue_left),
    .issue_right(issue_right),
    .issue_group(issue_group),
    .issue_first_row(issue_first_row),
    .issue_sof(issue_sof),
    .issue_sol(issue_sol),
    .late_right_valid(late_right_valid),
    .late_right_count(late_right_count),
    .sof_error(sof_error),
    .sol_error(sol_error),
    .frame_done(frame_done)
  );

  // lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    pxc_lane #(
      .LANE(lane)
    ) u_lane (
      .clk(clk_core),
      .rst_n(core_reset_n),
      .scan_en(scan_en),
      .pipe_enable(pipe_enable[lane]),
      .mem_enable(mem_enable[lane]),
      .issue(issue),
      .issue_bank(issue_bank),
      .issue_addr(issue_addr),
      .issue_count(issue_count[lane]),
      .issue_residue(issue_residue[lane]),
      .issue_left(issue_left[lane]),
      .issue_right(issue_right[lane]),
      .issue_group(issue_group),
      .issue_first_row(issue_first_row),
      .issue_sof(issue_sof),
      .issue_sol(issue_sol),
      .late_right_valid(late_right_valid),
      .late_right_count(late_right_count),
      .thresh(thresh),
      .guard(guard),
      .dark_max(dark_max),
      .cal_access(cal_access[lane]),
      .cal_bank(cal_bank),
      .cal_addr(cal_addr),
      .cal_write(cal_write),
      .cal_wdata(cal_wdata),
      .cal_mask(cal_mask),
      .cal_rdata(cal_rdata[lane]),
      .result_valid(result_valid[lane]),
      .result_energy(result_energy[lane]),
      .result_sat(result_sat[lane]),
      .result_wrap(result_wrap[lane]),
      .result_sof(result_sof[lane]),
      .result_sol(result_sol[lane])
    );
  end

  // stall, gates and calibration
  pxc_control u_control (
    .clk(clk_core),
    .rst_n(core_reset_n),
    .issue(issue),
    .port_valid(port_valid),
    .stopped(stopped),
    .skid_valid(skid_valid),
    .stall(stall),
    .stall_next(stall_next),
    .early_valid(early_valid),
    .pipe_enable(pipe_enable),
    .mem_enable(mem_enable),
    .cal_start(cal_start),
    .cal_abandon(cal_abandon),
    .cal_op(cal_op),
    .cal_whole(cal_whole),
    .cal_clear_prev(cal_clear_prev),
    .cal_pixel(cal_pixel),
    .cal_data(cal_data),
    .cal_stop(cal_stop),
    .cal_done(cal_done),
    .cal_cancelled(cal_cancelled),
    .cal_read_data(cal_read_data),
    .cal_access(cal_access),
    .cal_bank(cal_bank),
    .cal_addr(cal_addr),
    .cal_write(cal_write),
    .cal_wdata(cal_wdata),
    .cal_mask(cal_mask),
    .lane_cal_rdata(cal_rdata)
  );

  // results, every lane carries the same valid bit and markers
  pxc_output u_output (
    .clk(clk_core),
    .rst_n(core_reset_n),
    .stall(stall),
    .skid_valid(skid_valid),
    .result_valid(result_valid[0]),
    .result_energy(result_energy),
    .result_sat(result_sat),
    .result_wrap(result_wrap),
    .result_sof(result_sof[0]),
    .result_sol(result_sol[0]),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .res_sof(res_sof),
    .res_sol(res_sol)
  );

  // register file and port
  pxc_regs u_regs (
    .clk(clk_core),
    .rst_n(core_reset_n),
    .request_toggle(request_toggle),
    .port_ready(port_ready),
    .request_write(request_write),
    .request_address(request_address),
    .request_data(request_data),
    .acknowledge_toggle(acknowledge_toggle),
    .core_ready(core_ready),
    .response_data(response_data),
    .response_error(response_error),
    .enable(enable),
    .thresh(thresh),
    .guard(guard),
    .dark_max(dark_max),
    .sof_error(sof_error),
    .sol_error(sol_error),
    .frame_done(frame_done),
    .cal_start(cal_start),
    .cal_abandon(cal_abandon),
    .cal_op(cal_op),
    .cal_whole(cal_whole),
    .cal_clear_prev(cal_clear_prev),
    .cal_pixel(cal_pixel),
    .cal_data(cal_data),
    .cal_done(cal_done),
    .cal_cancelled(cal_cancelled),
    .cal_read_data(cal_read_data)
  );

  pxc_reg_port u_reg_port (
    .clk(clk_reg),
    .rst_n(reg_reset_n),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_err(reg_err),
    .reg_rdata(reg_rdata),
    .request_toggle(request_toggle),
    .port_ready(port_ready),
    .request_write(request_write),
    .request_address(request_address),
    .request_data(request_data),
    .acknowledge_toggle(acknowledge_toggle),
    .core_ready(core_ready),
    .response_data(response_data),
    .response_error(response_error)
  );

endmodule
