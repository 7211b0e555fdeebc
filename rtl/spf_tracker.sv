// In-flight tracker, one entry a request from its reservation to its grant.
// The snoop CAM compares the snoop input register with every entry and sets
// the snooped flag of the lowest hit. A grant is decided in the cycle after the
// fill port takes it, and it also counts the stores still in the consume
// pipeline and a snoop taken in its own cycle as having set their flags.
module spf_tracker
  import spf_pkg::*;
#(
  parameter int TRACKER_DEPTH = 40
) (
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic                    tables_clear,
  input  logic                    scan_en,

  // fill port
  input  logic                    fill_valid,
  input  logic [FILL_DATA_W-1:0]  fill_data,
  output logic                    fill_ready_q,

  // allocation
  output logic                    free_any,
  output logic [TAG_W-1:0]        free_tag,
  input  logic                    allocate,
  input  logic [LINE_W-1:0]       allocate_line,
  input  logic [1:0]              allocate_way,

  // snoop CAM
  input  logic                    cam_valid,
  input  logic [LINE_W-1:0]       cam_line,
  output logic                    cam_hit,

  // grant
  output logic [LINE_W-1:0]       grant_line,
  input  logic                    grant_store_match,
  output logic                    grant_update,
  output logic [6:0]              grant_set,
  output logic [1:0]              grant_way,
  output logic                    grant_pending,

  // written flag from the consume check
  input  logic                    mark_written,
  input  logic [TAG_W-1:0]        mark_tag,

  output logic                    empty,

  // events
  output logic                    grants_received,
  output logic                    grants_stray,
  output logic                    lines_made_pending,
  output logic                    grants_dropped
);

  logic [TRACKER_DEPTH-1:0]              valid_q;
  logic [TRACKER_DEPTH-1:0][LINE_W-1:0]  line_q;
  logic [TRACKER_DEPTH-1:0][1:0]         way_q;
  logic [TRACKER_DEPTH-1:0]              written_q;
  logic [TRACKER_DEPTH-1:0]              snooped_q;

  logic                                  fill_q;
  logic [FILL_DATA_W-1:0]                fill_data_q;

  logic [TRACKER_DEPTH-1:0]              cam_match;
  logic [TRACKER_DEPTH-1:0]              cam_first;
  logic [TRACKER_DEPTH-1:0]              free_first;
  logic [TRACKER_DEPTH-1:0]              allocate_entry;

  // views by tag; tags past the depth read as free entries
  localparam int TAGS = 1 << TAG_W;

  logic [TAGS-1:0]                       valid_tag;
  logic [TAGS-1:0]                       written_tag;
  logic [TAGS-1:0]                       snooped_tag;
  logic [TAGS-1:0][LINE_W-1:0]           line_tag;
  logic [TAGS-1:0][1:0]                  way_tag;

  logic [TAG_W-1:0]                      grant_tag;
  logic [1:0]                            grant_status;
  logic                                  grant_ok;
  logic                                  grant_written;
  logic                                  grant_snooped;
  logic                                  grant_snoop_now;

  // fill input register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fill_q <= 1'b0;
      fill_ready_q <= 1'b0;
    end else begin
      fill_q <= fill_valid & fill_ready_q;
      fill_ready_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_valid) begin
      fill_data_q <= fill_data;
    end
  end

  assign grant_tag = fill_data_q[FILL_TAG_LSB +: TAG_W];
  assign grant_status = fill_data_q[FILL_STATUS_LSB +: 2];
  assign grant_line = fill_data_q[FILL_LINE_LSB +: LINE_W];

  // lowest free entry
  always_comb begin
    free_first = '0;
    free_tag = '0;
    for (int i = TRACKER_DEPTH - 1; i >= 0; i--) begin
      if (!valid_q[i]) begin
        free_first = '0;
        free_first[i] = 1'b1;
        free_tag = TAG_W'(i);
      end
    end
  end

  assign free_any = !(&valid_q);
  assign allocate_entry = allocate ? free_first : '0;

  // snoop CAM, lowest hit first
  always_comb begin
    for (int i = 0; i < TRACKER_DEPTH; i++) begin
      cam_match[i] = valid_q[i] & (line_q[i] == cam_line);
    end
    cam_first = '0;
    for (int i = TRACKER_DEPTH - 1; i >= 0; i--) begin
      if (cam_match[i]) begin
        cam_first = '0;
        cam_first[i] = 1'b1;
      end
    end
  end

  assign cam_hit = cam_valid & (|cam_match);

  always_comb begin
    valid_tag = '0;
    written_tag = '0;
    snooped_tag = '0;
    line_tag = '0;
    way_tag = '0;
    for (int i = 0; i < TRACKER_DEPTH; i++) begin
      valid_tag[i] = valid_q[i];
      written_tag[i] = written_q[i];
      snooped_tag[i] = snooped_q[i];
      line_tag[i] = line_q[i];
      way_tag[i] = way_q[i];
    end
  end

  // grant lookup by tag; the snoop taken with the grant is older than it
  assign grant_ok = fill_q & valid_tag[grant_tag] & (line_tag[grant_tag] == grant_line);
  assign grant_written = written_tag[grant_tag] | grant_store_match;
  assign grant_snoop_now = cam_valid & (cam_line == grant_line);
  assign grant_snooped = snooped_tag[grant_tag] | grant_snoop_now;

  assign grant_update = grant_ok;
  assign grant_set = grant_line[6:0];
  assign grant_way = way_tag[grant_tag];
  assign grant_pending = (grant_status == STATUS_GRANTED) & !grant_written & !grant_snooped;

  // entry flags
  always_ff @(posedge clk) begin
    if (!reset_n || tables_clear) begin
      valid_q <= '0;
      written_q <= '0;
      snooped_q <= '0;
    end else begin
      for (int i = 0; i < TRACKER_DEPTH; i++) begin
        if (allocate_entry[i]) begin
          valid_q[i] <= 1'b1;
          written_q[i] <= 1'b0;
          snooped_q[i] <= 1'b0;
        end else begin
          if (grant_ok && grant_tag == TAG_W'(i)) begin
            valid_q[i] <= 1'b0;
          end
          if (mark_written && mark_tag == TAG_W'(i)) begin
            written_q[i] <= 1'b1;
          end
          if (cam_valid && cam_first[i]) begin
            snooped_q[i] <= 1'b1;
          end
        end
      end
    end
  end

  // line and way load only at allocation
  for (genvar i = 0; i < TRACKER_DEPTH; i++) begin : g_entry
    logic              entry_clk;
    logic [LINE_W-1:0] entry_line_q;
    logic [1:0]        entry_way_q;

    spf_clock_gate u_gate (
      .clk       (clk),
      .enable    (allocate_entry[i]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_line_q <= allocate_line;
      entry_way_q <= allocate_way;
    end

    assign line_q[i] = entry_line_q;
    assign way_q[i] = entry_way_q;
  end

  assign empty = !(|valid_q);

  // one entry a line; the tables are arguments so that the assertion samples them
  function automatic logic line_in_use(input logic [TRACKER_DEPTH-1:0]             valid,
                                       input logic [TRACKER_DEPTH-1:0][LINE_W-1:0] lines,
                                       input logic [LINE_W-1:0]                    line);
    logic found;
    found = 1'b0;
    for (int i = 0; i < TRACKER_DEPTH; i++) begin
      found = found | (valid[i] & (lines[i] == line));
    end
    return found;
  endfunction

  // A scan_en cycle opens every clock gate and loses the table, so the checks
  // rest until the reset that must follow it.
  assert property (@(posedge clk) disable iff (!reset_n || tables_clear || scan_en)
    allocate |-> !line_in_use(valid_q, line_q, allocate_line));
  assert property (@(posedge clk) disable iff (!reset_n || tables_clear || scan_en) allocate |-> free_any);

  // events
  assign grants_received = fill_q;
  assign grants_stray = fill_q & !grant_ok;
  assign lines_made_pending = grant_ok & grant_pending;
  assign grants_dropped = grant_ok & !grant_pending;

endmodule
