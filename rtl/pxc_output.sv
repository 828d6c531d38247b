module pxc_output
  import pxc_pkg::*;
#(
  localparam int RESULT_BITS = ENERGY_BITS + 2,
  localparam int BEAT_BITS = LANES * RESULT_BITS + 2,
  localparam int ENTRIES = 3
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                stall,
  output logic [1:0]                          skid_valid,

  // edge-10 registers of the lanes
  input  logic                                result_valid,
  input  logic [LANES-1:0][ENERGY_BITS-1:0]   result_energy,
  input  logic [LANES-1:0]                    result_sat,
  input  logic [LANES-1:0]                    result_wrap,
  input  logic                                result_sof,
  input  logic                                result_sol,

  // result stream
  output logic                                res_valid,
  input  logic                                res_ready,
  output logic [LANES*RESULT_BITS-1:0]        res_data,
  output logic                                res_sof,
  output logic                                res_sol
);

  logic push;
  logic pop;
  logic [BEAT_BITS-1:0] incoming;
  logic [ENTRIES-1:0] shifted_valid;
  logic [ENTRIES-1:0][BEAT_BITS-1:0] shifted_beat;
  logic [ENTRIES-1:0] slot;

  // entry 0 is the result register, entries 1 and 2 the skid buffer
  logic [ENTRIES-1:0] entry_valid;
  logic [ENTRIES-1:0][BEAT_BITS-1:0] entry_beat;

  assign push = !stall && result_valid;
  assign pop = entry_valid[0] && res_ready;

  // result formatting
  for (genvar lane = 0; lane < LANES; lane++) begin : g_format
    assign incoming[RESULT_BITS*lane +: RESULT_BITS] = {result_wrap[lane], result_sat[lane], result_energy[lane]};
  end

  assign incoming[LANES*RESULT_BITS +: 2] = {result_sof, result_sol};

  // queue in order, empty entries hold zero so the outputs are zero while res_valid is low
  assign shifted_valid = pop ? {1'b0, entry_valid[ENTRIES-1:1]} : entry_valid;
  assign shifted_beat = pop ? {BEAT_BITS'(0), entry_beat[ENTRIES-1:1]} : entry_beat;

  for (genvar index = 0; index < ENTRIES; index++) begin : g_slot
    if (index == 0) begin : g_head
      assign slot[index] = push && !shifted_valid[index];
    end else begin : g_tail
      assign slot[index] = push && shifted_valid[index-1] && !shifted_valid[index];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_beat <= '0;
    end else begin
      for (int index = 0; index < ENTRIES; index++) begin
        entry_valid[index] <= shifted_valid[index] || slot[index];
        entry_beat[index] <= slot[index] ? incoming : shifted_beat[index];
      end
    end
  end

  assign skid_valid = entry_valid[ENTRIES-1:1];
  assign res_valid = entry_valid[0];
  assign res_data = entry_beat[0][LANES*RESULT_BITS-1:0];
  assign {res_sof, res_sol} = entry_beat[0][LANES*RESULT_BITS +: 2];

endmodule
