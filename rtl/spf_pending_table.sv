// Pending-line table, with one macro bank a way behind the filter flops. Stores
// wait in a queue per half in acceptance order, and only a partial-tag hit in
// the filter reads the macros, on a port shared with the snoop resolver and
// the age sweep. The rows read at one edge are compared in the next cycle
// against the filter state of that cycle, and the consume, written flag,
// release or age-out takes effect at the edge after.
module spf_pending_table
  import spf_pkg::*;
#(
  parameter int WAIT_DEPTH = 3
) (
  input  logic                                 clk,
  input  logic                                 reset_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  spf_cfg_t                             cfg,                   // max_age and epoch_shift are used
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                                 tables_clear,
  input  logic                                 mbist_quiesce,
  input  logic                                 scan_en,

  // store pairs from the lanes
  input  logic [1:0]                           pair_consume,
  input  logic [1:0][LINE_W-1:0]               pair_line,
  input  logic [1:0]                           pair_forwarded,
  input  logic [1:0]                           pair_stale,
  input  logic                                 pair_take,
  output logic                                 consume_ready,
  input  logic [1:0]                           skid_consume,
  input  logic [1:0]                           skid_stale,
  input  logic [1:0][LINE_W-1:0]               skid_line,
  output logic [1:0]                           forward_main,
  output logic [1:0]                           forward_skid,
  output logic [1:0]                           stale_main,
  output logic [1:0]                           stale_skid,

  // snoop input register: stores still in the pipeline
  input  logic                                 snoop_in_valid,
  input  logic [LINE_W-1:0]                    snoop_in_line,
  output logic                                 snoop_in_store_match,

  // snoop lookup
  input  logic                                 look_request,
  input  logic [LINE_W-1:0]                    look_line,
  input  logic                                 look_release,
  output logic                                 look_hit,
  output logic                                 look_granted,
  output logic                                 read_released,

  // waiting snoops that will still look up; a store never passes one of its line
  input  logic [WAIT_DEPTH-1:0]                wait_valid,
  input  logic [WAIT_DEPTH-1:0][LINE_W-1:0]    wait_line,

  // grant
  input  logic [LINE_W-1:0]                    grant_line,
  output logic                                 grant_store_match,
  input  logic                                 grant_update,
  input  logic [6:0]                           grant_set,
  input  logic [1:0]                           grant_way,
  input  logic                                 grant_pending,

  // issue
  input  logic [6:0]                           issue_set,
  output logic [3:0]                           issue_valid,
  output logic [3:0][PARTIAL_TAG_W-1:0]        issue_ptag,
  input  logic                                 reserve,
  input  logic [1:0]                           reserve_way,
  input  logic [LINE_W-1:0]                    reserve_line,
  input  logic [STREAM_W-1:0]                  reserve_stream,
  input  logic [TAG_W-1:0]                     reserve_tag,

  // written flag of an in-flight line
  output logic                                 mark_written,
  output logic [TAG_W-1:0]                     mark_tag,

  // pending banks
  output logic                                 bank_read_enable,
  output logic [6:0]                           bank_read_addr,
  input  logic [3:0][63:0]                     bank_read_data,
  output logic [3:0]                           bank_write_enable,
  output logic [6:0]                           bank_write_addr,
  output logic [63:0]                          bank_write_data,

  output logic                                 consume_idle,
  output logic [1:0]                           stores_consumed_pending,
  output logic [1:0]                           stores_marked_in_flight,
  output logic                                 lines_aged_out
);

  localparam int HALF_DEPTH = 3;

  typedef enum logic [1:0] {
    KIND_STORE,
    KIND_SNOOP,
    KIND_SWEEP
  } port_kind_t;

  typedef struct packed {
    logic              valid;
    port_kind_t        kind;
    logic [LINE_W-1:0] line;
    logic [6:0]        set;
    logic [3:0]        hit;
    logic              release_ok;
    logic              forwarded;
    logic [3:0]        max_age;
  } port_stage_t;

  // half queues
  logic [1:0][HALF_DEPTH-1:0][LINE_W-1:0] queue_line_q;
  logic [1:0][HALF_DEPTH-1:0]             queue_forwarded_q;
  logic [1:0][HALF_DEPTH-1:0]             queue_stale_q;
  logic [1:0][HALF_DEPTH-1:0]             queue_stale_next;
  logic [1:0][HALF_DEPTH-1:0]             queue_stale;
  logic [1:0][1:0]                        queue_count_q;
  logic [1:0][1:0]                        wait_q;
  logic [1:0][HALF_DEPTH-1:0][LINE_W-1:0] queue_line_next;
  logic [1:0][HALF_DEPTH-1:0]             queue_forwarded_next;
  logic [1:0][1:0]                        queue_count_next;

  // line compares with the grant and the snoop input register
  logic [1:0][HALF_DEPTH-1:0]             queue_grant_match;
  logic [1:0]                             main_grant_match;
  logic [1:0]                             skid_grant_match;
  logic                                   port_grant_match;
  logic [1:0][HALF_DEPTH-1:0]             queue_forward;
  logic [1:0]                             head_forwarded;
  logic [1:0]                             head_done_marked;

  port_stage_t port_q;
  port_stage_t port_next;

  // filter read data
  logic [1:0][3:0]                        store_valid;
  logic [1:0][3:0][PARTIAL_TAG_W-1:0]     store_ptag;
  logic [3:0]                             snoop_valid;
  logic [3:0]                             snoop_in_flight;
  logic [3:0][PARTIAL_TAG_W-1:0]          snoop_ptag;
  logic [3:0]                             now_valid;
  logic [3:0]                             now_in_flight;

  // store heads
  logic [1:0]                             head_valid;
  logic [1:0][LINE_W-1:0]                 head_line;
  logic [1:0][3:0]                        head_hit;
  logic [1:0]                             head_blocked;
  logic [1:0]                             store_request;
  logic [1:0]                             store_priority;
  logic [1:0]                             pop;

  // port
  logic [3:0]                             look_ways;
  logic                                   snoop_request;
  logic                                   sweep_request;
  logic [1:0]                             grant_store;
  logic                                   grant_snoop;
  logic                                   grant_sweep;

  // effect
  logic [3:0]                             tag_equal;
  logic [3:0]                             match;
  logic [3:0]                             consume_way;
  logic [3:0]                             mark_way;
  logic [3:0]                             release_way;
  logic [3:0]                             aged_way;
  logic [3:0]                             clear_ways;
  logic                                   clear;
  logic [1:0]                             clear_way;
  logic                                   aged_more;

  // ageing
  logic [20:0]                            cycle_q;
  logic [20:0]                            epoch_mask;
  logic                                   epoch_tick;
  logic [EPOCH_W-1:0]                     epoch_q;
  logic [6:0]                             sweep_set_q;

  // filter
  logic [1:0][5:0] store_index;

  for (genvar h = 0; h < 2; h++) begin : g_index
    assign store_index[h] = head_line[h][5:0];
  end

  spf_pending_filter u_filter (
    .clk             (clk),
    .reset_n         (reset_n),
    .tables_clear    (tables_clear),
    .scan_en         (scan_en),
    .store_index     (store_index),
    .store_valid     (store_valid),
    .store_ptag      (store_ptag),
    .snoop_set       (look_line[6:0]),
    .snoop_valid     (snoop_valid),
    .snoop_in_flight (snoop_in_flight),
    .snoop_ptag      (snoop_ptag),
    .issue_set       (issue_set),
    .issue_valid     (issue_valid),
    .issue_ptag      (issue_ptag),
    .port_set        (port_q.set),
    .port_valid      (now_valid),
    .port_in_flight  (now_in_flight),
    .reserve         (reserve),
    .reserve_set     (reserve_line[6:0]),
    .reserve_way     (reserve_way),
    .reserve_ptag    (reserve_line[10:7]),
    .grant_update    (grant_update),
    .grant_set       (grant_set),
    .grant_way       (grant_way),
    .grant_pending   (grant_pending),
    .clear           (clear),
    .clear_set       (port_q.set),
    .clear_way       (clear_way)
  );

  // store heads look up their set
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      head_valid[h] = queue_count_q[h] != 2'd0;
      head_line[h] = queue_line_q[h][0];
      for (int w = 0; w < 4; w++) begin
        head_hit[h][w] = store_valid[h][w] & (store_ptag[h][w] == head_line[h][10:7]) & !queue_stale_q[h][0];
      end
      head_blocked[h] = 1'b0;
      for (int j = 0; j < WAIT_DEPTH; j++) begin
        if (wait_valid[j] && wait_line[j] == head_line[h]) begin
          head_blocked[h] = 1'b1;
        end
      end
      store_request[h] = head_valid[h] & (|head_hit[h]) & !head_blocked[h];
      store_priority[h] = store_request[h] & (wait_q[h] == 2'd2);
    end
  end

  // snoop lookup: pending ways with the partial tag
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      look_ways[w] = snoop_valid[w] & !snoop_in_flight[w] & (snoop_ptag[w] == look_line[10:7]);
    end
  end

  assign look_hit = |look_ways;
  assign snoop_request = look_request & look_hit;
  // the memory test owns the macros, so the sweep rests from the quiesce on
  assign sweep_request = (cfg.max_age != 4'd0) & !mbist_quiesce;

  // macro read port: a store lookup that has waited two cycles, then the
  // snoop, then stores, then the sweep
  always_comb begin
    grant_store = 2'b00;
    grant_snoop = 1'b0;
    grant_sweep = 1'b0;
    if (store_priority[0]) begin
      grant_store[0] = 1'b1;
    end else if (store_priority[1]) begin
      grant_store[1] = 1'b1;
    end else if (snoop_request) begin
      grant_snoop = 1'b1;
    end else if (store_request[0]) begin
      grant_store[0] = 1'b1;
    end else if (store_request[1]) begin
      grant_store[1] = 1'b1;
    end else if (sweep_request) begin
      grant_sweep = 1'b1;
    end
  end

  assign look_granted = grant_snoop;

  always_comb begin
    port_next = '0;
    port_next.valid = |grant_store | grant_snoop | grant_sweep;
    if (grant_store[0]) begin
      port_next.kind = KIND_STORE;
      port_next.line = head_line[0];
      port_next.set = head_line[0][6:0];
      port_next.hit = head_hit[0];
      port_next.forwarded = head_forwarded[0];
    end else if (grant_store[1]) begin
      port_next.kind = KIND_STORE;
      port_next.line = head_line[1];
      port_next.set = head_line[1][6:0];
      port_next.hit = head_hit[1];
      port_next.forwarded = head_forwarded[1];
    end else if (grant_snoop) begin
      port_next.kind = KIND_SNOOP;
      port_next.line = look_line;
      port_next.set = look_line[6:0];
      port_next.hit = look_ways;
      port_next.release_ok = look_release;
    end else if (grant_sweep) begin
      port_next.kind = KIND_SWEEP;
      port_next.set = sweep_set_q;
      port_next.hit = 4'b1111;
      port_next.max_age = cfg.max_age;
    end
  end

  assign bank_read_enable = port_next.valid;
  assign bank_read_addr = port_next.set;

  always_ff @(posedge clk) begin
    if (!reset_n || tables_clear) begin
      port_q <= '0;
    end else begin
      port_q <= port_next;
    end
  end

  // port stage: tag compares against the rows read at the last edge. A way
  // counts only if it was valid at the lookup and still is: a way reserved at
  // the read edge was free at the lookup, and its row read back old data. A
  // sweep visit is judged by the age limit under which it was granted, so that
  // a new AGE value never meets a read granted under the old one.
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      tag_equal[w] = bank_read_data[w][PE_TAG_LSB +: PENDING_TAG_W] == port_q.line[LINE_W-1:7];
      match[w] = port_q.valid & port_q.hit[w] & now_valid[w] & tag_equal[w];
      consume_way[w] = (port_q.kind == KIND_STORE) & match[w] & !now_in_flight[w];
      mark_way[w] = (port_q.kind == KIND_STORE) & match[w] & now_in_flight[w];
      release_way[w] = (port_q.kind == KIND_SNOOP) & match[w] & !now_in_flight[w] & port_q.release_ok;
      aged_way[w] = port_q.valid & (port_q.kind == KIND_SWEEP) & now_valid[w] & !now_in_flight[w] &
                    (8'(epoch_q - bank_read_data[w][PE_EPOCH_LSB +: EPOCH_W]) > {4'd0, port_q.max_age});
    end
  end

  // one way at most matches a line; the sweep frees one aged way a visit
  assign clear_ways = consume_way | release_way | aged_way;
  assign clear = |clear_ways;

  always_comb begin
    clear_way = 2'd0;
    for (int w = 3; w >= 0; w--) begin
      if (clear_ways[w]) begin
        clear_way = 2'(w);
      end
    end
  end

  always_comb begin
    aged_more = 1'b0;
    for (int a = 0; a < 4; a++) begin
      for (int b = a + 1; b < 4; b++) begin
        if (aged_way[a] && aged_way[b]) begin
          aged_more = 1'b1;
        end
      end
    end
  end

  assign mark_written = |mark_way;

  always_comb begin
    mark_tag = '0;
    for (int w = 0; w < 4; w++) begin
      if (mark_way[w]) begin
        mark_tag = bank_read_data[w][PE_TRACKER_LSB +: TAG_W];
      end
    end
  end

  assign read_released = |release_way;

  // half queues: pop the head, then append the pair, lane 0 first
  always_comb begin
    logic [1:0] push;
    logic [1:0] count;

    for (int h = 0; h < 2; h++) begin
      pop[h] = head_valid[h] & (!(|head_hit[h]) | grant_store[h]);
    end

    push = {2{pair_take}} & pair_consume;

    queue_line_next = queue_line_q;
    queue_forwarded_next = queue_forwarded_q | queue_forward;
    queue_stale_next = queue_stale_q | queue_stale;
    for (int h = 0; h < 2; h++) begin
      count = queue_count_q[h];
      if (pop[h]) begin
        for (int j = 0; j < HALF_DEPTH - 1; j++) begin
          queue_line_next[h][j] = queue_line_q[h][j + 1];
          queue_forwarded_next[h][j] = queue_forwarded_q[h][j + 1] | queue_forward[h][j + 1];
          queue_stale_next[h][j] = queue_stale_q[h][j + 1] | queue_stale[h][j + 1];
        end
        count = count - 2'd1;
      end
      for (int i = 0; i < 2; i++) begin
        if (push[i] && pair_line[i][6] == h[0]) begin
          queue_line_next[h][count] = pair_line[i];
          queue_forwarded_next[h][count] = pair_forwarded[i] | forward_main[i];
          queue_stale_next[h][count] = pair_stale[i] | stale_main[i];
          count = count + 2'd1;
        end
      end
      queue_count_next[h] = count;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || tables_clear) begin
      queue_count_q <= '0;
      wait_q <= '0;
      consume_ready <= 1'b0;
    end else begin
      queue_count_q <= queue_count_next;
      for (int h = 0; h < 2; h++) begin
        if (pop[h]) begin
          wait_q[h] <= 2'd0;
        end else if (store_request[h] && wait_q[h] != 2'd2) begin
          wait_q[h] <= wait_q[h] + 2'd1;
        end
      end
      consume_ready <= (queue_count_next[0] <= 2'd1) & (queue_count_next[1] <= 2'd1);
    end
  end

  always_ff @(posedge clk) begin
    queue_line_q <= queue_line_next;
    queue_forwarded_q <= queue_forwarded_next;
    queue_stale_q <= queue_stale_next;
  end

  // line compares against every store that has not finished its check
  function automatic logic store_in_pipeline(input logic [LINE_W-1:0] line);
    logic found;
    found = 1'b0;
    for (int i = 0; i < 2; i++) begin
      found = found | (pair_consume[i] & !pair_stale[i] & (pair_line[i] == line));
      found = found | (skid_consume[i] & !skid_stale[i] & (skid_line[i] == line));
    end
    for (int h = 0; h < 2; h++) begin
      for (int j = 0; j < HALF_DEPTH; j++) begin
        found = found | ((2'(j) < queue_count_q[h]) & !queue_stale_q[h][j] & (queue_line_q[h][j] == line));
      end
    end
    found = found | (port_q.valid & (port_q.kind == KIND_STORE) & (port_q.line == line));
    return found;
  endfunction

  assign snoop_in_store_match = snoop_in_valid & store_in_pipeline(snoop_in_line);

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      main_grant_match[i] = pair_consume[i] & !pair_stale[i] & (pair_line[i] == grant_line);
      skid_grant_match[i] = skid_consume[i] & !skid_stale[i] & (skid_line[i] == grant_line);
    end
    for (int h = 0; h < 2; h++) begin
      for (int j = 0; j < HALF_DEPTH; j++) begin
        queue_grant_match[h][j] = (2'(j) < queue_count_q[h]) & !queue_stale_q[h][j] & (queue_line_q[h][j] == grant_line);
      end
    end
    port_grant_match = port_q.valid & (port_q.kind == KIND_STORE) & (port_q.line == grant_line);
  end

  assign grant_store_match = (|main_grant_match) | (|skid_grant_match) | (|queue_grant_match) | port_grant_match;

  // A grant that decided from a store still here marks it, and the store then
  // counts as having found its line in flight when its check ends.
  assign forward_main = {2{grant_update}} & main_grant_match;
  assign forward_skid = {2{grant_update}} & skid_grant_match;
  assign queue_forward = {2{{HALF_DEPTH{grant_update}}}} & queue_grant_match;

  // A reservation makes the stores of its line that have not looked up yet
  // stale. They were taken before the request existed, so they leave the check
  // without effect.
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      stale_main[i] = reserve & pair_consume[i] & !pair_stale[i] & (pair_line[i] == reserve_line);
      stale_skid[i] = reserve & skid_consume[i] & !skid_stale[i] & (skid_line[i] == reserve_line);
    end
    for (int h = 0; h < 2; h++) begin
      for (int j = 0; j < HALF_DEPTH; j++) begin
        queue_stale[h][j] = reserve & (2'(j) < queue_count_q[h]) & (queue_line_q[h][j] == reserve_line);
      end
    end
  end

  for (genvar h = 0; h < 2; h++) begin : g_head
    assign head_forwarded[h] = queue_forwarded_q[h][0] | queue_forward[h][0];
    assign head_done_marked[h] = pop[h] & !grant_store[h] & head_forwarded[h];
  end

  // epochs
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cycle_q <= '0;
    end else begin
      cycle_q <= cycle_q + 21'd1;
    end
  end

  assign epoch_mask = ~(21'h1fffff << (cfg.epoch_shift + 5'd6));
  assign epoch_tick = (cycle_q & epoch_mask) == epoch_mask;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      epoch_q <= '0;
    end else if (epoch_tick) begin
      epoch_q <= epoch_q + 8'd1;
    end
  end

  // sweep: a set with more than one aged way is visited again
  always_ff @(posedge clk) begin
    if (!reset_n || tables_clear) begin
      sweep_set_q <= '0;
    end else if (aged_more) begin
      sweep_set_q <= port_q.set;
    end else if (grant_sweep) begin
      sweep_set_q <= sweep_set_q + 7'd1;
    end
  end

  // reservation: the only macro write
  always_comb begin
    bank_write_enable = 4'b0000;
    bank_write_enable[reserve_way] = reserve;
  end

  assign bank_write_addr = reserve_line[6:0];

  always_comb begin
    bank_write_data = '0;
    bank_write_data[PE_TAG_LSB +: PENDING_TAG_W] = reserve_line[LINE_W-1:7];
    bank_write_data[PE_STREAM_LSB +: STREAM_W] = reserve_stream;
    bank_write_data[PE_TRACKER_LSB +: TAG_W] = reserve_tag;
    bank_write_data[PE_EPOCH_LSB +: EPOCH_W] = epoch_q;
  end

  // the half queues never overflow
  assert property (@(posedge clk) disable iff (!reset_n || tables_clear)
    32'(queue_count_q[0]) - 32'(pop[0]) + 32'({pair_take & pair_consume[0] & !pair_line[0][6]}) +
      32'({pair_take & pair_consume[1] & !pair_line[1][6]}) <= HALF_DEPTH);
  assert property (@(posedge clk) disable iff (!reset_n || tables_clear)
    32'(queue_count_q[1]) - 32'(pop[1]) + 32'({pair_take & pair_consume[0] & pair_line[0][6]}) +
      32'({pair_take & pair_consume[1] & pair_line[1][6]}) <= HALF_DEPTH);

  assign consume_idle = (queue_count_q == '0) & !(port_q.valid & (port_q.kind == KIND_STORE));

  // events
  assign stores_consumed_pending = {1'b0, |consume_way};

  // every store that found its line in flight, or was marked by a grant, once
  assign stores_marked_in_flight = {1'b0, head_done_marked[0]} + {1'b0, head_done_marked[1]} +
                                   {1'b0, port_q.valid & (port_q.kind == KIND_STORE) &
                                          (port_q.forwarded | (|mark_way))};
  assign lines_aged_out = |aged_way;

endmodule
