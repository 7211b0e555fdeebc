// Reads and writes of each register file at its own enables, for the workload's macro rates
module spf_macro_monitor (
  input logic pending,
  input logic read_clock,
  input logic read_enable,
  input logic write_clock,
  input logic write_enable
);
  import spf_tb_pkg::*;

  initial
    macro_monitors++;

  always @(posedge read_clock)
    if (macro_window && read_enable === 1'b1) begin
      if (pending)
        pending_macro_reads++;
      else
        stream_macro_reads++;
    end

  always @(posedge write_clock)
    if (macro_window && write_enable === 1'b1) begin
      if (pending)
        pending_macro_writes++;
      else
        stream_macro_writes++;
    end

endmodule

bind fakeregfile_64x64 spf_macro_monitor u_monitor (
  .pending      (1'b0),
  .read_clock   (rclk),
  .read_enable  (ren_in),
  .write_clock  (wclk),
  .write_enable (wen_in)
);

bind fakeregfile_128x64 spf_macro_monitor u_monitor (
  .pending      (1'b1),
  .read_clock   (rclk),
  .read_enable  (ren_in),
  .write_clock  (wclk),
  .write_enable (wen_in)
);
