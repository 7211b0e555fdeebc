// Stream detector: one training event on one stream entry. A store to line x
// allocates the entry on a miss or updates its stride, confidence and frontier
// on a hit, and the entry then emits up to two candidate lines from its
// frontier. Two detectors run in series in one cycle for a merged pair, so
// every sum is formed from the inputs ahead of the decisions, which only
// select. Beside the frontier we carry its distance from the last line in
// strides (steps), which turns the distance limit into a small compare.
module spf_detector
  import spf_pkg::*;
#(
  parameter int WALK = 5                              // entries of frontier_walk_in
) (
  // configuration
  input  logic                     enable,
  input  logic [2:0]               threshold,
  input  logic [5:0]               distance,          // furthest candidate, in strides from x
  input  logic                     degree2,           // up to two candidates, else one
  input  logic                     restart,           // hit taken as a far access (seq_only)

  // store
  input  logic                     hit,               // entry valid with the store's stream tag
  input  logic [5:0]               line,              // x, line in page
  input  logic [5:0]               delta_magnitude,   // |x - last line|
  input  logic                     delta_negative,    // x below the last line

  // entry before the store (ignored on a miss)
  input  logic [3:0]               stride_in,         // stride magnitude, 1 to 15
  input  logic                     descending_in,
  input  logic [2:0]               confidence_in,
  input  logic                     frontier_done_in,
  input  logic [5:0]               steps_in,          // (frontier - last line) / stride
  input  logic [WALK-1:0][7:0]     frontier_walk_in,  // frontier + k * stride, two's complement

  // entry after the store
  output logic [3:0]               stride_out,
  output logic                     descending_out,
  output logic [2:0]               confidence_out,
  output logic                     frontier_done_out,
  output logic [5:0]               steps_out,         // (frontier - x) / stride
  output logic [WALK-3:0][7:0]     frontier_walk_out, // entry 0 is the new frontier

  // candidates, frontier first
  output logic [1:0]               candidate_valid,
  output logic [1:0][5:0]          candidate_line
);

  // Kind of store
  logic same_line;
  logic near;
  logic matching;
  logic ahead;
  logic keep;
  logic restride;

  assign same_line = (delta_magnitude == '0) & !restart;
  assign near = (delta_magnitude[5:4] == 2'b00) & !restart;
  assign matching = near & !same_line & (delta_magnitude[3:0] == stride_in) & (delta_negative == descending_in);

  // A done frontier has left the page in the stride's direction, so it counts
  // as ahead of every line in the page.
  assign ahead = frontier_done_in | (steps_in > 6'd1);

  // keep: the frontier stays. restride: the stride becomes the delta, which
  // equals the old stride when they match.
  assign keep = hit & (same_line | (matching & ahead));
  assign restride = hit & !same_line & near;

  // Stride
  assign stride_out = !hit ? 4'd1 : restride ? delta_magnitude[3:0] : stride_in;
  assign descending_out = hit & (restride ? delta_negative : descending_in);

  // Walks from x for the frontiers that move (miss, near delta, far delta)
  logic [WALK-1:0][7:0] miss_walk;
  logic [WALK-1:0][7:0] near_walk;
  logic [WALK-1:0][7:0] far_walk;
  logic [WALK-1:0][7:0] walk;
  logic [2:0]           walk_in_page;

  always_comb begin
    for (int k = 0; k < WALK; k++) begin
      logic [7:0] near_step;
      logic [7:0] far_step;
      near_step = 8'(k + 1) * {4'b0000, delta_magnitude[3:0]};
      far_step = 8'(k + 1) * {4'b0000, stride_in};
      miss_walk[k] = {2'b00, line} + 8'(k + 1);
      near_walk[k] = delta_negative ? {2'b00, line} - near_step : {2'b00, line} + near_step;
      far_walk[k] = descending_in ? {2'b00, line} - far_step : {2'b00, line} + far_step;
      if (keep) begin
        walk[k] = frontier_walk_in[k];
      end else if (!hit) begin
        walk[k] = miss_walk[k];
      end else if (near) begin
        walk[k] = near_walk[k];
      end else begin
        walk[k] = far_walk[k];
      end
    end
    for (int k = 0; k < 3; k++) begin
      walk_in_page[k] = walk[k][7:6] == 2'b00;
    end
  end

  logic start_done;

  assign start_done = keep ? frontier_done_in : !walk_in_page[0];

  // Confidence
  logic confident;

  always_comb begin
    if (!hit) begin
      confidence_out = '0;
      confident = threshold == '0;
    end else if (same_line) begin
      confidence_out = confidence_in;
      confident = confidence_in >= threshold;
    end else if (matching) begin
      confidence_out = confidence_in + {2'b00, confidence_in != 3'd7};
      confident = {1'b0, confidence_in} + 4'd1 >= {1'b0, threshold};
    end else begin
      confidence_out = '0;
      confident = threshold == '0;
    end
  end

  // Steps before emission against the distance: the frontier stays and x
  // advances by one stride on a match, stays on the same line, else it is one
  // stride ahead.
  logic [1:0] in_reach;

  always_comb begin
    if (!keep) begin
      in_reach[0] = distance != '0;
      in_reach[1] = distance > 6'd1;
    end else if (same_line) begin
      in_reach[0] = steps_in <= distance;
      in_reach[1] = steps_in < distance;
    end else begin
      in_reach[0] = {1'b0, steps_in} <= {1'b0, distance} + 7'd1;
      in_reach[1] = steps_in <= distance;
    end
  end

  // Emission
  logic eligible;
  logic emit_first;
  logic emit_second;

  assign eligible = enable & confident & !start_done;
  assign emit_first = eligible & in_reach[0];
  assign emit_second = emit_first & degree2 & in_reach[1] & walk_in_page[1];
  assign candidate_valid = {emit_second, emit_first};
  assign candidate_line[0] = walk[0][5:0];
  assign candidate_line[1] = walk[1][5:0];

  // Frontier past the emitted lines
  always_comb begin
    for (int k = 0; k < WALK - 2; k++) begin
      if (emit_second) begin
        frontier_walk_out[k] = walk[k + 2];
      end else if (emit_first) begin
        frontier_walk_out[k] = walk[k + 1];
      end else begin
        frontier_walk_out[k] = walk[k];
      end
    end
  end

  assign frontier_done_out = emit_second ? !walk_in_page[2] : emit_first ? !walk_in_page[1] : start_done;

  // Steps after emission
  logic [5:0] steps_base;

  always_comb begin
    if (!keep) begin
      steps_base = 6'd1;
    end else if (same_line) begin
      steps_base = steps_in;
    end else begin
      steps_base = steps_in - 6'd1;
    end
  end

  assign steps_out = steps_base + {5'b00000, emit_first} + {5'b00000, emit_second};

endmodule
