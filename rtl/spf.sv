// Laatzen-SPF store-miss ownership prefetcher, top level
module spf
  import spf_pkg::*;
#(
  parameter int TRACKER_DEPTH = 44
) (
  // clocks and resets
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   pclk,
  input  logic                   preset_n,

  // store lane 0
  input  logic                   st0_valid,
  output logic                   st0_ready,
  input  logic [ST_DATA_W-1:0]   st0_data,

  // store lane 1
  input  logic                   st1_valid,
  output logic                   st1_ready,
  input  logic [ST_DATA_W-1:0]   st1_data,

  // L2 request
  output logic                   l2_req_valid,
  input  logic                   l2_req_ready,
  output logic [REQ_DATA_W-1:0]  l2_req_data,

  // L2 fill and grant
  input  logic                   l2_fill_valid,
  output logic                   l2_fill_ready,
  input  logic [FILL_DATA_W-1:0] l2_fill_data,

  // snoop in
  input  logic                   snp_req_valid,
  output logic                   snp_req_ready,
  input  logic [SNP_REQ_W-1:0]   snp_req_data,

  // snoop answer
  output logic                   snp_rsp_valid,
  input  logic                   snp_rsp_ready,
  output logic [SNP_RSP_W-1:0]   snp_rsp_data,

  // APB
  input  logic                   apb_psel,
  input  logic                   apb_penable,
  input  logic                   apb_pwrite,
  input  logic [11:0]            apb_paddr,
  input  logic [31:0]            apb_pwdata,
  output logic [31:0]            apb_prdata,
  output logic                   apb_pready,
  output logic                   apb_pslverr,

  // test
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [7:0]             scan_in,
  output logic [7:0]             scan_out
);

  localparam int WAIT_DEPTH = 3;

  // resets
  logic reset_n;
  logic request_valid;
  logic answer_valid;
  logic apb_reset_n;

  spf_reset_sync u_core_reset (
    .clk        (clk),
    .reset_in_n (rst_n),
    .test_mode  (test_mode),
    .reset_n    (reset_n)
  );

  spf_reset_sync u_apb_reset (
    .clk        (pclk),
    .reset_in_n (preset_n),
    .test_mode  (test_mode),
    .reset_n    (apb_reset_n)
  );

  // Both resets together
  // The two reset inputs are sampled side by side on clk, so a reset of one
  // domain that begins two clk cycles or more after the other has ended never
  // counts as both. The synchronized resets are not used for this, because
  // each is released two edges of its own clock after its input rises.
  logic       full_reset;
  logic [1:0] reset_inputs_n;

  spf_sync #(
    .WIDTH (2)
  ) u_reset_inputs_sync (
    .clk      (clk),
    .async_in ({rst_n, preset_n}),
    .sync_out (reset_inputs_n)
  );

  assign full_reset = reset_inputs_n == 2'b00;

  // configuration, counters and memory BIST
  spf_cfg_t                      cfg;
  spf_events_t                   events;
  logic                          snapshot_request;
  logic                          snapshot_ack;
  logic [NUM_COUNTERS-1:0][31:0] snapshot;
  logic                          snapshot_valid;
  logic                          mbist_request;
  logic                          mbist_ack;
  logic                          mbist_done;
  logic                          mbist_pass;
  logic [7:0]                    mbist_fail;
  logic [2:0]                    mbist_first_macro;
  logic [6:0]                    mbist_first_row;
  logic                          mbist_inject;
  logic [2:0]                    mbist_inject_macro;
  logic [6:0]                    mbist_inject_row;
  logic                          mbist_quiesce;
  logic                          mbist_hold_snoops;
  logic                          core_drained;
  logic                          snoops_drained;
  logic                          tables_clear;
  spf_bist_t                     bist;

  spf_apb u_apb (
    .pclk               (pclk),
    .apb_reset_n        (apb_reset_n),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_paddr          (apb_paddr),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .clk                (clk),
    .full_reset         (full_reset),
    .cfg                (cfg),
    .snapshot_request   (snapshot_request),
    .snapshot_ack       (snapshot_ack),
    .snapshot           (snapshot),
    .snapshot_valid     (snapshot_valid),
    .mbist_request      (mbist_request),
    .mbist_ack          (mbist_ack),
    .mbist_done         (mbist_done),
    .mbist_pass         (mbist_pass),
    .mbist_fail         (mbist_fail),
    .mbist_first_macro  (mbist_first_macro),
    .mbist_first_row    (mbist_first_row),
    .mbist_inject       (mbist_inject),
    .mbist_inject_macro (mbist_inject_macro),
    .mbist_inject_row   (mbist_inject_row),
    .scan_en            (scan_en)
  );

  spf_counters u_counters (
    .clk              (clk),
    .reset_n          (reset_n),
    .full_reset       (full_reset),
    .events           (events),
    .snapshot_request (snapshot_request),
    .snapshot_ack     (snapshot_ack),
    .snapshot         (snapshot),
    .snapshot_valid   (snapshot_valid),
    .scan_en          (scan_en)
  );

  logic [3:0][63:0] stream_read_data;
  logic [3:0][63:0] pending_read_data;

  spf_mbist u_mbist (
    .clk                (clk),
    .reset_n            (reset_n),
    .full_reset         (full_reset),
    .start_request      (mbist_request),
    .ack                (mbist_ack),
    .status_done        (mbist_done),
    .status_pass        (mbist_pass),
    .status_fail        (mbist_fail),
    .status_first_macro (mbist_first_macro),
    .status_first_row   (mbist_first_row),
    .inject             (mbist_inject),
    .inject_macro       (mbist_inject_macro),
    .inject_row         (mbist_inject_row),
    .mbist_quiesce      (mbist_quiesce),
    .mbist_hold_snoops  (mbist_hold_snoops),
    .core_drained       (core_drained),
    .snoops_drained     (snoops_drained),
    .tables_clear       (tables_clear),
    .mbist_runs         (events.mbist_runs),
    .bist               (bist),
    .stream_read_data   (stream_read_data),
    .pending_read_data  (pending_read_data)
  );

  // store lanes
  logic                   lane0_ready;
  logic                   lane1_ready;
  logic [1:0]             pair_slot;
  logic [1:0]             pair_train;
  logic [1:0]             pair_consume;
  logic [1:0][LINE_W-1:0] pair_line;
  logic [1:0]             pair_forwarded;
  logic [1:0]             pair_stale;
  logic [1:0]             forward_main;
  logic [1:0]             forward_skid;
  logic [1:0]             stale_main;
  logic [1:0]             stale_skid;
  logic [1:0]             stores_accepted;
  logic [1:0]             skid_consume;
  logic [1:0]             skid_stale;
  logic [1:0][LINE_W-1:0] skid_line;
  logic [1:0]             lane_idle;
  logic                   pair_valid;
  logic                   pair_take;
  logic                   train_ready;
  logic                   consume_ready;
  spf_train_cfg_t         train_cfg;
  spf_train_cfg_t         pair_cfg;

  assign train_cfg = '{
    seq_only: cfg.seq_only,
    enable: cfg.enable,
    threshold: cfg.threshold,
    distance: cfg.distance,
    degree2: cfg.degree2
  };

  spf_store_lane #(
    .CARRY_CONFIG (1'b1)
  ) u_store_lane0 (
    .clk             (clk),
    .reset_n         (reset_n),
    .tables_clear    (tables_clear),
    .mbist_quiesce   (mbist_quiesce),
    .st_valid        (st0_valid),
    .st_data         (st0_data),
    .other_valid     (st1_valid),
    .ready_q         (lane0_ready),
    .train_cfg       (train_cfg),
    .slot_valid      (pair_slot[0]),
    .store_train     (pair_train[0]),
    .store_consume   (pair_consume[0]),
    .store_line      (pair_line[0]),
    .store_forwarded (pair_forwarded[0]),
    .store_stale     (pair_stale[0]),
    .store_cfg       (pair_cfg),
    .pair_take       (pair_take),
    .skid_consume    (skid_consume[0]),
    .skid_stale      (skid_stale[0]),
    .skid_line       (skid_line[0]),
    .forward_main    (forward_main[0]),
    .forward_skid    (forward_skid[0]),
    .stale_main      (stale_main[0]),
    .stale_skid      (stale_skid[0]),
    .idle            (lane_idle[0]),
    .stores_accepted (stores_accepted[0])
  );

  spf_store_lane u_store_lane1 (
    .clk             (clk),
    .reset_n         (reset_n),
    .tables_clear    (tables_clear),
    .mbist_quiesce   (mbist_quiesce),
    .st_valid        (st1_valid),
    .st_data         (st1_data),
    .other_valid     (st0_valid),
    .ready_q         (lane1_ready),
    .train_cfg       (train_cfg),
    .slot_valid      (pair_slot[1]),
    .store_train     (pair_train[1]),
    .store_consume   (pair_consume[1]),
    .store_line      (pair_line[1]),
    .store_forwarded (pair_forwarded[1]),
    .store_stale     (pair_stale[1]),
    .store_cfg       (),
    .pair_take       (pair_take),
    .skid_consume    (skid_consume[1]),
    .skid_stale      (skid_stale[1]),
    .skid_line       (skid_line[1]),
    .forward_main    (forward_main[1]),
    .forward_skid    (forward_skid[1]),
    .stale_main      (stale_main[1]),
    .stale_skid      (stale_skid[1]),
    .idle            (lane_idle[1]),
    .stores_accepted (stores_accepted[1])
  );

  // both lanes hold the same slots
  assign pair_valid = pair_slot[0] | pair_slot[1];
  assign events.stores_accepted = {1'b0, stores_accepted[0]} + {1'b0, stores_accepted[1]};
  assign pair_take = pair_valid & train_ready & consume_ready;

  // training and candidates
  logic [3:0]                 train_candidate_valid;
  logic [3:0][LINE_W-1:0]     train_candidate_line;
  logic [3:0][STREAM_W-1:0]   train_candidate_stream;
  logic [3:0]                 stream_read_enable;
  logic [3:0][5:0]            stream_read_addr;
  logic [3:0]                 stream_write_enable;
  logic [3:0][5:0]            stream_write_addr;
  logic [3:0][63:0]           stream_write_data;
  logic [3:0][63:0]           stream_write_mask;
  logic                       train_idle;

  spf_train u_train (
    .clk               (clk),
    .reset_n           (reset_n),
    .tables_clear      (tables_clear),
    .pair_train        (pair_train),
    .pair_line         (pair_line),
    .pair_cfg          (pair_cfg),
    .pair_take         (pair_take),
    .train_ready       (train_ready),
    .candidate_valid   (train_candidate_valid),
    .candidate_line    (train_candidate_line),
    .candidate_stream  (train_candidate_stream),
    .bank_read_enable  (stream_read_enable),
    .bank_read_addr    (stream_read_addr),
    .bank_read_data    (stream_read_data),
    .bank_write_enable (stream_write_enable),
    .bank_write_addr   (stream_write_addr),
    .bank_write_data   (stream_write_data),
    .bank_write_mask   (stream_write_mask),
    .train_idle        (train_idle),
    .stores_trained    (events.stores_trained)
  );

  logic                 cand_valid;
  logic [LINE_W-1:0]    cand_line;
  logic [STREAM_W-1:0]  cand_stream;
  logic                 cand_pop;

  spf_candidate_queue u_candidate_queue (
    .clk                          (clk),
    .reset_n                      (reset_n),
    .tables_clear                 (tables_clear),
    .enqueue_valid                (train_candidate_valid),
    .enqueue_line                 (train_candidate_line),
    .enqueue_stream               (train_candidate_stream),
    .cand_valid                   (cand_valid),
    .cand_line                    (cand_line),
    .cand_stream                  (cand_stream),
    .cand_pop                     (cand_pop),
    .candidates_generated         (events.candidates_generated),
    .candidates_dropped_full      (events.candidates_dropped_full),
    .candidates_dropped_duplicate (events.candidates_dropped_duplicate)
  );

  // issue
  logic [6:0]                       issue_set;
  logic [3:0]                       issue_way_valid;
  logic [3:0][PARTIAL_TAG_W-1:0]    issue_way_ptag;
  logic                             free_any;
  logic [TAG_W-1:0]                 free_tag;
  logic                             token;
  logic                             reserve;
  logic [1:0]                       reserve_way;
  logic [LINE_W-1:0]                reserve_line;
  logic [STREAM_W-1:0]              reserve_stream;
  logic [TAG_W-1:0]                 reserve_tag;

  spf_issue u_issue (
    .clk                   (clk),
    .reset_n               (reset_n),
    .tables_clear          (tables_clear),
    .mbist_quiesce         (mbist_quiesce),
    .cand_valid            (cand_valid),
    .cand_line             (cand_line),
    .cand_stream           (cand_stream),
    .cand_pop              (cand_pop),
    .issue_set             (issue_set),
    .way_valid             (issue_way_valid),
    .way_ptag              (issue_way_ptag),
    .free_any              (free_any),
    .free_tag              (free_tag),
    .token                 (token),
    .reserve               (reserve),
    .reserve_way           (reserve_way),
    .reserve_line          (reserve_line),
    .reserve_stream        (reserve_stream),
    .reserve_tag           (reserve_tag),
    .l2_req_valid          (request_valid),
    .l2_req_ready          (l2_req_ready),
    .l2_req_data           (l2_req_data),
    .issue_dropped_match   (events.issue_dropped_match),
    .issue_dropped_no_way  (events.issue_dropped_no_way),
    .requests_issued       (events.requests_issued),
    .throttle_stall_cycles (events.throttle_stall_cycles)
  );

  spf_throttle u_throttle (
    .clk      (clk),
    .reset_n  (reset_n),
    .interval (cfg.throttle_interval),
    .burst    (cfg.throttle_burst),
    .take     (reserve),
    .token    (token)
  );

  // tracker
  logic                 fill_ready;
  logic                 snoop_in_valid;
  logic [LINE_W-1:0]    snoop_in_line;
  logic                 cam_hit;
  logic [LINE_W-1:0]    grant_line;
  logic                 grant_store_match;
  logic                 grant_update;
  logic [6:0]           grant_set;
  logic [1:0]           grant_way;
  logic                 grant_pending;
  logic                 mark_written;
  logic [TAG_W-1:0]     mark_tag;
  logic                 tracker_empty;

  spf_tracker #(
    .TRACKER_DEPTH (TRACKER_DEPTH)
  ) u_tracker (
    .clk                     (clk),
    .reset_n                 (reset_n),
    .tables_clear            (tables_clear),
    .scan_en                 (scan_en),
    .fill_valid              (l2_fill_valid),
    .fill_data               (l2_fill_data),
    .fill_ready_q            (fill_ready),
    .free_any                (free_any),
    .free_tag                (free_tag),
    .allocate                (reserve),
    .allocate_line           (reserve_line),
    .allocate_way            (reserve_way),
    .cam_valid               (snoop_in_valid),
    .cam_line                (snoop_in_line),
    .cam_hit                 (cam_hit),
    .grant_line              (grant_line),
    .grant_store_match       (grant_store_match),
    .grant_update            (grant_update),
    .grant_set               (grant_set),
    .grant_way               (grant_way),
    .grant_pending           (grant_pending),
    .mark_written            (mark_written),
    .mark_tag                (mark_tag),
    .empty                   (tracker_empty),
    .grants_received         (events.grants_received),
    .grants_stray            (events.grants_stray),
    .lines_made_pending      (events.lines_made_pending),
    .grants_dropped          (events.grants_dropped)
  );

  // pending table
  logic                               snoop_in_store_match;
  logic                               look_request;
  logic [LINE_W-1:0]                  look_line;
  logic                               look_release;
  logic                               look_hit;
  logic                               look_granted;
  logic                               read_released;
  logic [WAIT_DEPTH-1:0]              wait_valid;
  logic [WAIT_DEPTH-1:0][LINE_W-1:0]  wait_line;
  logic                               pending_read_enable;
  logic [6:0]                         pending_read_addr;
  logic [3:0]                         pending_write_enable;
  logic [6:0]                         pending_write_addr;
  logic [63:0]                        pending_write_data;
  logic                               consume_idle;

  spf_pending_table #(
    .WAIT_DEPTH (WAIT_DEPTH)
  ) u_pending_table (
    .clk                     (clk),
    .reset_n                 (reset_n),
    .cfg                     (cfg),
    .tables_clear            (tables_clear),
    .mbist_quiesce           (mbist_quiesce),
    .scan_en                 (scan_en),
    .pair_consume            (pair_consume),
    .pair_line               (pair_line),
    .pair_forwarded          (pair_forwarded),
    .pair_stale              (pair_stale),
    .pair_take               (pair_take),
    .consume_ready           (consume_ready),
    .skid_consume            (skid_consume),
    .skid_stale              (skid_stale),
    .skid_line               (skid_line),
    .forward_main            (forward_main),
    .forward_skid            (forward_skid),
    .stale_main              (stale_main),
    .stale_skid              (stale_skid),
    .snoop_in_valid          (snoop_in_valid),
    .snoop_in_line           (snoop_in_line),
    .snoop_in_store_match    (snoop_in_store_match),
    .look_request            (look_request),
    .look_line               (look_line),
    .look_release            (look_release),
    .look_hit                (look_hit),
    .look_granted            (look_granted),
    .read_released           (read_released),
    .wait_valid              (wait_valid),
    .wait_line               (wait_line),
    .grant_line              (grant_line),
    .grant_store_match       (grant_store_match),
    .grant_update            (grant_update),
    .grant_set               (grant_set),
    .grant_way               (grant_way),
    .grant_pending           (grant_pending),
    .issue_set               (issue_set),
    .issue_valid             (issue_way_valid),
    .issue_ptag              (issue_way_ptag),
    .reserve                 (reserve),
    .reserve_way             (reserve_way),
    .reserve_line            (reserve_line),
    .reserve_stream          (reserve_stream),
    .reserve_tag             (reserve_tag),
    .mark_written            (mark_written),
    .mark_tag                (mark_tag),
    .bank_read_enable        (pending_read_enable),
    .bank_read_addr          (pending_read_addr),
    .bank_read_data          (pending_read_data),
    .bank_write_enable       (pending_write_enable),
    .bank_write_addr         (pending_write_addr),
    .bank_write_data         (pending_write_data),
    .consume_idle            (consume_idle),
    .stores_consumed_pending (events.stores_consumed_pending),
    .stores_marked_in_flight (events.stores_marked_in_flight),
    .lines_aged_out          (events.lines_aged_out)
  );

  // snoop resolver
  logic snoop_ready;

  spf_snoop #(
    .WAIT_DEPTH (WAIT_DEPTH)
  ) u_snoop (
    .clk               (clk),
    .reset_n           (reset_n),
    .tables_clear      (tables_clear),
    .mbist_hold_snoops (mbist_hold_snoops),
    .snp_req_valid     (snp_req_valid),
    .snp_req_data      (snp_req_data),
    .ready_q           (snoop_ready),
    .snp_rsp_valid     (answer_valid),
    .snp_rsp_ready     (snp_rsp_ready),
    .snp_rsp_data      (snp_rsp_data),
    .in_valid          (snoop_in_valid),
    .in_line           (snoop_in_line),
    .cam_hit           (cam_hit),
    .in_store_match    (snoop_in_store_match),
    .look_request      (look_request),
    .look_line         (look_line),
    .look_release      (look_release),
    .look_hit          (look_hit),
    .look_granted      (look_granted),
    .read_released     (read_released),
    .wait_valid        (wait_valid),
    .wait_line         (wait_line),
    .reserve           (reserve),
    .reserve_line      (reserve_line),
    .drained           (snoops_drained),
    .snoops_received   (events.snoops_received),
    .snoops_released   (events.snoops_released),
    .snoops_in_flight  (events.snoops_in_flight)
  );

  // memory banks: stream half h way w in bank 2h+w, pending way w in bank w
  spf_sram_64x64 u_stream_bank0 (
    .clk          (clk),
    .read_enable  (stream_read_enable[0]),
    .read_addr    (stream_read_addr[0]),
    .read_data    (stream_read_data[0]),
    .write_enable (stream_write_enable[0]),
    .write_addr   (stream_write_addr[0]),
    .write_data   (stream_write_data[0]),
    .write_mask   (stream_write_mask[0]),
    .bist         (bist)
  );

  spf_sram_64x64 u_stream_bank1 (
    .clk          (clk),
    .read_enable  (stream_read_enable[1]),
    .read_addr    (stream_read_addr[1]),
    .read_data    (stream_read_data[1]),
    .write_enable (stream_write_enable[1]),
    .write_addr   (stream_write_addr[1]),
    .write_data   (stream_write_data[1]),
    .write_mask   (stream_write_mask[1]),
    .bist         (bist)
  );

  spf_sram_64x64 u_stream_bank2 (
    .clk          (clk),
    .read_enable  (stream_read_enable[2]),
    .read_addr    (stream_read_addr[2]),
    .read_data    (stream_read_data[2]),
    .write_enable (stream_write_enable[2]),
    .write_addr   (stream_write_addr[2]),
    .write_data   (stream_write_data[2]),
    .write_mask   (stream_write_mask[2]),
    .bist         (bist)
  );

  spf_sram_64x64 u_stream_bank3 (
    .clk          (clk),
    .read_enable  (stream_read_enable[3]),
    .read_addr    (stream_read_addr[3]),
    .read_data    (stream_read_data[3]),
    .write_enable (stream_write_enable[3]),
    .write_addr   (stream_write_addr[3]),
    .write_data   (stream_write_data[3]),
    .write_mask   (stream_write_mask[3]),
    .bist         (bist)
  );

  spf_sram_128x64 u_pending_bank0 (
    .clk          (clk),
    .read_enable  (pending_read_enable),
    .read_addr    (pending_read_addr),
    .read_data    (pending_read_data[0]),
    .write_enable (pending_write_enable[0]),
    .write_addr   (pending_write_addr),
    .write_data   (pending_write_data),
    .write_mask   ('1),
    .bist         (bist)
  );

  spf_sram_128x64 u_pending_bank1 (
    .clk          (clk),
    .read_enable  (pending_read_enable),
    .read_addr    (pending_read_addr),
    .read_data    (pending_read_data[1]),
    .write_enable (pending_write_enable[1]),
    .write_addr   (pending_write_addr),
    .write_data   (pending_write_data),
    .write_mask   ('1),
    .bist         (bist)
  );

  spf_sram_128x64 u_pending_bank2 (
    .clk          (clk),
    .read_enable  (pending_read_enable),
    .read_addr    (pending_read_addr),
    .read_data    (pending_read_data[2]),
    .write_enable (pending_write_enable[2]),
    .write_addr   (pending_write_addr),
    .write_data   (pending_write_data),
    .write_mask   ('1),
    .bist         (bist)
  );

  spf_sram_128x64 u_pending_bank3 (
    .clk          (clk),
    .read_enable  (pending_read_enable),
    .read_addr    (pending_read_addr),
    .read_data    (pending_read_data[3]),
    .write_enable (pending_write_enable[3]),
    .write_addr   (pending_write_addr),
    .write_data   (pending_write_data),
    .write_mask   ('1),
    .bist         (bist)
  );

  // drained for the memory test; the candidate queue may keep its entries
  assign core_drained = tracker_empty & (&lane_idle) & train_idle & consume_idle;

  // Every ready and valid output falls with the core reset at once: the
  // synchronizer's output drops asynchronously, the flops only at the next edge.
  assign st0_ready = lane0_ready & reset_n;
  assign st1_ready = lane1_ready & reset_n;
  assign l2_fill_ready = fill_ready & reset_n;
  assign snp_req_ready = snoop_ready & reset_n;
  assign l2_req_valid = request_valid & reset_n;
  assign snp_rsp_valid = answer_valid & reset_n;

  // scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
