// Token bucket that paces prefetch requests
module spf_throttle (
  input  logic       clk,
  input  logic       reset_n,
  input  logic [7:0] interval,
  input  logic [3:0] burst,
  input  logic       take,
  output logic       token
);

  logic [7:0] count_q;
  logic [4:0] tokens_q;
  logic       tick;
  logic [5:0] sum;
  logic [5:0] limit;

  assign tick = count_q >= interval;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count_q <= '0;
    end else if (tick) begin
      count_q <= '0;
    end else begin
      count_q <= count_q + 8'd1;
    end
  end

  // a lowered burst takes effect at once
  assign sum = {1'b0, tokens_q} + {5'd0, tick} - {5'd0, take};
  assign limit = {2'b0, burst} + 6'd1;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tokens_q <= '0;
    end else if (sum > limit) begin
      tokens_q <= limit[4:0];
    end else begin
      tokens_q <= sum[4:0];
    end
  end

  assign token = tokens_q != 5'd0;

endmodule
