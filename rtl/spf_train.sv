// Training pipeline: each trained store goes to its stream-table half and is
// trained in the steer, lookup, update and write stages, one event a half a
// cycle. Two stores of a pair to one page form one event, lane 0 first, and
// two stores to one half but different pages take two cycles. Lookups see the
// table writes still in flight by forwarding, so the table and the candidate
// order equal those of training one store at a time. Each event is trained
// under the configuration fields that came with its pair from the lanes.
module spf_train
  import spf_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset_n,
  input  logic                        tables_clear,

  // store pairs from the lanes
  input  logic [1:0]                  pair_train,         // lane i's store is to be trained
  input  logic [1:0][LINE_W-1:0]      pair_line,
  input  spf_train_cfg_t              pair_cfg,           // as at the pair's acceptance
  input  logic                        pair_take,          // pair_valid & train_ready & consume_ready
  output logic                        train_ready,        // from a flop, low in the second cycle of a split pair

  // candidates in emission order (slot 0 oldest), to the candidate queue
  output logic [3:0]                  candidate_valid,
  output logic [3:0][LINE_W-1:0]      candidate_line,
  output logic [3:0][STREAM_W-1:0]    candidate_stream,

  // stream banks, half h way w in bank 2h+w
  output logic [3:0]                  bank_read_enable,
  output logic [3:0][5:0]             bank_read_addr,
  input  logic [3:0][63:0]            bank_read_data,
  output logic [3:0]                  bank_write_enable,
  output logic [3:0][5:0]             bank_write_addr,
  output logic [3:0][63:0]            bank_write_data,
  output logic [3:0][63:0]            bank_write_mask,

  // drain status and events
  output logic                        train_idle,         // no store, table write or candidate in flight
  output logic [1:0]                  stores_trained
);

  localparam int ENTRY_W = SE_AGE;                  // entry fields below the age bit

  // Steps of the frontier ahead of the last line, by exact division of the
  // span by the stride. The quotient is at most 63 / stride, so its low bits
  // are the span's low bits times the inverse of the stride's odd part, after
  // the stride's factors of two are shifted out. No divider is needed.
  function automatic logic [5:0] steps_of(input logic [ENTRY_W-1:0] word);
    logic [5:0] last;
    logic [5:0] frontier;
    logic [5:0] span;
    last = word[SE_LAST_LSB +: 6];
    frontier = word[SE_FRONTIER_LSB +: 6];
    span = word[SE_DESCENDING] ? last - frontier : frontier - last;
    case (word[SE_STRIDE_LSB +: 4])
      4'd2: return {1'b0, span[5:1]};
      4'd3: return {1'b0, 5'(span[4:0] * 5'd11)};
      4'd4: return {2'b00, span[5:2]};
      4'd5: return {2'b00, 4'(span[3:0] * 4'd13)};
      4'd6: return {2'b00, 4'(span[4:1] * 4'd11)};
      4'd7: return {2'b00, 4'(span[3:0] * 4'd7)};
      4'd8: return {3'b000, span[5:3]};
      4'd9: return {3'b000, span[2:0]};
      4'd10: return {3'b000, 3'(span[3:1] * 3'd5)};
      4'd11: return {3'b000, 3'(span[2:0] * 3'd3)};
      4'd12: return {3'b000, 3'(span[4:2] * 3'd3)};
      4'd13: return {3'b000, 3'(span[2:0] * 3'd5)};
      4'd14: return {3'b000, 3'(span[3:1] * 3'd7)};
      4'd15: return {3'b000, 3'(span[2:0] * 3'd7)};
      default: return span;
    endcase
  endfunction

  // Frontier and the lines one to four strides past it
  function automatic logic [4:0][7:0] walk_of(input logic [ENTRY_W-1:0] word);
    logic [4:0][7:0] walk;
    for (int k = 0; k < 5; k++) begin
      logic [7:0] step;
      step = 8'(k) * {4'b0000, word[SE_STRIDE_LSB +: 4]};
      if (word[SE_DESCENDING]) begin
        walk[k] = {2'b00, word[SE_FRONTIER_LSB +: 6]} - step;
      end else begin
        walk[k] = {2'b00, word[SE_FRONTIER_LSB +: 6]} + step;
      end
    end
    return walk;
  endfunction

  // Stage registers, one set per half, and one configuration per stage,
  // since a stage holds stores of one pair only
  logic                    hold_active;
  logic [LINE_W-1:0]       hold_line;
  spf_train_cfg_t          hold_cfg;

  spf_train_cfg_t          lookup_cfg;
  logic                    update_enable;
  logic [2:0]              update_threshold;
  logic [5:0]              update_distance;
  logic                    update_degree2;

  logic [1:0]              lookup_active;
  logic [1:0]              lookup_merge;
  logic                    lookup_older_half;
  logic [1:0][LINE_W-1:0]  lookup_line;
  logic [5:0]              lookup_second;          // lane 1's line in page, for a merged pair
  logic [1:0]              lookup_near_update;
  logic [1:0]              lookup_near_write;
  logic [1:0]              lookup_near_written;
  logic [1:0]              lookup_update_match;
  logic [1:0]              lookup_write_match;
  logic [1:0]              lookup_written_match;

  logic [1:0]              update_active;
  logic [1:0]              update_merge;
  logic                    update_older_half;
  logic [1:0][LINE_W-1:0]  update_line;
  logic [5:0]              update_second;
  logic [1:0]              update_way;
  logic [1:0]              update_hit;
  logic [1:0]              update_chained;
  logic [1:0][3:0]         update_stride;
  logic [1:0]              update_descending;
  logic [1:0][2:0]         update_confidence;
  logic [1:0][5:0]         update_frontier;
  logic [1:0][4:1][7:0]    update_walk;
  logic [1:0]              update_frontier_done;
  logic [1:0][5:0]         update_steps;
  logic [1:0][5:0]         update_delta;
  logic [1:0]              update_delta_negative;
  logic [1:0][5:0]         update_second_delta;
  logic [1:0]              update_second_delta_negative;
  logic [1:0]              update_restart;
  logic [1:0]              update_second_restart;

  logic [1:0]              write_active;
  logic [1:0][5:0]         write_set;
  logic [1:0]              write_way;
  logic [1:0][ENTRY_W-1:0] write_word;
  logic [1:0][5:0]         write_steps;

  logic [1:0]              written_way;
  logic [1:0][ENTRY_W-1:0] written_word;
  logic [1:0][5:0]         written_steps;

  // Steer
  logic                    both_trained;
  logic                    same_half;
  logic                    same_page;
  logic                    split;
  logic [1:0]              steer_active;
  logic [1:0]              steer_merge;
  logic                    steer_older_half;
  logic [1:0][LINE_W-1:0]  steer_line;
  spf_train_cfg_t          steer_cfg;

  assign both_trained = pair_train[0] & pair_train[1];
  assign same_half = pair_line[0][6] == pair_line[1][6];
  assign same_page = pair_line[0][LINE_W-1:6] == pair_line[1][LINE_W-1:6];
  assign split = pair_take & both_trained & same_half & !same_page;

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      logic lane0_here;
      logic lane1_here;
      lane0_here = pair_train[0] & (pair_line[0][6] == half[0]);
      lane1_here = pair_train[1] & (pair_line[1][6] == half[0]);
      if (hold_active) begin
        steer_active[half] = hold_line[6] == half[0];
        steer_merge[half] = 1'b0;
        steer_line[half] = hold_line;
      end else begin
        steer_active[half] = pair_take & (lane0_here | lane1_here);
        steer_merge[half] = pair_take & lane0_here & lane1_here & same_page;
        steer_line[half] = lane0_here ? pair_line[0] : pair_line[1];
      end
    end

    // half of the oldest store of the cycle
    if (hold_active) begin
      steer_older_half = hold_line[6];
    end else if (pair_train[0]) begin
      steer_older_half = pair_line[0][6];
    end else begin
      steer_older_half = pair_line[1][6];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || tables_clear) begin
      hold_active <= 1'b0;
    end else begin
      hold_active <= split & !hold_active;
    end
  end

  always_ff @(posedge clk) begin
    if (split) begin
      hold_line <= pair_line[1];
      hold_cfg <= pair_cfg;
    end
  end

  assign steer_cfg = hold_active ? hold_cfg : pair_cfg;

  assign train_ready = !hold_active;

  // Stream table
  logic [1:0][5:0]         read_set;
  logic [1:0][1:0][ENTRY_W-1:0] table_word;
  logic [1:0][1:0]         table_age;
  logic [1:0][5:0]         lookup_set;
  logic [1:0][1:0]         table_valid;

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      read_set[half] = steer_line[half][12:7];
      lookup_set[half] = lookup_line[half][12:7];
    end
  end

  spf_stream_table u_stream_table (
    .clk               (clk),
    .reset_n           (reset_n),
    .tables_clear      (tables_clear),
    .read_enable       (steer_active),
    .read_set          (read_set),
    .read_word         (table_word),
    .read_age          (table_age),
    .lookup_set        (lookup_set),
    .lookup_valid      (table_valid),
    .write_enable      (write_active),
    .write_set         (write_set),
    .write_way         (write_way),
    .write_word        (write_word),
    .bank_read_enable  (bank_read_enable),
    .bank_read_addr    (bank_read_addr),
    .bank_read_data    (bank_read_data),
    .bank_write_enable (bank_write_enable),
    .bank_write_addr   (bank_write_addr),
    .bank_write_data   (bank_write_data),
    .bank_write_mask   (bank_write_mask)
  );

  // Lookup
  // The words read from the banks miss the writes of the last two cycles and
  // the event now in the update stage. We lay those over both ways, oldest
  // first. For the update stage only tag, way and age are known yet, so its
  // entry is taken from the write register a cycle later (chained).
  //
  // The tags of the overlaid entries are compared a cycle early, and the walk
  // is found for both ways ahead of the way select, so that only the bank's
  // tag compare and the selects lie between the banks and the update stage.
  logic [1:0]              lookup_hit;
  logic [1:0]              lookup_way;
  logic [1:0]              lookup_chained;
  logic [1:0][ENTRY_W-1:0] lookup_word;
  logic [1:0][5:0]         lookup_steps;
  logic [1:0][4:0][7:0]    lookup_walk;
  logic [1:0][5:0]         lookup_delta;
  logic [1:0]              lookup_delta_negative;
  logic [1:0][5:0]         lookup_second_delta;
  logic [1:0]              lookup_second_delta_negative;
  logic [1:0]              lookup_kept;
  logic [1:0][ENTRY_W-1:0] result_word;

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      logic [1:0][ENTRY_W-1:0] view_word;
      logic [1:0][5:0]  view_steps;
      logic [1:0]       view_valid;
      logic [1:0]       view_age;
      logic [1:0]       view_match;
      logic [1:0]       view_chained;
      logic [1:0][4:0][7:0] way_walk;
      logic [1:0]       way_hit;
      logic [1:0][5:0]  way_delta;
      logic [1:0]       way_negative;
      logic [1:0]       way_kept;
      logic [5:0]       line;
      logic [5:0]       chained_last;
      logic [5:0]       chained_delta;
      logic             chained_kept;

      line = lookup_line[half][5:0];
      for (int way = 0; way < 2; way++) begin
        view_word[way] = table_word[half][way];
        view_steps[way] = steps_of(table_word[half][way]);
        view_valid[way] = table_valid[half][way];
        view_age[way] = table_age[half][way];
        view_match[way] = table_word[half][way][SE_TAG_LSB +: STREAM_TAG_W] == lookup_line[half][LINE_W-1:13];
        view_chained[way] = 1'b0;
      end

      if (lookup_near_written[half]) begin
        view_word[written_way[half]] = written_word[half];
        view_steps[written_way[half]] = written_steps[half];
        view_valid[written_way[half]] = 1'b1;
        view_match[written_way[half]] = lookup_written_match[half];
        view_age[written_way[half]] = 1'b0;
        view_age[!written_way[half]] = 1'b1;
      end

      if (lookup_near_write[half]) begin
        view_word[write_way[half]] = write_word[half];
        view_steps[write_way[half]] = write_steps[half];
        view_valid[write_way[half]] = 1'b1;
        view_match[write_way[half]] = lookup_write_match[half];
        view_age[write_way[half]] = 1'b0;
        view_age[!write_way[half]] = 1'b1;
      end

      if (lookup_near_update[half]) begin
        view_valid[update_way[half]] = 1'b1;
        view_match[update_way[half]] = lookup_update_match[half];
        view_chained[update_way[half]] = 1'b1;
        view_age[update_way[half]] = 1'b0;
        view_age[!update_way[half]] = 1'b1;
      end

      // Hit, else the first invalid way, else the older way, else way 0
      for (int way = 0; way < 2; way++) begin
        way_hit[way] = view_valid[way] & view_match[way];
        way_walk[way] = walk_of(view_word[way]);
      end
      lookup_hit[half] = |way_hit;
      if (lookup_hit[half]) begin
        lookup_way[half] = way_hit[1];
      end else begin
        lookup_way[half] = view_valid[0] & (!view_valid[1] | (!view_age[0] & view_age[1]));
      end

      lookup_word[half] = view_word[lookup_way[half]];
      lookup_steps[half] = view_steps[lookup_way[half]];
      lookup_chained[half] = view_chained[lookup_way[half]];
      lookup_walk[half] = way_walk[lookup_way[half]];

      // Distance of x from the last line, found for both ways and the
      // chained entry ahead of the way select
      for (int way = 0; way < 2; way++) begin
        logic [5:0] last;
        last = view_word[way][SE_LAST_LSB +: 6];
        way_negative[way] = line < last;
        way_delta[way] = way_negative[way] ? last - line : line - last;
      end
      chained_last = update_merge[half] ? update_second : update_line[half][5:0];
      chained_delta = line < chained_last ? chained_last - line : line - chained_last;
      if (lookup_chained[half]) begin
        lookup_delta_negative[half] = line < chained_last;
        lookup_delta[half] = chained_delta;
      end else begin
        lookup_delta_negative[half] = way_negative[lookup_way[half]];
        lookup_delta[half] = way_delta[lookup_way[half]];
      end

      // Stores kept under seq_only
      // A store one line from the last line trains, and one on the last line
      // leaves the entry as it is when the stride is one line. Both are found
      // per way ahead of the way select. A chained entry takes the stride that
      // the event ahead leaves, from its result in the update stage. Strides
      // run from 1 to 15, so bits 3 to 1 alone tell a stride of one line.
      for (int way = 0; way < 2; way++) begin
        way_kept[way] = (way_delta[way][5:1] == 5'd0) &
          (way_delta[way][0] | (view_word[way][SE_STRIDE_LSB + 1 +: 3] == 3'd0));
      end
      chained_kept = (chained_delta[5:1] == 5'd0) &
        (chained_delta[0] | (result_word[half][SE_STRIDE_LSB + 1 +: 3] == 3'd0));
      lookup_kept[half] = lookup_chained[half] ? chained_kept : way_kept[lookup_way[half]];

      lookup_second_delta_negative[half] = lookup_second < line;
      if (lookup_second_delta_negative[half]) begin
        lookup_second_delta[half] = line - lookup_second;
      end else begin
        lookup_second_delta[half] = lookup_second - line;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || tables_clear) begin
      lookup_active <= '0;
      update_active <= '0;
    end else begin
      lookup_active <= steer_active;
      update_active <= lookup_active;
    end
  end

  // Events ahead on the same set, and whether their tags equal the new
  // store's, found a cycle early to keep the compares off the path from the
  // banks
  always_ff @(posedge clk) begin
    for (int half = 0; half < 2; half++) begin
      lookup_near_update[half] <= lookup_active[half] & (lookup_line[half][12:7] == read_set[half]);
      lookup_near_write[half] <= update_active[half] & (update_line[half][12:7] == read_set[half]);
      lookup_near_written[half] <= write_active[half] & (write_set[half] == read_set[half]);
      lookup_update_match[half] <= lookup_line[half][LINE_W-1:13] == steer_line[half][LINE_W-1:13];
      lookup_write_match[half] <= update_line[half][LINE_W-1:13] == steer_line[half][LINE_W-1:13];
      lookup_written_match[half] <= write_word[half][SE_TAG_LSB +: STREAM_TAG_W] == steer_line[half][LINE_W-1:13];
    end
  end

  // The half order picks candidate slots, so it is reset and kept at 0 while
  // idle to keep unknown lane data out of the slot select.
  always_ff @(posedge clk) begin
    if (!reset_n || tables_clear) begin
      lookup_merge <= '0;
      lookup_older_half <= 1'b0;
      update_merge <= '0;
      update_older_half <= 1'b0;
    end else begin
      lookup_merge <= steer_merge;
      lookup_older_half <= (|steer_active) & steer_older_half;
      update_merge <= lookup_merge;
      update_older_half <= lookup_older_half;
    end
  end

  always_ff @(posedge clk) begin
    lookup_line <= steer_line;
    lookup_second <= pair_line[1][5:0];
    lookup_cfg <= steer_cfg;
  end

  always_ff @(posedge clk) begin
    update_line <= lookup_line;
    update_second <= lookup_second;
    update_way <= lookup_way;
    update_hit <= lookup_hit;
    update_chained <= lookup_chained & lookup_hit;
    update_steps <= lookup_steps;
    for (int half = 0; half < 2; half++) begin
      update_frontier[half] <= lookup_walk[half][0][5:0];
      update_walk[half] <= lookup_walk[half][4:1];
    end
    update_delta <= lookup_delta;
    update_delta_negative <= lookup_delta_negative;
    update_second_delta <= lookup_second_delta;
    update_second_delta_negative <= lookup_second_delta_negative;
    update_enable <= lookup_cfg.enable;
    update_threshold <= lookup_cfg.threshold;
    update_distance <= lookup_cfg.distance;
    update_degree2 <= lookup_cfg.degree2;
    for (int half = 0; half < 2; half++) begin
      update_restart[half] <= lookup_cfg.seq_only & !lookup_kept[half];
      update_second_restart[half] <= lookup_cfg.seq_only & (lookup_second_delta[half][5:1] != 5'd0);
    end
    for (int half = 0; half < 2; half++) begin
      update_stride[half] <= lookup_word[half][SE_STRIDE_LSB +: 4];
      update_descending[half] <= lookup_word[half][SE_DESCENDING];
      update_confidence[half] <= lookup_word[half][SE_CONF_LSB +: 3];
      update_frontier_done[half] <= lookup_word[half][SE_FRONTIER_DONE];
    end
  end

  // Update
  // The entry comes from the update registers, or from the write register
  // when the event ahead trained the same entry a cycle earlier. Its frontier
  // is walked up to four strides ahead for the first detector.
  //
  // Under seq_only a store that is neither one line from the last line nor
  // kept on it restarts its stream as a far access with a stride of one line.
  // The decision is made at the lookup, so the update path only gains a gate.
  // The first store of a merged pair then always leaves a stride of one line,
  // so its second store restarts only when it is two lines or more away.
  logic [1:0][3:0]         entry_stride;
  logic [1:0]              entry_descending;
  logic [1:0][2:0]         entry_confidence;
  logic [1:0]              entry_frontier_done;
  logic [1:0][5:0]         entry_steps;
  logic [1:0][4:0][7:0]    entry_walk;

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      if (update_chained[half]) begin
        entry_stride[half] = write_word[half][SE_STRIDE_LSB +: 4];
        entry_descending[half] = write_word[half][SE_DESCENDING];
        entry_confidence[half] = write_word[half][SE_CONF_LSB +: 3];
        entry_frontier_done[half] = write_word[half][SE_FRONTIER_DONE];
        entry_steps[half] = write_steps[half];
        entry_walk[half] = walk_of(write_word[half]);
      end else begin
        entry_stride[half] = update_stride[half];
        entry_descending[half] = update_descending[half];
        entry_confidence[half] = update_confidence[half];
        entry_frontier_done[half] = update_frontier_done[half];
        entry_steps[half] = update_steps[half];
        entry_walk[half] = {update_walk[half], 2'b00, update_frontier[half]};
      end
      if (update_restart[half]) begin
        entry_stride[half] = 4'd1;
      end
    end
  end

  logic [1:0][3:0]         first_stride;
  logic [1:0]              first_descending;
  logic [1:0][2:0]         first_confidence;
  logic [1:0]              first_frontier_done;
  logic [1:0][5:0]         first_steps;
  logic [1:0][2:0][7:0]    first_walk;
  logic [1:0][1:0]         first_candidate_valid;
  logic [1:0][1:0][5:0]    first_candidate_line;

  logic [1:0][3:0]         second_stride;
  logic [1:0]              second_descending;
  logic [1:0][2:0]         second_confidence;
  logic [1:0]              second_frontier_done;
  logic [1:0][5:0]         second_steps;
  logic [1:0][7:0]         second_walk;
  logic [1:0][1:0]         second_candidate_valid;
  logic [1:0][1:0][5:0]    second_candidate_line;

  for (genvar half = 0; half < 2; half++) begin : g_half

    // older store of the event
    spf_detector #(
      .WALK (5)
    ) u_detector_first (
      .enable            (update_enable),
      .threshold         (update_threshold),
      .distance          (update_distance),
      .degree2           (update_degree2),
      .restart           (update_restart[half]),
      .hit               (update_hit[half]),
      .line              (update_line[half][5:0]),
      .delta_magnitude   (update_delta[half]),
      .delta_negative    (update_delta_negative[half]),
      .stride_in         (entry_stride[half]),
      .descending_in     (entry_descending[half]),
      .confidence_in     (entry_confidence[half]),
      .frontier_done_in  (entry_frontier_done[half]),
      .steps_in          (entry_steps[half]),
      .frontier_walk_in  (entry_walk[half]),
      .stride_out        (first_stride[half]),
      .descending_out    (first_descending[half]),
      .confidence_out    (first_confidence[half]),
      .frontier_done_out (first_frontier_done[half]),
      .steps_out         (first_steps[half]),
      .frontier_walk_out (first_walk[half]),
      .candidate_valid   (first_candidate_valid[half]),
      .candidate_line    (first_candidate_line[half])
    );

    // lane 1's store of a merged pair, on the result of lane 0's
    spf_detector #(
      .WALK (3)
    ) u_detector_second (
      .enable            (update_enable),
      .threshold         (update_threshold),
      .distance          (update_distance),
      .degree2           (update_degree2),
      .restart           (update_second_restart[half]),
      .hit               (1'b1),
      .line              (update_second),
      .delta_magnitude   (update_second_delta[half]),
      .delta_negative    (update_second_delta_negative[half]),
      .stride_in         (first_stride[half]),
      .descending_in     (first_descending[half]),
      .confidence_in     (first_confidence[half]),
      .frontier_done_in  (first_frontier_done[half]),
      .steps_in          (first_steps[half]),
      .frontier_walk_in  (first_walk[half]),
      .stride_out        (second_stride[half]),
      .descending_out    (second_descending[half]),
      .confidence_out    (second_confidence[half]),
      .frontier_done_out (second_frontier_done[half]),
      .steps_out         (second_steps[half]),
      .frontier_walk_out (second_walk[half]),
      .candidate_valid   (second_candidate_valid[half]),
      .candidate_line    (second_candidate_line[half])
    );

  end

  // New entry
  logic [1:0][5:0]         result_steps;

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      result_word[half] = '0;
      result_word[half][SE_TAG_LSB +: STREAM_TAG_W] = update_line[half][LINE_W-1:13];
      if (update_merge[half]) begin
        result_word[half][SE_LAST_LSB +: 6] = update_second;
        result_word[half][SE_STRIDE_LSB +: 4] = second_stride[half];
        result_word[half][SE_DESCENDING] = second_descending[half];
        result_word[half][SE_CONF_LSB +: 3] = second_confidence[half];
        result_word[half][SE_FRONTIER_LSB +: 6] = second_walk[half][5:0];
        result_word[half][SE_FRONTIER_DONE] = second_frontier_done[half];
        result_steps[half] = second_steps[half];
      end else begin
        result_word[half][SE_LAST_LSB +: 6] = update_line[half][5:0];
        result_word[half][SE_STRIDE_LSB +: 4] = first_stride[half];
        result_word[half][SE_DESCENDING] = first_descending[half];
        result_word[half][SE_CONF_LSB +: 3] = first_confidence[half];
        result_word[half][SE_FRONTIER_LSB +: 6] = first_walk[half][0][5:0];
        result_word[half][SE_FRONTIER_DONE] = first_frontier_done[half];
        result_steps[half] = first_steps[half];
      end
    end
  end

  // Write, and the copy of the last write for lookups that read before it
  always_ff @(posedge clk) begin
    if (!reset_n || tables_clear) begin
      write_active <= '0;
    end else begin
      write_active <= update_active;
    end
  end

  always_ff @(posedge clk) begin
    for (int half = 0; half < 2; half++) begin
      write_set[half] <= update_line[half][12:7];
    end
    write_way <= update_way;
    write_word <= result_word;
    write_steps <= result_steps;
    written_way <= write_way;
    written_word <= write_word;
    written_steps <= write_steps;
  end

  // Candidates
  // Slots 0 and 1 take the older store's lines, slots 2 and 3 the younger's,
  // which is lane 1's store of a merged pair or the other half's store.
  logic [1:0][3:0]              half_valid;
  logic [1:0][3:0][5:0]         half_line;
  logic [3:0]                   next_candidate_valid;
  logic [3:0][LINE_W-1:0]       next_candidate_line;
  logic [3:0][STREAM_W-1:0]     next_candidate_stream;

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      half_valid[half][1:0] = first_candidate_valid[half] & {2{update_active[half]}};
      half_valid[half][3:2] = second_candidate_valid[half] & {2{update_active[half] & update_merge[half]}};
      half_line[half][1:0] = first_candidate_line[half];
      half_line[half][3:2] = second_candidate_line[half];
    end

    for (int slot = 0; slot < 4; slot++) begin
      logic source_half;
      int   source_slot;
      if (slot < 2) begin
        source_half = update_older_half;
        source_slot = slot;
      end else if (update_merge[update_older_half]) begin
        source_half = update_older_half;
        source_slot = slot;
      end else begin
        source_half = !update_older_half;
        source_slot = slot - 2;
      end
      next_candidate_valid[slot] = half_valid[source_half][source_slot];
      next_candidate_line[slot] = {update_line[source_half][LINE_W-1:6], half_line[source_half][source_slot]};
      next_candidate_stream[slot] = {source_half, update_line[source_half][12:7], update_way[source_half]};
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || tables_clear) begin
      candidate_valid <= '0;
    end else begin
      candidate_valid <= next_candidate_valid;
    end
  end

  always_ff @(posedge clk) begin
    candidate_line <= next_candidate_line;
    candidate_stream <= next_candidate_stream;
  end

  // Drain status and events
  assign train_idle = !hold_active & !(|lookup_active) & !(|update_active) & !(|write_active) & !(|candidate_valid);

  always_ff @(posedge clk) begin
    if (!reset_n || tables_clear) begin
      stores_trained <= '0;
    end else if (pair_take) begin
      stores_trained <= {1'b0, pair_train[0]} + {1'b0, pair_train[1]};
    end else begin
      stores_trained <= '0;
    end
  end

endmodule
