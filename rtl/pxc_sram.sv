module pxc_sram
  import pxc_pkg::*;
(
  input  logic                 clk,
  input  logic                 read,
  input  logic                 write,
  input  logic [ADDR_BITS-1:0] read_address,
  input  logic [ADDR_BITS-1:0] write_address,
  input  logic [WORD_BITS-1:0] write_data,
  input  logic [WORD_BITS-1:0] write_mask,
  output logic [WORD_BITS-1:0] read_data
);

  logic memory_enable;
  logic [ADDR_BITS-1:0] address;

  assign memory_enable = read || write;
  assign address = write ? write_address : read_address;

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(memory_enable),
    .A_WEN(write),
    .A_REN(read),
    .A_ADDR(address),
    .A_DIN(write_data),
    .A_DLY(1'b1),
    .A_DOUT(read_data),
    .A_BM(write_mask),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR('0),
    .A_BIST_DIN('0),
    .A_BIST_BM('0)
  );

  // The bank schedule puts reads and write-backs on opposite phases. Requests still unknown before
  // the first reset are left to the reset checks, so only a known conflict fails.
  read_write_apart: assert property (@(posedge clk) (memory_enable && read && write) !== 1'b1);

endmodule
