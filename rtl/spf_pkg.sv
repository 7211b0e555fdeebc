// Laatzen-SPF shared widths, field positions, codes and bundles
package spf_pkg;

  // addresses
  localparam int LINE_W = 40;
  localparam int PAGE_W = 34;
  localparam int STREAM_TAG_W = 27;
  localparam int PENDING_TAG_W = 33;
  localparam int PARTIAL_TAG_W = 4;
  localparam int STREAM_W = 8;
  localparam int TAG_W = 6;
  localparam int SNOOP_TAG_W = 12;
  localparam int EPOCH_W = 8;

  // port widths
  localparam int ST_DATA_W = 60;
  localparam int REQ_DATA_W = 64;
  localparam int FILL_DATA_W = 48;
  localparam int SNP_REQ_W = 56;
  localparam int SNP_RSP_W = 16;

  // store lane fields
  localparam int ST_LINE_LSB = 0;
  localparam int ST_OFFSET_LSB = 40;
  localparam int ST_SIZE_LSB = 46;
  localparam int ST_SQTAG_LSB = 49;
  localparam int ST_CACHEABLE = 57;
  localparam int ST_FULL_LINE = 58;
  localparam int ST_NON_TEMPORAL = 59;

  // L2 request fields
  localparam int REQ_OPCODE_LSB = 0;
  localparam int REQ_TAG_LSB = 2;
  localparam int REQ_STREAM_LSB = 8;
  localparam int REQ_LINE_LSB = 16;
  localparam logic [1:0] OPCODE_RFO = 2'd1;

  // L2 fill and grant fields
  localparam int FILL_STATUS_LSB = 0;
  localparam int FILL_TAG_LSB = 2;
  localparam int FILL_LINE_LSB = 8;
  localparam logic [1:0] STATUS_GRANTED = 2'd0;
  localparam logic [1:0] STATUS_GRANTED_MERGED = 2'd1;
  localparam logic [1:0] STATUS_ALREADY_OWNED = 2'd2;
  localparam logic [1:0] STATUS_REFUSED = 2'd3;

  // snoop fields
  localparam int SNP_KIND_LSB = 0;
  localparam int SNP_TAG_LSB = 4;
  localparam int SNP_LINE_LSB = 16;
  localparam int RSP_TAG_LSB = 0;
  localparam int RSP_RESULT_LSB = 12;
  localparam logic [3:0] RESULT_MISS = 4'd0;
  localparam logic [3:0] RESULT_RELEASED = 4'd1;
  localparam logic [3:0] RESULT_IN_FLIGHT = 4'd2;

  // stream table entry, one 64-bit macro word
  localparam int SE_TAG_LSB = 0;
  localparam int SE_LAST_LSB = 27;
  localparam int SE_STRIDE_LSB = 33;
  localparam int SE_DESCENDING = 37;
  localparam int SE_CONF_LSB = 38;
  localparam int SE_FRONTIER_LSB = 41;
  localparam int SE_FRONTIER_DONE = 47;
  localparam int SE_AGE = 48;

  // pending table entry, one 64-bit macro word
  localparam int PE_TAG_LSB = 0;
  localparam int PE_STREAM_LSB = 33;
  localparam int PE_TRACKER_LSB = 41;
  localparam int PE_EPOCH_LSB = 47;

  // configuration, held in the core domain
  typedef struct packed {
    logic       seq_only;
    logic       enable;
    logic [2:0] threshold;
    logic [5:0] distance;
    logic       degree2;
    logic [7:0] throttle_interval;
    logic [3:0] throttle_burst;
    logic [3:0] max_age;
    logic [3:0] epoch_shift;
  } spf_cfg_t;

  // the fields that train a store, taken when the store is accepted
  typedef struct packed {
    logic       seq_only;
    logic       enable;
    logic [2:0] threshold;
    logic [5:0] distance;
    logic       degree2;
  } spf_train_cfg_t;

  localparam spf_cfg_t CFG_DEFAULT = '{
    seq_only: 1'b0,
    enable: 1'b1,
    threshold: 3'd2,
    distance: 6'd8,
    degree2: 1'b0,
    throttle_interval: 8'd0,
    throttle_burst: 4'd15,
    max_age: 4'd0,
    epoch_shift: 4'd0
  };

  // event counts per cycle, one field a counter
  localparam int NUM_COUNTERS = 20;

  typedef struct packed {
    logic [1:0] stores_accepted;
    logic [1:0] stores_trained;
    logic [2:0] candidates_generated;
    logic [2:0] candidates_dropped_full;
    logic [2:0] candidates_dropped_duplicate;
    logic       issue_dropped_match;
    logic       issue_dropped_no_way;
    logic       requests_issued;
    logic       grants_received;
    logic       grants_stray;
    logic       lines_made_pending;
    logic       grants_dropped;
    logic [1:0] stores_consumed_pending;
    logic [1:0] stores_marked_in_flight;
    logic       snoops_received;
    logic       snoops_released;
    logic       snoops_in_flight;
    logic       lines_aged_out;
    logic       throttle_stall_cycles;
    logic       mbist_runs;
  } spf_events_t;

  // memory BIST drive, common to all eight wrappers
  typedef struct packed {
    logic       active;
    logic       read;
    logic [6:0] read_addr;
    logic       write;
    logic [6:0] write_addr;
    logic       write_bit;
  } spf_bist_t;

endpackage
