module pxc_lane
  import pxc_pkg::*;
#(
  parameter int LANE = 0,
  localparam int GROUP_BITS = 4
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    pipe_enable,
  input  logic                    mem_enable,
  input  logic                    issue,
  input  logic                    issue_bank,
  input  logic [ADDR_BITS-1:0]    issue_addr,
  input  logic [COUNT_BITS-1:0]   issue_count,
  input  logic [RESIDUE_BITS-1:0] issue_residue,
  input  logic [COUNT_BITS-1:0]   issue_left,
  input  logic [COUNT_BITS-1:0]   issue_right,
  input  logic [GROUP_BITS-1:0]   issue_group,
  input  logic                    issue_first_row,
  input  logic                    issue_sof,
  input  logic                    issue_sol,
  input  logic                    late_right_valid,
  input  logic [COUNT_BITS-1:0]   late_right_count,
  input  logic [RESIDUE_BITS-1:0] thresh,
  input  logic [RESIDUE_BITS-1:0] guard,
  input  logic [RESIDUE_BITS-1:0] dark_max,
  input  logic                    cal_access,
  input  logic                    cal_bank,
  input  logic [ADDR_BITS-1:0]    cal_addr,
  input  logic                    cal_write,
  input  logic [WORD_BITS-1:0]    cal_wdata,
  input  logic [WORD_BITS-1:0]    cal_mask,
  output logic [WORD_BITS-1:0]    cal_rdata,
  output logic                    result_valid,
  output logic [ENERGY_BITS-1:0]  result_energy,
  output logic                    result_sat,
  output logic                    result_wrap,
  output logic                    result_sof,
  output logic                    result_sol
);

  localparam bit LAST_LANE = LANE == LANES - 1;

  // a write-back on the read phase would meet the reads of later beats
  initial write_distance_odd: assert (WRITE_DISTANCE % 2 == 1);

  logic memory_clock;
  logic pipeline_clock;

  logic stage1_valid;
  logic stage1_bank;
  logic [ADDR_BITS-1:0] stage1_address;
  logic [COUNT_BITS-1:0] stage1_count;
  logic [RESIDUE_BITS-1:0] stage1_residue;
  logic [COUNT_BITS-1:0] stage1_left;
  logic [GROUP_BITS-1:0] stage1_group;
  logic stage1_first_row;
  logic stage1_sof;
  logic stage1_sol;

  logic stage2_valid;
  logic stage2_bank;
  logic [ADDR_BITS-1:0] stage2_address;
  logic [COUNT_BITS-1:0] stage2_count;
  logic [RESIDUE_BITS-1:0] stage2_residue;
  logic [COUNT_BITS-1:0] stage2_left;
  logic [COUNT_BITS-1:0] right_count;
  logic [GROUP_BITS-1:0] stage2_group;
  logic stage2_first_row;
  logic stage2_sof;
  logic stage2_sol;

  logic [WORD_BITS-1:0] bank0_data;
  logic [WORD_BITS-1:0] bank1_data;
  logic [WORD_BITS-1:0] capture_bank0;
  logic [WORD_BITS-1:0] capture_bank1;
  logic [WORD_BITS-1:0] read_word;
  logic [COUNT_BITS-1:0] upper_count;

  logic stage3_valid;
  logic stage3_bank;
  logic [ADDR_BITS-1:0] stage3_address;
  logic [RESIDUE_BITS-1:0] stage3_residue;
  logic [GROUP_BITS-1:0] stage3_group;
  logic stage3_sof;
  logic stage3_sol;
  logic [Q_BITS-1:0] stage3_charge;
  logic [P_BITS-1:0] stage3_pedestal;
  logic [G_BITS-1:0] stage3_gain;
  logic stage3_track;

  logic stage4_valid;
  logic stage4_bank;
  logic [ADDR_BITS-1:0] stage4_address;
  logic [RESIDUE_BITS-1:0] stage4_residue;
  logic [GROUP_BITS-1:0] stage4_group;
  logic stage4_sof;
  logic stage4_sol;
  logic [Q_BITS-1:0] stage4_charge;
  logic [P_BITS-1:0] stage4_pedestal;
  logic [G_BITS-1:0] stage4_gain;
  logic stage4_track;
  logic [COUNT_BITS-1:0] resolved_count;
  logic wrap;
  logic dark;
  logic [P_BITS-1:0] new_pedestal;

  logic [BANKS-1:0] write_enable;
  logic [ADDR_BITS-1:0] write_address;
  logic [COUNT_BITS-1:0] write_count;
  logic [RESIDUE_BITS-1:0] write_residue;
  logic [P_BITS-1:0] write_pedestal;
  logic write_mask_pedestal;

  logic write_pending;
  logic [BANKS-1:0] bank_read;
  logic [BANKS-1:0] bank_write;
  logic [ADDR_BITS-1:0] bank_read_address;
  logic [ADDR_BITS-1:0] bank_write_address;
  logic [WORD_BITS-1:0] bank_write_data;
  logic [WORD_BITS-1:0] bank_write_mask;

  // clock gates
  pxc_clock_gate u_memory_gate (
    .clk(clk),
    .enable(mem_enable),
    .test_enable(scan_en),
    .gated_clock(memory_clock)
  );

  pxc_clock_gate u_pipeline_gate (
    .clk(clk),
    .enable(pipe_enable),
    .test_enable(scan_en),
    .gated_clock(pipeline_clock)
  );

  // pixel fields, edges 1 and 2
  always_ff @(posedge pipeline_clock or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage1_bank <= 1'b0;
      stage1_address <= '0;
      stage1_count <= '0;
      stage1_residue <= '0;
      stage1_left <= '0;
      stage1_group <= '0;
      stage1_first_row <= 1'b0;
      stage1_sof <= 1'b0;
      stage1_sol <= 1'b0;
      stage2_valid <= 1'b0;
      stage2_bank <= 1'b0;
      stage2_address <= '0;
      stage2_count <= '0;
      stage2_residue <= '0;
      stage2_left <= '0;
      stage2_group <= '0;
      stage2_first_row <= 1'b0;
      stage2_sof <= 1'b0;
      stage2_sol <= 1'b0;
    end else begin
      stage1_valid <= issue;
      stage1_bank <= issue_bank;
      stage1_address <= issue_addr;
      stage1_count <= issue_count;
      stage1_residue <= issue_residue;
      stage1_left <= issue_left;
      stage1_group <= issue_group;
      stage1_first_row <= issue_first_row;
      stage1_sof <= issue_sof;
      stage1_sol <= issue_sol;
      stage2_valid <= stage1_valid;
      stage2_bank <= stage1_bank;
      stage2_address <= stage1_address;
      stage2_count <= stage1_count;
      stage2_residue <= stage1_residue;
      stage2_left <= stage1_left;
      stage2_group <= stage1_group;
      stage2_first_row <= stage1_first_row;
      stage2_sof <= stage1_sof;
      stage2_sol <= stage1_sol;
    end
  end

  // right neighbor in the beat; the last lane takes it from the next beat at edge 4
  if (LAST_LANE) begin : g_late_right
    assign right_count = stage2_count;
  end else begin : g_beat_right
    logic [COUNT_BITS-1:0] stage1_right;
    logic [COUNT_BITS-1:0] stage2_right;

    always_ff @(posedge pipeline_clock or negedge rst_n) begin
      if (!rst_n) begin
        stage1_right <= '0;
        stage2_right <= '0;
      end else begin
        stage1_right <= issue_right;
        stage2_right <= stage1_right;
      end
    end

    assign right_count = stage2_right;
  end

  // bank requests: the beat's read, the write-back and the calibration access
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_read[bank] = (issue && issue_bank == bank[0]) || (cal_access && cal_bank == bank[0] && !cal_write);
      bank_write[bank] = write_enable[bank] || (cal_access && cal_bank == bank[0] && cal_write);
    end
  end

  // A write-back never meets a calibration access, so the local write enables select the word and
  // the calibration inputs, which arrive from the far end, reach only the data side of the muxes.
  assign write_pending = |write_enable;
  assign bank_read_address = cal_access ? cal_addr : issue_addr;
  assign bank_write_address = write_pending ? write_address : cal_addr;

  // write-back word; Q, G and TRACK are left to calibration
  always_comb begin
    bank_write_data = cal_wdata;
    bank_write_mask = cal_mask;
    if (write_pending) begin
      bank_write_data[P_LSB +: P_BITS] = write_pedestal;
      bank_write_data[PREV_COUNT_LSB +: COUNT_BITS] = write_count;
      bank_write_data[PREV_RESIDUE_LSB +: RESIDUE_BITS] = write_residue;
      bank_write_data[PREV_VALID_BIT] = 1'b1;
      bank_write_mask = '0;
      bank_write_mask[P_LSB +: P_BITS] = {P_BITS{write_mask_pedestal}};
      bank_write_mask[PREV_COUNT_LSB +: COUNT_BITS] = '1;
      bank_write_mask[PREV_RESIDUE_LSB +: RESIDUE_BITS] = '1;
      bank_write_mask[PREV_VALID_BIT] = 1'b1;
    end
  end

  // state memory
  pxc_sram u_bank0 (
    .clk(memory_clock),
    .read(bank_read[0]),
    .write(bank_write[0]),
    .read_address(bank_read_address),
    .write_address(bank_write_address),
    .write_data(bank_write_data),
    .write_mask(bank_write_mask),
    .read_data(bank0_data)
  );

  pxc_sram u_bank1 (
    .clk(memory_clock),
    .read(bank_read[1]),
    .write(bank_write[1]),
    .read_address(bank_read_address),
    .write_address(bank_write_address),
    .write_data(bank_write_data),
    .write_mask(bank_write_mask),
    .read_data(bank1_data)
  );

  // The capture registers take the macro outputs with no logic in between, because the macro's
  // clock-to-output leaves about a nanosecond of the cycle.
  always_ff @(posedge memory_clock) begin
    capture_bank0 <= bank0_data;
    capture_bank1 <= bank1_data;
  end

  assign cal_rdata = cal_bank ? capture_bank1 : capture_bank0;

  // bank select and fields, edge 3
  assign read_word = stage2_bank ? capture_bank1 : capture_bank0;

  always_ff @(posedge pipeline_clock or negedge rst_n) begin
    if (!rst_n) begin
      stage3_valid <= 1'b0;
      stage3_bank <= 1'b0;
      stage3_address <= '0;
      stage3_residue <= '0;
      stage3_group <= '0;
      stage3_sof <= 1'b0;
      stage3_sol <= 1'b0;
      stage3_charge <= '0;
      stage3_pedestal <= '0;
      stage3_gain <= '0;
      stage3_track <= 1'b0;
      stage4_valid <= 1'b0;
      stage4_bank <= 1'b0;
      stage4_address <= '0;
      stage4_residue <= '0;
      stage4_group <= '0;
      stage4_sof <= 1'b0;
      stage4_sol <= 1'b0;
      stage4_charge <= '0;
      stage4_pedestal <= '0;
      stage4_gain <= '0;
      stage4_track <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid;
      stage3_bank <= stage2_bank;
      stage3_address <= stage2_address;
      stage3_residue <= stage2_residue;
      stage3_group <= stage2_group;
      stage3_sof <= stage2_sof;
      stage3_sol <= stage2_sol;
      stage3_charge <= read_word[Q_LSB +: Q_BITS];
      stage3_pedestal <= read_word[P_LSB +: P_BITS];
      stage3_gain <= read_word[G_LSB +: G_BITS];
      stage3_track <= read_word[TRACK_BIT];
      stage4_valid <= stage3_valid;
      stage4_bank <= stage3_bank;
      stage4_address <= stage3_address;
      stage4_residue <= stage3_residue;
      stage4_group <= stage3_group;
      stage4_sof <= stage3_sof;
      stage4_sol <= stage3_sol;
      stage4_charge <= stage3_charge;
      stage4_pedestal <= stage3_pedestal;
      stage4_gain <= stage3_gain;
      stage4_track <= stage3_track;
    end
  end

  // upper neighbor
  pxc_line_buffer #(
    .INDEX_BITS(GROUP_BITS)
  ) u_line_buffer (
    .clk(pipeline_clock),
    .rst_n(rst_n),
    .write(stage4_valid),
    .write_index(stage4_group),
    .write_count(resolved_count),
    .read_index(stage2_group),
    .read_count(upper_count)
  );

  // wrap resolution, edges 3 and 4
  pxc_resolver #(
    .LATE_RIGHT(LAST_LANE)
  ) u_resolver (
    .clk(pipeline_clock),
    .rst_n(rst_n),
    .count(stage2_count),
    .residue(stage2_residue),
    .left(stage2_left),
    .right(right_count),
    .upper(upper_count),
    .first_row(stage2_first_row),
    .previous(read_word[PREV_COUNT_LSB +: COUNT_BITS]),
    .previous_valid(read_word[PREV_VALID_BIT]),
    .thresh(thresh),
    .guard(guard),
    .late_right_valid(late_right_valid),
    .late_right_count(late_right_count),
    .resolved_count(resolved_count),
    .wrap(wrap)
  );

  // pedestal tracking
  pxc_pedestal u_pedestal (
    .track(stage4_track),
    .count(resolved_count),
    .residue(stage4_residue),
    .dark_max(dark_max),
    .pedestal(stage4_pedestal),
    .dark(dark),
    .new_pedestal(new_pedestal)
  );

  // The write registers have no reset, so a reset never moves a macro input inside its hold
  // window. The enables load zero while the reset is held, which completes a write-back already
  // presented at the first edge and leaves none behind.
  always_ff @(posedge memory_clock) begin
    write_enable[0] <= stage4_valid && !stage4_bank && rst_n;
    write_enable[1] <= stage4_valid && stage4_bank && rst_n;
    write_address <= stage4_address;
    write_count <= resolved_count;
    write_residue <= stage4_residue;
    write_pedestal <= new_pedestal;
    write_mask_pedestal <= dark;
  end

  // energy, edges 5 to 10
  pxc_combiner u_combiner (
    .clk(pipeline_clock),
    .rst_n(rst_n),
    .valid(stage4_valid),
    .wrap(wrap),
    .sof(stage4_sof),
    .sol(stage4_sol),
    .count(resolved_count),
    .residue(stage4_residue),
    .charge(stage4_charge),
    .pedestal(stage4_pedestal),
    .gain(stage4_gain),
    .result_valid(result_valid),
    .result_energy(result_energy),
    .result_sat(result_sat),
    .result_wrap(result_wrap),
    .result_sof(result_sof),
    .result_sol(result_sol)
  );

endmodule
