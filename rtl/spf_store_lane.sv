// Store lane, an input register with a skid slot so that ready comes from a
// flop. The two lanes run in step because a store on either lane opens a pair
// slot in both, so their slots and readies are always equal. The main slot is
// the oldest pair and is handed on when pair_take is high.
module spf_store_lane
  import spf_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 tables_clear,
  input  logic                 mbist_quiesce,

  // port
  input  logic                 st_valid,
  input  logic [ST_DATA_W-1:0] st_data,
  input  logic                 other_valid,
  output logic                 ready_q,

  // oldest pair slot
  output logic                 slot_valid,
  output logic                 store_train,
  output logic                 store_consume,
  output logic [LINE_W-1:0]    store_line,
  output logic                 store_forwarded,
  output logic                 store_stale,
  input  logic                 pair_take,

  // younger slot, for the line compares of the consume check
  output logic                 skid_consume,
  output logic                 skid_stale,
  output logic [LINE_W-1:0]    skid_line,

  // a grant took its written flag from the store in a slot
  input  logic                 forward_main,
  input  logic                 forward_skid,

  // a request for the slot's line was reserved after the store
  input  logic                 stale_main,
  input  logic                 stale_skid,

  output logic                 idle,
  output logic                 stores_accepted
);

  typedef struct packed {
    logic              slot;
    logic              store;
    logic              cacheable;
    logic              non_temporal;
    logic              forwarded;
    logic              stale;
    logic [LINE_W-1:0] line;
  } lane_slot_t;

  lane_slot_t main_q;
  lane_slot_t skid_q;
  lane_slot_t main_now;
  lane_slot_t skid_now;
  lane_slot_t incoming;
  logic       accept;
  logic       main_free;

  // port capture
  assign accept = ready_q & (st_valid | other_valid);

  always_comb begin
    incoming.slot = accept;
    incoming.store = accept & st_valid;
    incoming.cacheable = st_data[ST_CACHEABLE];
    incoming.non_temporal = st_data[ST_NON_TEMPORAL];
    incoming.forwarded = 1'b0;
    incoming.stale = 1'b0;
    incoming.line = st_data[ST_LINE_LSB +: LINE_W];
  end

  // slots with this cycle's marks
  always_comb begin
    main_now = main_q;
    main_now.forwarded = main_q.forwarded | forward_main;
    main_now.stale = main_q.stale | stale_main;
    skid_now = skid_q;
    skid_now.forwarded = skid_q.forwarded | forward_skid;
    skid_now.stale = skid_q.stale | stale_skid;
  end

  assign main_free = !main_q.slot | pair_take;

  always_ff @(posedge clk) begin
    if (!reset_n || tables_clear) begin
      main_q <= '0;
      skid_q <= '0;
      ready_q <= 1'b0;
    end else begin
      if (main_free) begin
        if (skid_q.slot) begin
          main_q <= skid_now;
          skid_q <= incoming;
        end else begin
          main_q <= incoming;
          skid_q <= '0;
        end
      end else begin
        main_q <= main_now;
        if (accept) begin
          skid_q <= incoming;
        end else begin
          skid_q <= skid_now;
        end
      end
      ready_q <= !mbist_quiesce & !(main_free ? (skid_q.slot & accept) : (skid_q.slot | accept));
    end
  end

  // pair slot
  assign slot_valid = main_q.slot;
  assign store_consume = main_q.store & main_q.cacheable;
  assign store_train = main_q.store & main_q.cacheable & !main_q.non_temporal;
  assign store_line = main_q.line;
  assign store_forwarded = main_now.forwarded;
  assign store_stale = main_q.stale;
  assign skid_consume = skid_q.store & skid_q.cacheable;
  assign skid_stale = skid_q.stale;
  assign skid_line = skid_q.line;

  assign idle = !main_q.slot & !skid_q.slot;
  assign stores_accepted = ready_q & st_valid;

endmodule
