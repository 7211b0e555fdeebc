// Event counters and their snapshot for the APB side
//
// Twenty 32-bit counters add the event counts that the units report, one cycle
// later, and wrap. A snapshot request from the APB side copies all counters at
// one edge into snapshot registers, which the APB side reads as held data. The
// copy is made when the synchronized request rises, and the acknowledge level
// follows the request. A core reset leaves the snapshot as it is, so the APB
// side never reads it while it changes. Both resets together clear a valid
// flag instead of the 640 snapshot bits, and the APB side reads 0 without it.
module spf_counters
  import spf_pkg::*;
(
  input  logic                           clk,
  input  logic                           reset_n,
  input  logic                           full_reset,
  input  spf_events_t                    events,

  // snapshot crossing
  input  logic                           snapshot_request,
  output logic                           snapshot_ack,
  output logic [NUM_COUNTERS-1:0][31:0]  snapshot,
  output logic                           snapshot_valid,

  input  logic                           scan_en
);

  spf_events_t                   events_q;
  logic [NUM_COUNTERS-1:0][31:0] increment;
  logic [NUM_COUNTERS-1:0][31:0] count;
  logic                          request_sync;
  logic                          take;
  logic                          snapshot_clk;

  // event register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      events_q <= '0;
    end else begin
      events_q <= events;
    end
  end

  // increments in counter order
  assign increment[0] = 32'(events_q.stores_accepted);
  assign increment[1] = 32'(events_q.stores_trained);
  assign increment[2] = 32'(events_q.candidates_generated);
  assign increment[3] = 32'(events_q.candidates_dropped_full);
  assign increment[4] = 32'(events_q.candidates_dropped_duplicate);
  assign increment[5] = 32'(events_q.issue_dropped_match);
  assign increment[6] = 32'(events_q.issue_dropped_no_way);
  assign increment[7] = 32'(events_q.requests_issued);
  assign increment[8] = 32'(events_q.grants_received);
  assign increment[9] = 32'(events_q.grants_stray);
  assign increment[10] = 32'(events_q.lines_made_pending);
  assign increment[11] = 32'(events_q.grants_dropped);
  assign increment[12] = 32'(events_q.stores_consumed_pending);
  assign increment[13] = 32'(events_q.stores_marked_in_flight);
  assign increment[14] = 32'(events_q.snoops_received);
  assign increment[15] = 32'(events_q.snoops_released);
  assign increment[16] = 32'(events_q.snoops_in_flight);
  assign increment[17] = 32'(events_q.lines_aged_out);
  assign increment[18] = 32'(events_q.throttle_stall_cycles);
  assign increment[19] = 32'(events_q.mbist_runs);

  // counters
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count <= '0;
    end else begin
      for (int index = 0; index < NUM_COUNTERS; index++) begin
        count[index] <= count[index] + increment[index];
      end
    end
  end

  // snapshot request and acknowledge
  spf_sync u_request_sync (
    .clk      (clk),
    .async_in (snapshot_request),
    .sync_out (request_sync)
  );

  always_ff @(posedge clk) begin
    snapshot_ack <= request_sync;
  end

  assign take = request_sync & ~snapshot_ack;

  spf_clock_gate u_snapshot_gate (
    .clk       (clk),
    .enable    (take),
    .scan_en   (scan_en),
    .gated_clk (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot <= count;
  end

  always_ff @(posedge clk) begin
    if (full_reset) begin
      snapshot_valid <= 1'b0;
    end else if (take) begin
      snapshot_valid <= 1'b1;
    end
  end

endmodule
