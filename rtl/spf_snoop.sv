// Snoop resolver. In the cycle after the port takes a snoop, we compare it with
// the tracker and with the stores still in the consume pipeline, and a partial
// hit on a pending way of its filter set asks for the macro read port. A snoop
// that loses the port waits in order in a short queue. Nothing else delays a
// lookup: answers wait instead, in an answer queue ahead of the two-entry
// buffer that snp_rsp_ready loads, and leave in acceptance order. The ready
// counts every snoop between acceptance and answer against the queue's room.
module spf_snoop
  import spf_pkg::*;
#(
  parameter int WAIT_DEPTH = 3,
  parameter int ANSWER_DEPTH = 5
) (
  input  logic                              clk,
  input  logic                              reset_n,
  input  logic                              tables_clear,
  input  logic                              mbist_hold_snoops,

  // snoop port
  input  logic                              snp_req_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SNP_REQ_W-1:0]              snp_req_data,          // every kind is handled alike
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                              ready_q,

  // answer port
  output logic                              snp_rsp_valid,
  input  logic                              snp_rsp_ready,
  output logic [SNP_RSP_W-1:0]              snp_rsp_data,

  // input register, to the tracker CAM and the store compares
  output logic                              in_valid,
  output logic [LINE_W-1:0]                 in_line,
  input  logic                              cam_hit,
  input  logic                              in_store_match,

  // lookup
  output logic                              look_request,
  output logic [LINE_W-1:0]                 look_line,
  output logic                              look_release,
  input  logic                              look_hit,
  input  logic                              look_granted,
  input  logic                              read_released,

  // waiting snoops that will still look up
  output logic [WAIT_DEPTH-1:0]             wait_valid,
  output logic [WAIT_DEPTH-1:0][LINE_W-1:0] wait_line,

  // a reservation answers waiting snoops of its line "miss"
  input  logic                              reserve,
  input  logic [LINE_W-1:0]                 reserve_line,

  output logic                              drained,

  // events
  output logic                              snoops_received,
  output logic                              snoops_released,
  output logic                              snoops_in_flight
);

  typedef struct packed {
    logic [SNOOP_TAG_W-1:0] tag;
    logic [LINE_W-1:0]      line;
    logic                   cam_hit;
    logic                   miss;
  } waiting_t;

  typedef struct packed {
    logic [SNOOP_TAG_W-1:0] tag;
    logic [3:0]             result;
  } answer_t;

  localparam int WAIT_COUNT_W = $clog2(WAIT_DEPTH + 1);
  localparam int ANSWER_COUNT_W = $clog2(ANSWER_DEPTH + 1);

  // snoops held between acceptance and answer: the answer queue and the buffer
  localparam int HELD_LIMIT = ANSWER_DEPTH + 2;

  // input register
  logic                    in_q;
  logic [SNOOP_TAG_W-1:0]  in_tag_q;
  logic [LINE_W-1:0]       in_line_q;
  logic                    accept;

  // wait queue; miss is set for a snoop answered "miss" without a lookup
  waiting_t [WAIT_DEPTH-1:0] wait_q;
  logic [WAIT_COUNT_W-1:0]   wait_count_q;

  // read stage
  logic                    read_q;
  logic [SNOOP_TAG_W-1:0]  read_tag_q;
  logic                    read_cam_q;
  logic                    read_miss_q;
  logic                    read_port_q;

  // answer queue and the answer buffer
  answer_t [ANSWER_DEPTH-1:0] resolved_q;
  logic [ANSWER_COUNT_W-1:0]  resolved_count_q;
  answer_t                 head_q;
  logic                    head_valid_q;
  answer_t                 skid_q;
  logic                    skid_valid_q;

  logic                    from_wait;
  logic                    look_valid;
  logic [SNOOP_TAG_W-1:0]  look_tag;
  logic                    look_cam;
  logic                    look_miss;
  logic                    look_moves;
  logic                    read_needed;
  answer_t                 read_answer;
  logic                    push_answer;
  logic                    head_load;
  logic [31:0]             held;

  // input register
  assign accept = snp_req_valid & ready_q;

  always_ff @(posedge clk) begin
    if (!reset_n || tables_clear) begin
      in_q <= 1'b0;
    end else begin
      in_q <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      in_tag_q <= snp_req_data[SNP_TAG_LSB +: SNOOP_TAG_W];
      in_line_q <= snp_req_data[SNP_LINE_LSB +: LINE_W];
    end
  end

  assign in_valid = in_q;
  assign in_line = in_line_q;

  // lookup: the oldest waiting snoop, else the input register
  assign from_wait = wait_count_q != '0;
  assign look_valid = from_wait | in_q;
  assign look_line = from_wait ? wait_q[0].line : in_line_q;
  assign look_tag = from_wait ? wait_q[0].tag : in_tag_q;
  assign look_cam = from_wait ? wait_q[0].cam_hit : cam_hit;
  assign look_miss = from_wait ? wait_q[0].miss : in_store_match;

  // The input register asks for the port before its CAM and store compares
  // are known, to keep them off the macro address path; look_release then
  // stops a release when either hits.
  assign look_request = look_valid & !(from_wait & (wait_q[0].cam_hit | wait_q[0].miss));
  assign look_release = !look_cam & !look_miss;
  assign read_needed = look_request & look_hit;
  assign look_moves = look_valid & (!read_needed | look_granted);

  // wait queue
  always_ff @(posedge clk) begin
    if (!reset_n || tables_clear) begin
      wait_count_q <= '0;
    end else begin
      wait_count_q <= wait_count_q - WAIT_COUNT_W'(look_moves & from_wait) + WAIT_COUNT_W'(in_q & !(look_moves & !from_wait));
    end
  end

  always_ff @(posedge clk) begin
    waiting_t [WAIT_DEPTH-1:0] next;
    int                        count;

    next = wait_q;
    count = int'(wait_count_q);
    if (look_moves && from_wait) begin
      for (int j = 0; j < WAIT_DEPTH - 1; j++) begin
        next[j] = wait_q[j + 1];
      end
      count = count - 1;
    end
    if (in_q && !(look_moves && !from_wait) && count < WAIT_DEPTH) begin
      next[count].tag = in_tag_q;
      next[count].line = in_line_q;
      next[count].cam_hit = cam_hit;
      next[count].miss = in_store_match;
    end
    // a snoop accepted before a request for its line never sees that request
    for (int j = 0; j < WAIT_DEPTH; j++) begin
      if (reserve && next[j].line == reserve_line) begin
        next[j].miss = 1'b1;
      end
    end
    wait_q <= next;
  end

  for (genvar j = 0; j < WAIT_DEPTH; j++) begin : g_wait
    assign wait_valid[j] = (WAIT_COUNT_W'(j) < wait_count_q) & !wait_q[j].cam_hit & !wait_q[j].miss;
    assign wait_line[j] = wait_q[j].line;
  end

  // read stage
  always_ff @(posedge clk) begin
    if (!reset_n || tables_clear) begin
      read_q <= 1'b0;
    end else begin
      read_q <= look_moves;
    end
  end

  always_ff @(posedge clk) begin
    if (look_moves) begin
      read_tag_q <= look_tag;
      read_cam_q <= look_cam;
      read_miss_q <= look_miss;
      read_port_q <= look_granted;
    end
  end

  always_comb begin
    read_answer.tag = read_tag_q;
    if (read_cam_q) begin
      read_answer.result = RESULT_IN_FLIGHT;
    end else if (!read_miss_q && read_port_q && read_released) begin
      read_answer.result = RESULT_RELEASED;
    end else begin
      read_answer.result = RESULT_MISS;
    end
  end

  // answer queue, then the answer buffer while its skid entry is free
  assign push_answer = (resolved_count_q != '0) & !skid_valid_q;

  always_ff @(posedge clk) begin
    if (!reset_n || tables_clear) begin
      resolved_count_q <= '0;
    end else begin
      resolved_count_q <= resolved_count_q - ANSWER_COUNT_W'(push_answer) + ANSWER_COUNT_W'(read_q);
    end
  end

  always_ff @(posedge clk) begin
    answer_t [ANSWER_DEPTH-1:0] next;
    int                         count;

    next = resolved_q;
    count = int'(resolved_count_q);
    if (push_answer) begin
      for (int j = 0; j < ANSWER_DEPTH - 1; j++) begin
        next[j] = resolved_q[j + 1];
      end
      count = count - 1;
    end
    if (read_q && count < ANSWER_DEPTH) begin
      next[count] = read_answer;
    end
    resolved_q <= next;
  end

  assign head_load = !head_valid_q | snp_rsp_ready;

  always_ff @(posedge clk) begin
    if (!reset_n || tables_clear) begin
      head_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else if (head_load) begin
      head_valid_q <= skid_valid_q | push_answer;
      skid_valid_q <= 1'b0;
    end else if (push_answer) begin
      skid_valid_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_q <= skid_valid_q ? skid_q : resolved_q[0];
    end
    if (!head_load && push_answer) begin
      skid_q <= resolved_q[0];
    end
  end

  assign snp_rsp_valid = head_valid_q;
  always_comb begin
    snp_rsp_data = '0;
    snp_rsp_data[RSP_TAG_LSB +: SNOOP_TAG_W] = head_q.tag;
    snp_rsp_data[RSP_RESULT_LSB +: 4] = head_q.result;
  end

  // Ready: room in the wait queue and among the held snoops for this snoop
  // and one more, as if none left. Both rooms are found from registers for
  // either value of accept, so the snoop valid input only selects between
  // them on its short path from the pin.
  logic room_taken;
  logic room_idle;

  assign held = 32'(in_q) + 32'(wait_count_q) + 32'(read_q) + 32'(resolved_count_q) +
                32'(head_valid_q) + 32'(skid_valid_q);
  assign room_taken = (32'(wait_count_q) + 32'(in_q) <= WAIT_DEPTH - 2) & (held <= HELD_LIMIT - 2);
  assign room_idle = (32'(wait_count_q) + 32'(in_q) <= WAIT_DEPTH - 1) & (held <= HELD_LIMIT - 1);

  always_ff @(posedge clk) begin
    if (!reset_n || tables_clear) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= !mbist_hold_snoops & (accept ? room_taken : room_idle);
    end
  end

  assign drained = !in_q & (wait_count_q == '0) & !read_q & (resolved_count_q == '0) &
                   !head_valid_q & !skid_valid_q;

  // the ready leaves room in every stage
  assert property (@(posedge clk) disable iff (!reset_n || tables_clear)
    in_q && !(look_moves && !from_wait) |->
      32'(wait_count_q) - 32'(look_moves && from_wait) < WAIT_DEPTH);
  assert property (@(posedge clk) disable iff (!reset_n || tables_clear)
    read_q |-> 32'(resolved_count_q) - 32'(push_answer) < ANSWER_DEPTH);
  assert property (@(posedge clk) disable iff (!reset_n || tables_clear)
    held <= HELD_LIMIT);

  // events
  assign snoops_received = accept;
  assign snoops_released = read_q & (read_answer.result == RESULT_RELEASED);
  assign snoops_in_flight = read_q & read_cam_q;

endmodule
