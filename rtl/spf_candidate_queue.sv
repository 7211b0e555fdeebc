// Candidate queue: eight entries between the detector and the issue unit.
// Up to four candidates arrive a cycle in emission order. A candidate whose
// line is already queued, or equals an earlier candidate of its cycle, is
// dropped as a duplicate, and the rest fill the free entries in order, so the
// last ones are dropped when the queue is full. The issue unit pops the oldest.
module spf_candidate_queue
  import spf_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset_n,
  input  logic                      tables_clear,

  // candidates from training, slot 0 oldest
  input  logic [3:0]                enqueue_valid,
  input  logic [3:0][LINE_W-1:0]    enqueue_line,
  input  logic [3:0][STREAM_W-1:0]  enqueue_stream,

  // head, to the issue unit
  output logic                      cand_valid,
  output logic [LINE_W-1:0]         cand_line,
  output logic [STREAM_W-1:0]       cand_stream,
  input  logic                      cand_pop,           // only while cand_valid

  // events
  output logic [2:0]                candidates_generated,
  output logic [2:0]                candidates_dropped_full,
  output logic [2:0]                candidates_dropped_duplicate
);

  localparam int DEPTH = 8;

  function automatic logic [2:0] ones(input logic [3:0] bits);
    return {2'b00, bits[0]} + {2'b00, bits[1]} + {2'b00, bits[2]} + {2'b00, bits[3]};
  endfunction

  logic [DEPTH-1:0]                entry_valid;
  logic [DEPTH-1:0][LINE_W-1:0]    entry_line;
  logic [DEPTH-1:0][STREAM_W-1:0]  entry_stream;
  logic [2:0]                      head;

  // The valid entries lie in order from the head, so their number and the
  // tail come from the valid bits and the head alone.
  logic [3:0]                      count;
  logic [2:0]                      tail;

  always_comb begin
    count = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      count = count + {3'b000, entry_valid[entry]};
    end
  end

  assign tail = head + count[2:0];

  // Duplicates
  logic [3:0] duplicate;
  logic [3:0] fresh;

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      logic seen;
      seen = 1'b0;
      for (int entry = 0; entry < DEPTH; entry++) begin
        seen |= entry_valid[entry] & (entry_line[entry] == enqueue_line[slot]);
      end
      for (int earlier = 0; earlier < slot; earlier++) begin
        seen |= enqueue_valid[earlier] & (enqueue_line[earlier] == enqueue_line[slot]);
      end
      duplicate[slot] = enqueue_valid[slot] & seen;
      fresh[slot] = enqueue_valid[slot] & !seen;
    end
  end

  // Room, in slot order
  // A pop in the same cycle does not make room, so the room comes from flops
  // alone. A fresh candidate with k fresh ones ahead of it is accepted when
  // more than k entries are free, and goes to entry tail + k. Everything that
  // depends on flops alone is decoded first, so the late fresh bits only pass
  // through a few gates to the entry selects.
  logic [3:0]            room_above;        // more than k entries free
  logic [3:0][DEPTH-1:0] place;             // entry tail + k, one-hot, if free
  logic [3:0][3:0]       fresh_ahead;       // slot i has exactly k fresh slots ahead, one-hot in k
  logic [DEPTH-1:0][3:0] take;              // entry e takes slot i
  logic [3:0]            accepted;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      room_above[k] = count < 4'(DEPTH - k);
    end
    for (int k = 0; k < 4; k++) begin
      for (int entry = 0; entry < DEPTH; entry++) begin
        place[k][entry] = room_above[k] & (3'(entry) == tail + 3'(k));
      end
    end

    for (int slot = 0; slot < 4; slot++) begin
      fresh_ahead[slot] = '0;
      fresh_ahead[slot][2'(ones(fresh & 4'((1 << slot) - 1)))] = 1'b1;
    end

    for (int slot = 0; slot < 4; slot++) begin
      accepted[slot] = fresh[slot] & |(fresh_ahead[slot] & room_above);
      for (int entry = 0; entry < DEPTH; entry++) begin
        logic placed;
        placed = 1'b0;
        for (int k = 0; k < 4; k++) begin
          placed |= fresh_ahead[slot][k] & place[k][entry];
        end
        take[entry][slot] = fresh[slot] & placed;
      end
    end
  end

  // Entries
  always_ff @(posedge clk) begin
    if (!reset_n || tables_clear) begin
      entry_valid <= '0;
      head <= '0;
    end else begin
      for (int entry = 0; entry < DEPTH; entry++) begin
        if (|take[entry]) begin
          entry_valid[entry] <= 1'b1;
        end else if (cand_pop && head == 3'(entry)) begin
          entry_valid[entry] <= 1'b0;
        end
      end
      head <= head + {2'b00, cand_pop};
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      for (int slot = 0; slot < 4; slot++) begin
        if (take[entry][slot]) begin
          entry_line[entry] <= enqueue_line[slot];
          entry_stream[entry] <= enqueue_stream[slot];
        end
      end
    end
  end

  // Head
  assign cand_valid = entry_valid[head];
  assign cand_line = entry_line[head];
  assign cand_stream = entry_stream[head];

  // Events
  logic [3:0] dropped_full;

  assign dropped_full = fresh & ~accepted;

  always_ff @(posedge clk) begin
    if (!reset_n || tables_clear) begin
      candidates_generated <= '0;
      candidates_dropped_full <= '0;
      candidates_dropped_duplicate <= '0;
    end else begin
      candidates_generated <= ones(enqueue_valid);
      candidates_dropped_full <= ones(dropped_full);
      candidates_dropped_duplicate <= ones(duplicate);
    end
  end

endmodule
