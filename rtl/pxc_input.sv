module pxc_input
  import pxc_pkg::*;
#(
  localparam int ROW_BITS = 6,
  localparam int GROUP_BITS = 4,
  localparam int PIXEL_BITS = COUNT_BITS + RESIDUE_BITS
) (
  input  logic                                clk,
  input  logic                                rst_n,

  // pixel stream
  input  logic                                pix_valid,
  output logic                                pix_ready,
  input  logic [LANES*PIXEL_BITS-1:0]         pix_data,
  input  logic                                pix_sof,
  input  logic                                pix_sol,

  // pipeline and stops
  input  logic                                stall,
  input  logic                                stall_next,
  input  logic [4:1]                          stage_valid,
  input  logic                                enable,
  input  logic                                cal_stop,
  output logic                                port_valid,
  output logic                                stopped,

  // issue to the lanes
  output logic                                issue,
  output logic                                issue_bank,
  output logic [ADDR_BITS-1:0]                issue_addr,
  output logic [LANES-1:0][COUNT_BITS-1:0]    issue_count,
  output logic [LANES-1:0][RESIDUE_BITS-1:0]  issue_residue,
  output logic [LANES-1:0][COUNT_BITS-1:0]    issue_left,
  output logic [LANES-1:0][COUNT_BITS-1:0]    issue_right,
  output logic [GROUP_BITS-1:0]               issue_group,
  output logic                                issue_first_row,
  output logic                                issue_sof,
  output logic                                issue_sol,
  output logic                                late_right_valid,
  output logic [COUNT_BITS-1:0]               late_right_count,

  // status events
  output logic                                sof_error,
  output logic                                sol_error,
  output logic                                frame_done
);

  localparam int LAST = LANES - 1;

  logic [LANES-1:0][COUNT_BITS-1:0] beat_count;
  logic [LANES-1:0][RESIDUE_BITS-1:0] beat_residue;
  logic accept;
  logic advance;
  logic at_start;
  logic processed;
  logic lose_alignment;
  logic sof_mismatch;
  logic sol_mismatch;
  logic take;
  logic [ROW_BITS-1:0] beat_row;
  logic [GROUP_BITS-1:0] beat_group;
  logic row_end;

  logic aligned;
  logic [ROW_BITS-1:0] expected_row;
  logic [GROUP_BITS-1:0] expected_group;
  logic [COUNT_BITS-1:0] last_count;

  logic [LANES-1:0][COUNT_BITS-1:0] port_count;
  logic [LANES-1:0][RESIDUE_BITS-1:0] port_residue;
  logic [COUNT_BITS-1:0] port_left;
  logic [ROW_BITS-1:0] port_row;
  logic [GROUP_BITS-1:0] port_group;
  logic port_sof;
  logic port_sol;

  logic phase;
  logic outstanding;
  logic phase_next;
  logic port_valid_next;
  logic port_bank_next;
  logic holding_next;
  logic [1:0] window;
  logic [1:0] window_next;
  logic halt_next;
  logic pix_ready_next;

  logic follows;
  logic attach_first;
  logic attach_second;
  logic attach_third;
  logic [3:1] right_valid;
  logic [3:1][COUNT_BITS-1:0] right_count;

  // beat fields
  for (genvar pixel = 0; pixel < LANES; pixel++) begin : g_pixel
    assign beat_residue[pixel] = pix_data[PIXEL_BITS*pixel +: RESIDUE_BITS];
    assign beat_count[pixel] = pix_data[PIXEL_BITS*pixel + RESIDUE_BITS +: COUNT_BITS];
  end

  assign accept = pix_valid && pix_ready;
  assign advance = !stall;

  // marker check
  assign at_start = expected_row == '0 && expected_group == '0;

  always_comb begin
    processed = 1'b0;
    lose_alignment = 1'b0;
    sof_mismatch = 1'b0;
    sol_mismatch = 1'b0;
    if (pix_sof) begin
      processed = 1'b1;
      sof_mismatch = aligned && !at_start;
      sol_mismatch = !pix_sol;
    end else if (aligned) begin
      if (at_start) begin
        sof_mismatch = 1'b1;
        lose_alignment = 1'b1;
      end else if (pix_sol != (expected_group == '0)) begin
        sol_mismatch = 1'b1;
        lose_alignment = 1'b1;
      end else begin
        processed = 1'b1;
      end
    end
  end

  assign take = accept && processed;
  assign beat_row = pix_sof ? '0 : expected_row;
  assign beat_group = pix_sof ? '0 : expected_group;
  assign row_end = beat_group == GROUP_BITS'(GROUPS - 1);

  assign sof_error = accept && sof_mismatch;
  assign sol_error = accept && sol_mismatch;
  assign frame_done = take && row_end && beat_row == ROW_BITS'(ROWS - 1);

  // position counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aligned <= 1'b0;
      expected_row <= '0;
      expected_group <= '0;
      last_count <= '0;
    end else if (take) begin
      aligned <= 1'b1;
      expected_row <= beat_row + ROW_BITS'(row_end);
      expected_group <= beat_group + 1'b1;
      last_count <= beat_count[LAST];
    end else if (accept && lose_alignment) begin
      aligned <= 1'b0;
    end
  end

  // port register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_count <= '0;
      port_residue <= '0;
      port_left <= '0;
      port_row <= '0;
      port_group <= '0;
      port_sof <= 1'b0;
      port_sol <= 1'b0;
    end else begin
      port_valid <= port_valid_next;
      if (accept) begin
        port_count <= beat_count;
        port_residue <= beat_residue;
        port_left <= beat_group == '0 ? beat_count[0] : last_count;
        port_row <= beat_row;
        port_group <= beat_group;
        port_sof <= pix_sof;
        port_sol <= pix_sol;
      end
    end
  end

  // issue to the lanes
  assign issue = port_valid && port_group[0] == phase;
  assign issue_bank = port_group[0];
  assign issue_addr = {port_row, port_group[GROUP_BITS-1:1]};
  assign issue_group = port_group;
  assign issue_first_row = port_row == '0;
  assign issue_sof = port_sof;
  assign issue_sol = port_sol;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign issue_count[lane] = port_count[lane];
    assign issue_residue[lane] = port_residue[lane];
    if (lane == 0) begin : g_first
      assign issue_left[lane] = port_left;
    end else begin : g_inner_left
      assign issue_left[lane] = port_count[lane-1];
    end
    if (lane == LAST) begin : g_last
      assign issue_right[lane] = port_count[lane];
    end else begin : g_inner_right
      assign issue_right[lane] = port_count[lane+1];
    end
  end

  // bank phase, set to the next beat while no write-back is outstanding
  assign outstanding = issue || stage_valid != '0;
  assign phase_next = !advance ? phase : (take && !outstanding) ? beat_group[0] : !phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 1'b0;
    end else begin
      phase <= phase_next;
    end
  end

  // a stop waits three ready cycles after a beat that may still get its right neighbor,
  // so that no stop changes a result
  always_comb begin
    if (accept) begin
      window_next = (processed && !row_end) ? 2'd3 : 2'd0;
    end else if (pix_ready && window != '0) begin
      window_next = window - 1'b1;
    end else begin
      window_next = window;
    end
  end

  assign halt_next = (!enable || cal_stop) && window_next == '0;

  // ready for the next cycle
  assign port_valid_next = accept ? processed : port_valid && !(advance && issue);
  assign port_bank_next = accept ? beat_group[0] : port_group[0];
  assign holding_next = port_valid_next && port_bank_next != phase_next;
  assign pix_ready_next = !stall_next && !holding_next && !halt_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window <= '0;
      stopped <= 1'b0;
      pix_ready <= 1'b0;
    end else begin
      window <= window_next;
      stopped <= halt_next;
      pix_ready <= pix_ready_next;
    end
  end

  // right neighbor of pixel 3, kept with the youngest beat until edge 3
  assign follows = take && beat_group != '0;
  assign attach_first = follows && issue;
  assign attach_second = follows && !issue && stage_valid[1];
  assign attach_third = follows && !issue && !stage_valid[1] && stage_valid[2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      right_valid <= '0;
      right_count <= '0;
    end else if (advance) begin
      right_valid[1] <= attach_first;
      right_valid[2] <= right_valid[1] || attach_second;
      right_valid[3] <= right_valid[2] || attach_third;
      right_count[1] <= beat_count[0];
      right_count[2] <= attach_second ? beat_count[0] : right_count[1];
      right_count[3] <= attach_third ? beat_count[0] : right_count[2];
    end
  end

  assign late_right_valid = right_valid[3];
  assign late_right_count = right_count[3];

endmodule
