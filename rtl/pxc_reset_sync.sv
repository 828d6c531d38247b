module pxc_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic scan_mode,
  output logic reset_out_n
);

  logic first;
  logic second;

  // both edges of the reset leave at a clock edge
  always_ff @(posedge clk) begin
    first <= reset_in_n;
    second <= first;
  end

  // scan shift takes the pin directly
  assign reset_out_n = scan_mode ? reset_in_n : second;

endmodule
