module pxc_pedestal
  import pxc_pkg::*;
(
  input  logic                    track,
  input  logic [COUNT_BITS-1:0]   count,
  input  logic [RESIDUE_BITS-1:0] residue,
  input  logic [RESIDUE_BITS-1:0] dark_max,
  input  logic [P_BITS-1:0]       pedestal,
  output logic                    dark,
  output logic [P_BITS-1:0]       new_pedestal
);

  logic signed [P_BITS:0] difference;
  logic signed [P_BITS:0] step;

  assign dark = track && count == '0 && residue <= dark_max;

  // step of a sixteenth, rounded half up
  assign difference = signed'({1'b0, residue, 6'b0}) - signed'({1'b0, pedestal}) + 17'sd8;
  assign step = difference >>> 4;
  assign new_pedestal = pedestal + step[P_BITS-1:0];

endmodule
