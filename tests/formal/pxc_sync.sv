module pxc_sync (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  // a changed input may be missed by one edge, as a metastable first flop settling back,
  // but never by two, so the output follows 2 or 3 edges after the change
  logic settle_late;
  logic first;
  logic second;
  logic missed;

  free_bit u_settle_late (.value(settle_late));

  always_ff @(posedge clk) begin
    if (settle_late && !missed && data_in != first) begin
      missed <= 1'b1;
    end else begin
      first <= data_in;
      missed <= 1'b0;
    end
    second <= first;
  end

  assign data_out = second;

endmodule
