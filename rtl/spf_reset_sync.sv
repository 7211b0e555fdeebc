// Reset synchronizer: asynchronous assertion, release after two edges
module spf_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_n
);

  logic stage1;
  logic stage2;
  logic functional_mode;

  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Test bypass
  // The select is built from kit cells because a synthesized mux keeps a
  // consensus term that joins the raw reset to the synchronized one even with
  // test_mode held low.
  INVx1_ASAP7_75t_R u_mode_invert (
    .A (test_mode),
    .Y (functional_mode)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (stage2),
    .A2 (functional_mode),
    .B1 (reset_in_n),
    .B2 (test_mode),
    .Y  (reset_n)
  );

endmodule
