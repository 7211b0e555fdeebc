// Reset synchronizer: asynchronous assertion, release after two edges
module spf_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // test bypass
  assign reset_n = test_mode ? reset_in_n : stage2;

endmodule
