// Issue unit. The oldest candidate is dropped when a valid way of its pending
// set has its partial tag, which covers every line in flight, or when no way
// is free. Otherwise it reserves the lowest free tracker entry and way once a
// token is there, and because the check and the reservation share a cycle the
// next candidate already sees the reserved way.
module spf_issue
  import spf_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset_n,
  input  logic                         tables_clear,
  input  logic                         mbist_quiesce,

  // candidate queue head
  input  logic                         cand_valid,
  input  logic [LINE_W-1:0]            cand_line,
  input  logic [STREAM_W-1:0]          cand_stream,
  output logic                         cand_pop,

  // filter check
  output logic [6:0]                   issue_set,
  input  logic [3:0]                   way_valid,
  input  logic [3:0][PARTIAL_TAG_W-1:0] way_ptag,

  // tracker and throttle
  input  logic                         free_any,
  input  logic [TAG_W-1:0]             free_tag,
  input  logic                         token,

  // reservation
  output logic                         reserve,
  output logic [1:0]                   reserve_way,
  output logic [LINE_W-1:0]            reserve_line,
  output logic [STREAM_W-1:0]          reserve_stream,
  output logic [TAG_W-1:0]             reserve_tag,

  // L2 request port
  output logic                         l2_req_valid,
  input  logic                         l2_req_ready,
  output logic [REQ_DATA_W-1:0]        l2_req_data,


  // events
  output logic                         issue_dropped_match,
  output logic                         issue_dropped_no_way,
  output logic                         requests_issued,
  output logic                         throttle_stall_cycles
);

  logic                    issue_q;
  logic [LINE_W-1:0]       line_q;
  logic [STREAM_W-1:0]     stream_q;

  logic [3:0]              ptag_hit;
  logic                    match;
  logic                    way_free;
  logic                    drop;
  logic                    leave;

  logic                    head_q;
  logic [REQ_DATA_W-1:0]   head_data_q;
  logic                    skid_q;
  logic [REQ_DATA_W-1:0]   skid_data_q;
  logic [REQ_DATA_W-1:0]   request;
  logic                    head_load;

  // filter check of the candidate in the register
  assign issue_set = line_q[6:0];

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      ptag_hit[w] = way_valid[w] & (way_ptag[w] == line_q[10:7]);
    end
  end

  assign match = |ptag_hit;
  assign way_free = !(&way_valid);

  always_comb begin
    reserve_way = 2'd0;
    for (int w = 3; w >= 0; w--) begin
      if (!way_valid[w]) begin
        reserve_way = 2'(w);
      end
    end
  end

  assign drop = issue_q & (match | !way_free);
  assign reserve = issue_q & !match & way_free & free_any & token & !skid_q & !mbist_quiesce;
  assign leave = drop | reserve;
  assign cand_pop = cand_valid & (!issue_q | leave);

  assign reserve_line = line_q;
  assign reserve_stream = stream_q;
  assign reserve_tag = free_tag;

  always_ff @(posedge clk) begin
    if (!reset_n || tables_clear) begin
      issue_q <= 1'b0;
    end else if (cand_pop) begin
      issue_q <= 1'b1;
    end else if (leave) begin
      issue_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (cand_pop) begin
      line_q <= cand_line;
      stream_q <= cand_stream;
    end
  end

  // request buffer: two entries, the head loaded by l2_req_ready
  always_comb begin
    request = '0;
    request[REQ_OPCODE_LSB +: 2] = OPCODE_RFO;
    request[REQ_TAG_LSB +: TAG_W] = free_tag;
    request[REQ_STREAM_LSB +: STREAM_W] = stream_q;
    request[REQ_LINE_LSB +: LINE_W] = line_q;
  end

  assign head_load = !head_q | l2_req_ready;

  always_ff @(posedge clk) begin
    if (!reset_n || tables_clear) begin
      head_q <= 1'b0;
      skid_q <= 1'b0;
    end else if (head_load) begin
      head_q <= skid_q | reserve;
      skid_q <= 1'b0;
    end else if (reserve) begin
      skid_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_data_q <= skid_q ? skid_data_q : request;
    end
    if (!head_load && reserve) begin
      skid_data_q <= request;
    end
  end

  assign l2_req_valid = head_q;
  assign l2_req_data = head_data_q;

  // events
  assign issue_dropped_match = issue_q & match;
  assign issue_dropped_no_way = issue_q & !match & !way_free;
  assign requests_issued = head_q & l2_req_ready;
  assign throttle_stall_cycles = issue_q & !drop & !token;

endmodule
