module pxc_line_buffer
  import pxc_pkg::*;
#(
  parameter int INDEX_BITS = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  write,
  input  logic [INDEX_BITS-1:0] write_index,
  input  logic [COUNT_BITS-1:0] write_count,
  input  logic [INDEX_BITS-1:0] read_index,
  output logic [COUNT_BITS-1:0] read_count
);

  localparam int ENTRIES = COLUMNS / LANES;

  logic [ENTRIES-1:0][COUNT_BITS-1:0] entry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry <= '0;
    end else if (write) begin
      entry[write_index] <= write_count;
    end
  end

  assign read_count = entry[read_index];

endmodule
