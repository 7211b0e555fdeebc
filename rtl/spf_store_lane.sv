// Store lane, an input register with a skid slot so that ready comes from a
// flop. The two lanes run in step because a store on either lane opens a pair
// slot in both, so their slots and readies are always equal. The main slot is
// the oldest pair and is handed on when pair_take is high. Lane 0 also keeps
// with each pair the training fields of the configuration as they stood when
// the pair was accepted.
module spf_store_lane
  import spf_pkg::*;
#(
  parameter bit CARRY_CONFIG = 1'b0
) (
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 tables_clear,
  input  logic                 mbist_quiesce,

  // port
  input  logic                 st_valid,
  input  logic [ST_DATA_W-1:0] st_data,
  input  logic                 other_valid,
  output logic                 ready_q,
  /* verilator lint_off UNUSEDSIGNAL */
  input  spf_train_cfg_t       train_cfg,             // used with CARRY_CONFIG
  /* verilator lint_on UNUSEDSIGNAL */

  // oldest pair slot
  output logic                 slot_valid,
  output logic                 store_train,
  output logic                 store_consume,
  output logic [LINE_W-1:0]    store_line,
  output logic                 store_forwarded,
  output logic                 store_stale,
  output spf_train_cfg_t       store_cfg,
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

  // Training fields of each slot
  // They move with the slots and need no reset, since only a valid slot's
  // fields are used.
  if (CARRY_CONFIG) begin : g_config
    spf_train_cfg_t main_cfg_q;
    spf_train_cfg_t skid_cfg_q;

    always_ff @(posedge clk) begin
      if (main_free) begin
        main_cfg_q <= skid_q.slot ? skid_cfg_q : train_cfg;
        skid_cfg_q <= train_cfg;
      end else if (accept) begin
        skid_cfg_q <= train_cfg;
      end
    end

    assign store_cfg = main_cfg_q;
  end else begin : g_no_config
    assign store_cfg = '0;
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
