// Pending-line filter: valid, in-flight and partial tag of every set and way,
// in flops clocked per set, with a read port per user
module spf_pending_filter
  import spf_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 reset_n,
  input  logic                                 tables_clear,
  input  logic                                 scan_en,

  // store lookups, one a half
  input  logic [1:0][5:0]                      store_index,
  output logic [1:0][3:0]                      store_valid,
  output logic [1:0][3:0][PARTIAL_TAG_W-1:0]   store_ptag,

  // snoop lookup
  input  logic [6:0]                           snoop_set,
  output logic [3:0]                           snoop_valid,
  output logic [3:0]                           snoop_in_flight,
  output logic [3:0][PARTIAL_TAG_W-1:0]        snoop_ptag,

  // issue check
  input  logic [6:0]                           issue_set,
  output logic [3:0]                           issue_valid,
  output logic [3:0][PARTIAL_TAG_W-1:0]        issue_ptag,

  // state of the set whose macro rows are being compared
  input  logic [6:0]                           port_set,
  output logic [3:0]                           port_valid,
  output logic [3:0]                           port_in_flight,

  // reservation
  input  logic                                 reserve,
  input  logic [6:0]                           reserve_set,
  input  logic [1:0]                           reserve_way,
  input  logic [PARTIAL_TAG_W-1:0]             reserve_ptag,

  // grant: in flight becomes pending, or the way is freed
  input  logic                                 grant_update,
  input  logic [6:0]                           grant_set,
  input  logic [1:0]                           grant_way,
  input  logic                                 grant_pending,

  // consumed, released or aged out
  input  logic                                 clear,
  input  logic [6:0]                           clear_set,
  input  logic [1:0]                           clear_way
);

  localparam int SETS = 128;

  logic [SETS-1:0][3:0]                    valid_all;
  logic [SETS-1:0][3:0]                    in_flight_all;
  logic [SETS-1:0][3:0][PARTIAL_TAG_W-1:0] ptag_all;

  for (genvar s = 0; s < SETS; s++) begin : g_set
    logic                            set_enable;
    logic                            set_clk;
    logic [3:0]                      valid_q;
    logic [3:0]                      in_flight_q;
    logic [3:0][PARTIAL_TAG_W-1:0]   ptag_q;

    assign set_enable = !reset_n | tables_clear |
                        (reserve & (reserve_set == 7'(s))) |
                        (grant_update & (grant_set == 7'(s))) |
                        (clear & (clear_set == 7'(s)));

    spf_clock_gate u_gate (
      .clk       (clk),
      .enable    (set_enable),
      .scan_en   (scan_en),
      .gated_clk (set_clk)
    );

    // the three writers never meet on one way: a reservation takes a free way,
    // a grant an in-flight way, a clear a way that was valid at the read
    always_ff @(posedge set_clk) begin
      for (int w = 0; w < 4; w++) begin
        if (!reset_n || tables_clear) begin
          valid_q[w] <= 1'b0;
          in_flight_q[w] <= 1'b0;
        end else if (reserve && reserve_set == 7'(s) && reserve_way == 2'(w)) begin
          valid_q[w] <= 1'b1;
          in_flight_q[w] <= 1'b1;
          ptag_q[w] <= reserve_ptag;
        end else if (grant_update && grant_set == 7'(s) && grant_way == 2'(w)) begin
          if (grant_pending) begin
            in_flight_q[w] <= 1'b0;
          end else begin
            valid_q[w] <= 1'b0;
          end
        end else if (clear && clear_set == 7'(s) && clear_way == 2'(w)) begin
          valid_q[w] <= 1'b0;
        end
      end
    end

    assign valid_all[s] = valid_q;
    assign in_flight_all[s] = in_flight_q;
    assign ptag_all[s] = ptag_q;
  end

  // a reservation takes a free way and keeps partial tags unique in the set
  function automatic logic ptag_in_use(input logic [3:0]                     valid,
                                       input logic [3:0][PARTIAL_TAG_W-1:0] ptags,
                                       input logic [PARTIAL_TAG_W-1:0]      ptag);
    logic found;
    found = 1'b0;
    for (int w = 0; w < 4; w++) begin
      found = found | (valid[w] & (ptags[w] == ptag));
    end
    return found;
  endfunction

  assert property (@(posedge clk) disable iff (!reset_n || tables_clear)
    reserve |-> !valid_all[reserve_set][reserve_way] &&
                !ptag_in_use(valid_all[reserve_set], ptag_all[reserve_set], reserve_ptag));

  // the writers never meet on one way
  assert property (@(posedge clk) disable iff (!reset_n || tables_clear)
    !(reserve && grant_update && reserve_set == grant_set && reserve_way == grant_way));
  assert property (@(posedge clk) disable iff (!reset_n || tables_clear)
    !(reserve && clear && reserve_set == clear_set && reserve_way == clear_way));
  assert property (@(posedge clk) disable iff (!reset_n || tables_clear)
    !(grant_update && clear && grant_set == clear_set && grant_way == clear_way));
  assert property (@(posedge clk) disable iff (!reset_n || tables_clear)
    grant_update |-> valid_all[grant_set][grant_way] && in_flight_all[grant_set][grant_way]);

  // read ports
  for (genvar h = 0; h < 2; h++) begin : g_half
    assign store_valid[h] = valid_all[{h[0], store_index[h]}];
    assign store_ptag[h] = ptag_all[{h[0], store_index[h]}];
  end

  assign snoop_valid = valid_all[snoop_set];
  assign snoop_in_flight = in_flight_all[snoop_set];
  assign snoop_ptag = ptag_all[snoop_set];

  assign issue_valid = valid_all[issue_set];
  assign issue_ptag = ptag_all[issue_set];

  assign port_valid = valid_all[port_set];
  assign port_in_flight = in_flight_all[port_set];

endmodule
