// 128x64 SRAM wrapper with the memory BIST multiplexers
module spf_sram_128x64
  import spf_pkg::*;
(
  input  logic        clk,
  input  logic        read_enable,
  input  logic [6:0]  read_addr,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_addr,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,
  input  spf_bist_t   bist
);

  logic        macro_read;
  logic [6:0]  macro_read_addr;
  logic        macro_write;
  logic [6:0]  macro_write_addr;
  logic [63:0] macro_write_data;
  logic [63:0] macro_write_mask;

  // BIST or functional access
  assign macro_read = bist.active ? bist.read : read_enable;
  assign macro_read_addr = bist.active ? bist.read_addr : read_addr;
  assign macro_write = bist.active ? bist.write : write_enable;
  assign macro_write_addr = bist.active ? bist.write_addr : write_addr;
  assign macro_write_data = bist.active ? {64{bist.write_bit}} : write_data;
  assign macro_write_mask = bist.active ? {64{1'b1}} : write_mask;

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .ren_in    (macro_read),
    .raddr_in  (macro_read_addr),
    .rdata_out (read_data),
    .wclk      (clk),
    .wen_in    (macro_write),
    .waddr_in  (macro_write_addr),
    .wdata_in  (macro_write_data),
    .wmask_in  (macro_write_mask)
  );

endmodule
