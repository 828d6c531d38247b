module pxc_sync (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  logic first;
  logic second;

  // no reset, so the output follows the far side through a reset of this side
  always_ff @(posedge clk) begin
    first <= data_in;
    second <= first;
  end

  assign data_out = second;

endmodule
