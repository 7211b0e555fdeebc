// Self-checking testbench of the prefetcher
module spf_tb;
  import spf_pkg::*;
  import spf_ref_model_pkg::*;
  import spf_tb_pkg::*;

  // register addresses
  localparam logic [11:0] A_ID = 12'h000;
  localparam logic [11:0] A_CTRL = 12'h004;
  localparam logic [11:0] A_DETECT = 12'h008;
  localparam logic [11:0] A_THROTTLE = 12'h00c;
  localparam logic [11:0] A_AGE = 12'h010;
  localparam logic [11:0] A_MBIST_CTRL = 12'h020;
  localparam logic [11:0] A_MBIST_STATUS = 12'h024;
  localparam logic [11:0] A_SNAPSHOT = 12'h030;
  localparam logic [11:0] A_COUNTER = 12'h100;
  localparam logic [31:0] ID_VALUE = 32'h53504601;

  // L2 behaviour
  localparam int L2_AUTO = 0;
  localparam int L2_MANUAL = 1;
  localparam int L2_HOLD = 2;

  // Trained stores never use line bit 39, so lines with it set are aliases and strays
  localparam longint FOREIGN = longint'(1) << 39;

  typedef struct {
    logic [ST_DATA_W-1:0] data;
    longint               not_before;
    int                   id;
  } store_item_t;

  typedef struct {
    logic [SNP_REQ_W-1:0] data;
    longint               not_before;
    int                   id;
  } snoop_item_t;

  typedef struct {
    logic [FILL_DATA_W-1:0] data;
    longint                 due;
    bit                     own;
  } grant_item_t;

  typedef struct {
    int     tag;
    int     stream;
    longint line;
    longint cycle;
  } request_t;

  // clocks and resets
  real  period_ns = 1.1111;
  real  pclk_ns = 10.0;
  real  pclk_phase = 0.37;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic preset_n = 1'b0;

  // design ports
  logic                   st0_valid = 1'b0;
  logic                   st0_ready;
  logic [ST_DATA_W-1:0]   st0_data = '0;
  logic                   st1_valid = 1'b0;
  logic                   st1_ready;
  logic [ST_DATA_W-1:0]   st1_data = '0;
  logic                   l2_req_valid;
  logic                   l2_req_ready;
  logic [REQ_DATA_W-1:0]  l2_req_data;
  logic                   l2_fill_valid = 1'b0;
  logic                   l2_fill_ready;
  logic [FILL_DATA_W-1:0] l2_fill_data = '0;
  logic                   snp_req_valid = 1'b0;
  logic                   snp_req_ready;
  logic [SNP_REQ_W-1:0]   snp_req_data = '0;
  logic                   snp_rsp_valid;
  logic                   snp_rsp_ready;
  logic [SNP_RSP_W-1:0]   snp_rsp_data;
  logic                   apb_psel = 1'b0;
  logic                   apb_penable = 1'b0;
  logic                   apb_pwrite = 1'b0;
  logic [11:0]            apb_paddr = '0;
  logic [31:0]            apb_pwdata = '0;
  logic [31:0]            apb_prdata;
  logic                   apb_pready;
  logic                   apb_pslverr;
  logic                   test_mode = 1'b0;
  logic                   scan_en = 1'b0;
  logic [7:0]             scan_in = '0;
  logic [7:0]             scan_out;

  // The L2 and L3 sides see the core reset too, so their readies fall with it
  logic req_ready_drive = 1'b0;
  logic rsp_ready_drive = 1'b0;
  assign l2_req_ready = req_ready_drive & rst_n;
  assign snp_rsp_ready = rsp_ready_drive & rst_n;

  spf dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .preset_n      (preset_n),
    .st0_valid     (st0_valid),
    .st0_ready     (st0_ready),
    .st0_data      (st0_data),
    .st1_valid     (st1_valid),
    .st1_ready     (st1_ready),
    .st1_data      (st1_data),
    .l2_req_valid  (l2_req_valid),
    .l2_req_ready  (l2_req_ready),
    .l2_req_data   (l2_req_data),
    .l2_fill_valid (l2_fill_valid),
    .l2_fill_ready (l2_fill_ready),
    .l2_fill_data  (l2_fill_data),
    .snp_req_valid (snp_req_valid),
    .snp_req_ready (snp_req_ready),
    .snp_req_data  (snp_req_data),
    .snp_rsp_valid (snp_rsp_valid),
    .snp_rsp_ready (snp_rsp_ready),
    .snp_rsp_data  (snp_rsp_data),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // run state
  string        test_name = "random";
  int           seed = 1;
  longint       max_cycles = 60000;
  tb_random     rng;
  spf_ref_model model;
  longint       cyc = 0;
  int           errors = 0;
  string        first_error = "";
  longint       first_error_cycle = 0;
  bit           started = 1'b0;

  // reset tracking
  longint last_reset_edge = 0;
  int     core_resets = 0;

  // from the first scan_en cycle until both resets after it have ended
  bit     test_hold = 1'b0;

  // stimulus queues
  store_item_t lane0_queue[$];
  store_item_t lane1_queue[$];
  snoop_item_t snoop_queue[$];
  grant_item_t grant_queue[$];
  grant_item_t grant_shown;
  bit          flush_inputs = 1'b0;
  int          item_next = 1;
  int          snoop_tag_next = 0;

  // acceptance records
  longint store_accepted[int];
  longint snoop_accepted[int];
  int     snoop_result[int];
  longint snoop_answered[int];
  int     snoops_in_order[$];
  longint last_store_accept = 0;
  longint last_request_cycle = 0;
  longint stores_during_preset = 0;
  longint snoops_during_preset = 0;

  // stimulus knobs
  int  store_gap_pct = 0;
  int  req_ready_pct = 100;
  int  rsp_ready_pct = 100;
  int  l2_mode = L2_AUTO;
  int  l2_latency_min = 16;
  int  l2_latency_max = 16;
  int  l2_status_pct[4] = '{100, 0, 0, 0};
  bit  l2_reorder = 1'b0;
  int  l2_replay_pct = 0;
  int  l2_stray_pct = 0;
  int  store_patience = 300;
  int  snoop_patience = 300;

  // L2 records
  request_t l2_log[$];
  request_t l2_open[$];
  request_t l2_stale[$];
  int       release_on_answer = -1;
  int       max_outstanding = 0;

  // port history
  bit     prev_req_waiting = 1'b0;
  logic [REQ_DATA_W-1:0] prev_req_data = '0;
  bit     prev_rsp_waiting = 1'b0;
  logic [SNP_RSP_W-1:0] prev_rsp_data = '0;
  longint last_rsp_ready_low = -1000;
  longint last_risky_store = -1000;
  longint last_risky_snoop = -1000;
  int     st0_wait = 0;
  int     st1_wait = 0;
  int     snp_wait = 0;
  longint strict_answers = 0;
  longint snoops_accepted_total = 0;
  longint stores_accepted_total = 0;

  // memory BIST window, from the start write until done is read. The edge counts are those of the
  // interface: stores up to the fourth clk edge after the start write, and the readies high again 780
  // edges after the test starts.
  localparam int MBIST_STORE_EDGES = 4;
  localparam int MBIST_READY_EDGES = 780;
  localparam int SNOOP_HOLD_CYCLES = 8;
  localparam int SNOOPS_HELD = 7;
  bit     mbist_window = 1'b0;
  bit     mbist_started = 1'b0;
  bit     mbist_resumed = 1'b0;
  longint mbist_start_cycle = 0;
  longint mbist_lane_deadline = 0;
  longint mbist_empty_cycle = -1;
  bit     mbist_tracker_busy = 1'b0;
  longint mbist_tracker_emptied = 0;
  longint mbist_snoop_ready_last = 0;
  longint mbist_answer_last = -1;
  bit     mbist_answers_held = 1'b0;
  longint mbist_test_start = 0;
  longint mbist_resume_cycle = 0;
  longint mbist_last_store = 0;
  longint mbist_last_snoop = 0;
  longint mbist_old_pending[$];
  real    apb_done_time = 0.0;
  real    last_edge_time = 0.0;
  longint last_input_accept = 0;

  // counter values of the last snapshot, zero after power-up
  longint last_snapshot[20] = '{default: 0};

  // configuration as written through APB
  spf_cfg_t cfg_written = CFG_DEFAULT;
  bit       throttle_free = 1'b1;

  // configuration crossing to the core, and the configuration writes since the last APB reset
  bit     config_crossing = 1'b0;
  real    crossing_end = 0.0;
  int     crossing_stores = 0;
  int     config_writes = 0;
  real    cycle_ns = 1.1111;
  real    pclk_fall_time = 0.0;
  real    pclk_edge_time = -1.0;

  // CTRL.seq_only as written, and the lanes held while a new value crosses
  bit     seq_only_written = 1'b0;
  bit     lanes_closed = 1'b0;
  bit     seq_only_crossing = 1'b0;
  real    last_store_time = 0.0;

  // throttle check
  bit     throttle_check = 1'b0;
  longint throttle_from = 0;
  longint request_times[$];

  // workload measurement
  localparam real MACRO_RATE_SLACK = 0.005;
  bit     window_on = 1'b0;
  longint window_requests = 0;
  longint window_trained = 0;
  longint window_pending_reads = 0;
  longint window_snoops = 0;
  int     window_max_outstanding = 0;
  longint snoop_targets[$];
  bit     collect_targets = 1'b0;

  // random traffic
  bit     store_traffic = 1'b0;
  bit     snoop_traffic = 1'b0;
  int     snoop_rate_pct = 30;
  int     traffic_half = -1;
  longint stream_page[8];
  int     stream_x[8];
  int     stream_stride[8];
  int     stream_left[8];
  int     stream_count = 6;
  int     collision_sets[4];
  longint page_base = 0;
  longint page_next = 0;
  longint recent_lines[64];
  int     recent_next = 0;

  // failures and verdict

  function automatic void fail(string message);
    errors++;
    if (errors == 1) begin
      first_error = message;
      first_error_cycle = cyc;
    end
    if (errors <= 20)
      $display("ERROR cycle %0d: %s", cyc, message);
  endfunction

  function automatic void verdict();
    int total = errors + model.errors;
    string reason;
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      if (errors > 0 && (model.errors == 0 || first_error_cycle <= model.first_error_cycle))
        reason = first_error;
      else
        reason = model.first_error;
      $display("BENCH FAIL %s", reason);
      $error("%0d errors in test %s", total, test_name);
    end
    $finish;
  endfunction

  // clocks

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("pclk_ns=%f", pclk_ns));
    void'($value$plusargs("pclk_phase=%f", pclk_phase));
    if (pclk_phase < 0.0 || pclk_phase >= 1.0)
      $fatal(1, "pclk_phase %f lies outside [0, 1)", pclk_phase);
    fork
      forever begin
        #(period_ns / 2.0);
        clk = ~clk;
      end
      begin
        #(pclk_ns * pclk_phase);
        pclk_fall_time = $realtime;
        forever begin
          #(pclk_ns / 2.0);
          pclk = ~pclk;
          if (pclk)
            pclk_edge();
          else
            pclk_fall_time = $realtime;
        end
      end
    join_none
  end

  // configuration crossings

  // A CTRL or DETECT write starts a crossing at the pclk edge that completes it, and an APB reset
  // at its start. Stores from then on may train under the old or the new values, and stores from the
  // crossing's end under the new ones only.
  function automatic void start_crossing(spf_cfg_t c, bit value, real end_time);
    model.change_config(c, value);
    config_crossing = 1'b1;
    crossing_end = end_time;
  endfunction

  function automatic void end_crossing();
    crossing_stores = model.crossing_stores;
    model.settle();
    config_crossing = 1'b0;
  endfunction

  // Runs once for every rising pclk edge, from the clock process or from a clk edge at the same
  // instant that comes first, so that the stores of that clk edge already see the crossing
  function automatic void pclk_edge();
    spf_cfg_t c;
    if ($realtime - pclk_edge_time < 0.002)
      return;
    pclk_edge_time = $realtime;
    if (!started || preset_n !== 1'b1 || !(apb_psel && apb_penable && apb_pwrite) || apb_pready !== 1'b1)
      return;
    if (apb_paddr == A_CTRL || apb_paddr == A_DETECT || apb_paddr == A_THROTTLE || apb_paddr == A_AGE)
      config_writes++;
    c = model.cfg;
    if (apb_paddr == A_CTRL) begin
      c.enable = apb_pwdata[0];
      if (c.enable != model.cfg.enable || apb_pwdata[1] != model.seq_only)
        start_crossing(c, apb_pwdata[1], $realtime + 4.0 * pclk_ns + 8.0 * cycle_ns);
    end else if (apb_paddr == A_DETECT) begin
      c.threshold = apb_pwdata[2:0];
      c.distance = apb_pwdata[13:8];
      c.degree2 = apb_pwdata[16];
      if (c != model.cfg)
        start_crossing(c, model.seq_only, $realtime + 4.0 * pclk_ns + 8.0 * cycle_ns);
    end
  endfunction

  always @(negedge preset_n)
    if (started) begin
      config_writes = 0;
      if (model.cfg != CFG_DEFAULT || model.seq_only)
        start_crossing(CFG_DEFAULT, 1'b0, 1.0e30);
    end

  always @(posedge preset_n)
    if (started && config_crossing && crossing_end > 1.0e29)
      crossing_end = $realtime + 7.0 * pclk_ns + 8.0 * cycle_ns;

  // directed stimulus

  function automatic longint line_of(longint page, int x);
    return (page << 6) | longint'(x & 63);
  endfunction

  // A page with a new stream set and partial tag, in the given half
  function automatic longint fresh_page(int half);
    page_next += 2;
    return ((page_base + page_next) & ~longint'(1)) | longint'(half);
  endfunction

  function automatic logic [ST_DATA_W-1:0] store_word(longint line, bit cacheable, bit non_temporal);
    logic [ST_DATA_W-1:0] word;
    word = '0;
    word[39:0] = line[39:0];
    word[45:40] = 6'(rng.below(64));
    word[48:46] = 3'(rng.below(8));
    word[56:49] = 8'(rng.below(256));
    word[ST_CACHEABLE] = cacheable;
    word[ST_FULL_LINE] = rng.chance(50);
    word[ST_NON_TEMPORAL] = non_temporal;
    return word;
  endfunction

  function automatic int store_at(int lane, longint line, longint at, bit cacheable = 1'b1, bit non_temporal = 1'b0);
    store_item_t item;
    item.data = store_word(line, cacheable, non_temporal);
    item.not_before = at;
    item.id = item_next++;
    if (lane == 0)
      lane0_queue.push_back(item);
    else
      lane1_queue.push_back(item);
    return item.id;
  endfunction

  function automatic int snoop_at(longint line, longint at);
    snoop_item_t item;
    item.data = '0;
    item.data[3:0] = 4'(rng.below(16));
    item.data[15:4] = 12'(snoop_tag_next);
    item.data[55:16] = line[39:0];
    snoop_tag_next = (snoop_tag_next + 1) & 12'hfff;
    item.not_before = at;
    item.id = item_next++;
    snoop_queue.push_back(item);
    return item.id;
  endfunction

  function automatic void grant_at(int tag, longint line, int status, longint at, bit own = 1'b1);
    grant_item_t g;
    g.data = '0;
    g.data[1:0] = 2'(status);
    g.data[7:2] = 6'(tag);
    g.data[47:8] = line[39:0];
    g.due = at;
    g.own = own;
    grant_queue.push_back(g);
  endfunction

  function automatic int pick_status();
    int r = rng.below(100);
    int sum = 0;
    for (int s = 0; s < 4; s++) begin
      sum += l2_status_pct[s];
      if (r < sum)
        return s;
    end
    return 0;
  endfunction

  // Grants the L2 still owes are sent after a latency, stray ones aside
  function automatic void release_open(int latency);
    foreach (l2_open[i])
      grant_at(l2_open[i].tag, l2_open[i].line, pick_status(), cyc + latency + i);
    l2_open.delete();
  endfunction

  task automatic tick();
    @(posedge clk);
    #0.1;
  endtask

  task automatic wait_cycles(int n);
    repeat (n) tick();
  endtask

  task automatic wait_until(longint target);
    while (cyc < target)
      tick();
  endtask

  function automatic bit lanes_idle();
    return lane0_queue.size() == 0 && lane1_queue.size() == 0 && !st0_valid && !st1_valid;
  endfunction

  task automatic wait_stores_idle(int quiet);
    int guard = 0;
    while (!lanes_idle() || cyc - last_store_accept < quiet) begin
      tick();
      if (++guard > 5000) begin
        fail("stores were not accepted while waiting for the lanes to empty");
        return;
      end
    end
  endtask

  task automatic wait_snoops_idle();
    int guard = 0;
    while (snoop_queue.size() != 0 || snp_req_valid || model.answers.size() != 0) begin
      tick();
      if (++guard > 5000) begin
        fail("snoops were not accepted or answered while waiting for them to finish");
        return;
      end
    end
  endtask

  task automatic wait_requests(int count, int timeout);
    int start = l2_log.size();
    longint limit = cyc + timeout;
    while (l2_log.size() < start + count && cyc < limit)
      tick();
    if (l2_log.size() < start + count)
      fail($sformatf("expected %0d requests within %0d cycles, saw %0d", count, timeout, l2_log.size() - start));
  endtask

  // Waits until no request has left for the given number of cycles
  task automatic wait_request_quiet(int quiet, int timeout);
    longint limit = cyc + timeout;
    while (cyc - last_request_cycle < quiet && cyc < limit)
      tick();
  endtask

  // APB master

  // Inputs change half a nanosecond after the pclk edge, outputs are sampled on it
  task automatic apb_access(bit write, logic [11:0] address, logic [31:0] wdata,
                            output logic [31:0] rdata, output bit slverr);
    int waits = 0;
    @(posedge pclk);
    #0.5;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(posedge pclk);
    #0.5;
    apb_penable = 1'b1;
    forever begin
      @(posedge pclk);
      apb_done_time = $realtime;
      if (apb_pready === 1'b1)
        break;
      if (++waits > 2000) begin
        fail($sformatf("APB access to %h never completed", address));
        break;
      end
    end
    rdata = apb_prdata;
    slverr = apb_pslverr === 1'b1;
    if (apb_pslverr === 1'bx || (!write && $isunknown(apb_prdata)))
      fail($sformatf("APB access to %h returned unknown bits", address));
    #0.5;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] wdata, bit expect_error = 1'b0);
    logic [31:0] rdata;
    bit slverr;
    apb_access(1'b1, address, wdata, rdata, slverr);
    if (slverr != expect_error)
      fail($sformatf("APB write to %h: pslverr %0d, expected %0d", address, slverr, expect_error));
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] rdata, input bit expect_error = 1'b0);
    bit slverr;
    apb_access(1'b0, address, '0, rdata, slverr);
    if (slverr != expect_error)
      fail($sformatf("APB read of %h: pslverr %0d, expected %0d", address, slverr, expect_error));
    if (slverr && rdata != 0)
      fail($sformatf("APB read of %h with pslverr returned %h, not 0", address, rdata));
  endtask

  task automatic apb_expect(logic [11:0] address, logic [31:0] expected, string what);
    logic [31:0] rdata;
    apb_read(address, rdata);
    if (rdata !== expected)
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, rdata, expected));
  endtask

  // configuration

  function automatic logic [31:0] ctrl_word(spf_cfg_t c);
    return (32'(seq_only_written) << 1) | 32'(c.enable);
  endfunction

  function automatic logic [31:0] detect_word(spf_cfg_t c);
    return (32'(c.degree2) << 16) | (32'(c.distance) << 8) | 32'(c.threshold);
  endfunction

  function automatic logic [31:0] throttle_word(spf_cfg_t c);
    return (32'(c.throttle_burst) << 8) | 32'(c.throttle_interval);
  endfunction

  function automatic logic [31:0] age_word(spf_cfg_t c);
    return (32'(c.epoch_shift) << 8) | 32'(c.max_age);
  endfunction

  task automatic write_config(spf_cfg_t c);
    if (c.enable != cfg_written.enable)
      apb_write(A_CTRL, ctrl_word(c));
    if (detect_word(c) != detect_word(cfg_written))
      apb_write(A_DETECT, detect_word(c));
    if (throttle_word(c) != throttle_word(cfg_written))
      apb_write(A_THROTTLE, throttle_word(c));
    if (age_word(c) != age_word(cfg_written))
      apb_write(A_AGE, age_word(c));
    cfg_written = c;
    if (c.throttle_interval != 0)
      throttle_free = 1'b0;
  endtask

  task automatic expect_config(spf_cfg_t c, string what);
    apb_expect(A_CTRL, ctrl_word(c), what);
    apb_expect(A_DETECT, detect_word(c), what);
    apb_expect(A_THROTTLE, throttle_word(c), what);
    apb_expect(A_AGE, age_word(c), what);
  endtask

  // A configuration write reaches the core within 8 clk and 4 pclk cycles
  function automatic int crossing_cycles();
    return 8 + int'($ceil(4.0 * pclk_ns / period_ns));
  endfunction

  // Trained stores pause around a configuration write. The model takes the new values one cycle after
  // the crossing bound, which checks the bound too.
  task automatic apply_config(spf_cfg_t c);
    bit traffic = store_traffic;
    store_traffic = 1'b0;
    wait_stores_idle(24);
    write_config(c);
    wait_cycles(crossing_cycles() + 1);
    model.cfg = c;
    store_traffic = traffic;
  endtask

  // Stores accepted from the given time on train under the new values
  task automatic open_lanes_at(real settled, spf_cfg_t c, bit seq_only);
    seq_only_crossing = 1'b1;
    while (last_edge_time + 2.0 * period_ns < settled)
      tick();
    model.cfg = c;
    model.seq_only = seq_only;
    seq_only_crossing = 1'b0;
    lanes_closed = 1'b0;
  endtask

  // CTRL.seq_only written with traffic going on. The lanes close four clk cycles before the write
  // completes and open again once the new value has crossed, so every store trains under a known
  // value while snoops, grants and requests go on.
  task automatic write_seq_only(bit value);
    int guard = 0;
    seq_only_written = value;

    // The lanes' ready may stay low for any number of cycles, so a store that the lanes already
    // offer is taken before the write starts rather than in the four cycles before it completes.
    lanes_closed = 1'b1;
    while (st0_valid || st1_valid) begin
      tick();
      if (++guard > 5000) begin
        fail("an offered store was not accepted before a CTRL write");
        break;
      end
    end
    fork
      apb_write(A_CTRL, ctrl_word(cfg_written));
      begin
        @(posedge apb_penable);
        #(pclk_ns - 0.5 - 4.0 * period_ns);
        lanes_closed = 1'b1;
      end
    join
    if (last_store_time >= apb_done_time)
      fail("a store was accepted after the CTRL write had completed, before the new seq_only had crossed");
    open_lanes_at(apb_done_time + 8.0 * period_ns + 4.0 * pclk_ns, cfg_written, value);
  endtask

  // An APB reset in mid-traffic. Whether the core takes the defaults while preset_n is still low
  // depends on the number of configuration writes since the last APB reset, so the lanes close at
  // least four clk cycles before preset_n falls. The APB side flips its update toggle in its first
  // cycle out of reset, after its two-register synchronizer, and the defaults then take a
  // configuration write's crossing time, so the lanes open 7 pclk and 8 clk cycles after preset_n
  // rises.
  task automatic apb_reset_live(int pclk_cycles);
    real fallen;
    real risen;
    lanes_closed = 1'b1;
    wait_cycles(4);
    @(posedge pclk);
    #(pclk_ns * 0.3);
    preset_n = 1'b0;
    fallen = $realtime;
    repeat (pclk_cycles) @(posedge pclk);
    #(pclk_ns * 0.6);
    preset_n = 1'b1;
    risen = $realtime;
    cfg_written = CFG_DEFAULT;
    seq_only_written = 1'b0;
    if (last_store_time >= fallen)
      fail("a store was accepted in the APB reset, before the defaults had crossed");
    fork
      open_lanes_at(risen + 7.0 * pclk_ns + 8.0 * period_ns, CFG_DEFAULT, 1'b0);
    join_none
  endtask

  task automatic read_counters(output longint value[20]);
    logic [31:0] rdata;
    int polls = 0;
    apb_write(A_SNAPSHOT, 32'h1);
    do begin
      apb_read(A_SNAPSHOT, rdata);
      if (++polls > 50) begin
        fail("counter snapshot stayed busy");
        break;
      end
    end while (rdata[0]);
    for (int i = 0; i < 20; i++) begin
      apb_read(A_COUNTER + 12'(4 * i), rdata);
      value[i] = longint'(rdata);
    end
    last_snapshot = value;
  endtask

  // COUNTER i read without a new snapshot must give the last snapshot's value
  task automatic expect_snapshot(string what);
    logic [31:0] rdata;
    for (int i = 0; i < 20; i++) begin
      apb_read(A_COUNTER + 12'(4 * i), rdata);
      if (longint'(rdata) != last_snapshot[i])
        fail($sformatf("%s: COUNTER %0d (%s) reads %0d, the last snapshot holds %0d", what, i, counter_name(i),
                       rdata, last_snapshot[i]));
    end
  endtask

  // resets

  // A reset edge in the instant of a clk edge races that edge's port checks, so resets change
  // at least a tenth of a period away from the rising edges. The half periods are rounded to the
  // time precision, so the edges are taken as simulated.
  real clk_rise_time = 0.0;
  real clk_rise_period = 0.0;

  always @(posedge clk) begin
    clk_rise_period = $realtime - clk_rise_time;
    clk_rise_time = $realtime;
  end

  real pclk_rise_time = 0.0;
  real pclk_rise_period = 0.0;

  always @(posedge pclk) begin
    pclk_rise_period = $realtime - pclk_rise_time;
    pclk_rise_time = $realtime;
  end

  task automatic clear_of_clk_edge();
    real offset = $realtime - clk_rise_time;
    real margin = 0.1 * clk_rise_period;
    if (offset < margin)
      #(margin - offset);
    else if (offset > clk_rise_period - margin)
      #(clk_rise_period + margin - offset);
  endtask

  task automatic first_reset();
    rst_n = 1'b0;
    preset_n = 1'b0;
    #(pclk_ns * 3.3);
    preset_n = 1'b1;
    #(period_ns * 7.4);
    clear_of_clk_edge();
    rst_n = 1'b1;
    wait_cycles(8);
    started = 1'b1;
  endtask

  // The core domain resets alone. Valid stays on the inputs, so the first cycle out of reset is used.
  task automatic core_reset(int cycles, bit keep_inputs);
    real phase = period_ns * (0.15 + 0.7 * real'(rng.below(100)) / 100.0);
    tick();
    #(phase);
    rst_n = 1'b0;
    #0.001;
    if (st0_ready !== 1'b0 || st1_ready !== 1'b0 || snp_req_ready !== 1'b0 || l2_fill_ready !== 1'b0)
      fail("a ready stayed high after the core reset was asserted");
    if (l2_req_valid !== 1'b0 || snp_rsp_valid !== 1'b0)
      fail($sformatf("l2_req_valid %b and snp_rsp_valid %b 1 ps after the core reset was asserted, expected both low",
                     l2_req_valid, snp_rsp_valid));
    flush_inputs = !keep_inputs;
    wait_cycles(cycles);
    #(phase);
    rst_n = 1'b1;
    tick();
  endtask

  task automatic apb_reset(int pclk_cycles, real rise_phase = 0.6);
    @(posedge pclk);
    #(pclk_ns * 0.3);
    preset_n = 1'b0;
    repeat (pclk_cycles) @(posedge pclk);
    #(pclk_ns * rise_phase);
    preset_n = 1'b1;
    cfg_written = CFG_DEFAULT;
    seq_only_written = 1'b0;
  endtask

  // Everything accepted and not answered is cancelled, and the grants that the L2 still owes are stale
  function automatic void cancel_core();
    model.core_reset(cyc);
    snoops_in_order.delete();
    throttle_free = cfg_written.throttle_interval == 0;
    foreach (l2_open[i])
      l2_stale.push_back(l2_open[i]);
    l2_open.delete();
    foreach (grant_queue[i])
      if (grant_queue[i].own) begin
        request_t r;
        r.tag = int'(grant_queue[i].data[7:2]);
        r.line = longint'(grant_queue[i].data[47:8]);
        r.stream = 0;
        r.cycle = cyc;
        l2_stale.push_back(r);
      end
    grant_queue.delete();
    snoop_targets.delete();
    request_times.delete();
  endfunction

  always @(negedge rst_n) begin
    if (started) begin
      cancel_core();
      core_resets++;
    end
  end

  // port monitor, reference model feed and drivers, all on the clk edge

  always @(posedge clk) begin : edge_work
    bit take_req;
    bit take_st0;
    bit take_st1;
    bit take_snp;
    bit take_fill;
    bit take_rsp;
    bit early;
    bit settled;

    cyc = cyc + 1;
    if (last_edge_time > 0.0)
      cycle_ns = $realtime - last_edge_time;
    last_edge_time = $realtime;
    if (!rst_n)
      last_reset_edge = cyc;
    early = cyc - last_reset_edge <= 3;
    settled = started && cyc - last_reset_edge > 3;

    take_req = l2_req_valid === 1'b1 && l2_req_ready === 1'b1;
    take_st0 = st0_valid && st0_ready === 1'b1;
    take_st1 = st1_valid && st1_ready === 1'b1;
    take_snp = snp_req_valid && snp_req_ready === 1'b1;
    take_fill = l2_fill_valid && l2_fill_ready === 1'b1;
    take_rsp = snp_rsp_valid === 1'b1 && snp_rsp_ready === 1'b1;

    // reset rules at the ports; the readies may rise at once after a reset only in test mode
    if (!rst_n || early) begin
      if (take_st0 || take_st1 || take_snp || take_fill)
        fail("a transfer was accepted while the core domain was in reset or within three edges after it");
      if (l2_req_valid === 1'b1 || snp_rsp_valid === 1'b1)
        fail($sformatf("l2_req_valid %b and snp_rsp_valid %b at an edge in the core reset or within three edges after it",
                       l2_req_valid, snp_rsp_valid));
      if (started && test_mode === 1'b0 && (st0_ready === 1'b1 || st1_ready === 1'b1 || snp_req_ready === 1'b1 ||
                                            l2_fill_ready === 1'b1))
        fail($sformatf("st0_ready %b, st1_ready %b, snp_req_ready %b and l2_fill_ready %b %s",
                       st0_ready, st1_ready, snp_req_ready, l2_fill_ready,
                       rst_n ? $sformatf("at edge %0d after rst_n rose, so a ready rose before the third edge", cyc - last_reset_edge)
                             : "in the core reset"));
    end
    if (started && !test_hold && st0_ready !== st1_ready)
      fail("st0_ready and st1_ready differ");
    if (settled && !test_hold && $isunknown({st0_ready, st1_ready, l2_req_valid, l2_fill_ready, snp_req_ready, snp_rsp_valid}))
      fail("a valid or ready output is unknown");
    if (settled && !test_hold && l2_req_valid === 1'b1 && $isunknown(l2_req_data))
      fail("l2_req_data is unknown while valid");
    if (settled && !test_hold && snp_rsp_valid === 1'b1 && $isunknown(snp_rsp_data))
      fail("snp_rsp_data is unknown while valid");
    if (started && !test_hold && rst_n && cyc - last_reset_edge >= 6 && l2_fill_ready !== 1'b1)
      fail("l2_fill_ready low outside the core reset");

    // outputs hold until accepted
    if (rst_n && settled && !test_hold) begin
      if (prev_req_waiting && (l2_req_valid !== 1'b1 || l2_req_data !== prev_req_data))
        fail("an L2 request was withdrawn or changed before it was accepted");
      if (prev_rsp_waiting && (snp_rsp_valid !== 1'b1 || snp_rsp_data !== prev_rsp_data))
        fail("a snoop answer was withdrawn or changed before it was accepted");
    end
    prev_req_waiting = rst_n && l2_req_valid === 1'b1 && !take_req;
    prev_req_data = l2_req_data;
    prev_rsp_waiting = rst_n && snp_rsp_valid === 1'b1 && !take_rsp;
    prev_rsp_data = snp_rsp_data;
    if (rst_n && snp_rsp_ready !== 1'b1)
      last_rsp_ready_low = cyc;

    // memory BIST quiesce and test
    if (mbist_started && !mbist_resumed)
      mbist_transfers(take_st0 || take_st1, take_snp, take_req);
    if (take_st0 || take_st1 || take_snp)
      last_input_accept = cyc;

    // a completing pclk edge at this instant that the clock process has not reached, and the end
    // of a crossing, both ahead of this edge's stores
    if (started && pclk === 1'b0 && $realtime - pclk_fall_time > pclk_ns / 2.0 - 0.0004)
      pclk_edge();
    if (config_crossing && $realtime > crossing_end - 0.0004)
      end_crossing();

    // reference model, in acceptance order
    if (model.cfg.max_age != 0)
      model.age(cyc);
    if (take_req)
      on_request();
    if (take_st0)
      on_store(0, st0_data);
    if (take_st1)
      on_store(1, st1_data);
    if (take_snp)
      on_snoop();
    if (take_fill)
      on_grant();
    if (take_rsp)
      on_answer();
    if (model.answers.size() > SNOOPS_HELD)
      fail($sformatf("%0d snoops accepted and not answered, more than the %0d that the block holds",
                     model.answers.size(), SNOOPS_HELD));

    // The edges that the start of the test follows: the tracker emptying, the last edge with
    // snp_req_ready high and the last answer
    if (mbist_started && !mbist_resumed) begin
      if (model.inflight.size() != 0) begin
        mbist_tracker_busy = 1'b1;
      end else if (mbist_tracker_busy) begin
        mbist_tracker_busy = 1'b0;
        mbist_tracker_emptied = cyc;
      end
      if (snp_req_ready === 1'b1)
        mbist_snoop_ready_last = cyc;
      if (take_rsp)
        mbist_answer_last = cyc;
      if (snp_rsp_ready !== 1'b1)
        mbist_answers_held = 1'b1;
      if (mbist_empty_cycle < 0 && cyc >= mbist_lane_deadline && model.inflight.size() == 0)
        mbist_empty_cycle = cyc;
    end

    if (!preset_n) begin
      if (take_st0 || take_st1)
        stores_during_preset++;
      if (take_snp)
        snoops_during_preset++;
    end

    // progress
    if (rst_n && !early && !mbist_window && !test_hold) begin
      st0_wait = st0_valid && !take_st0 ? st0_wait + 1 : 0;
      st1_wait = st1_valid && !take_st1 ? st1_wait + 1 : 0;
      snp_wait = snp_req_valid && !take_snp ? snp_wait + 1 : 0;
      if (st0_wait > store_patience || st1_wait > store_patience)
        fail($sformatf("a store waited more than %0d cycles on its lane", store_patience));
      if (snp_wait > snoop_patience)
        fail($sformatf("a snoop waited more than %0d cycles to be accepted", snoop_patience));
      if (model.answers.size() > 0 && cyc - model.answers[0].cycle > 500 && cyc - last_rsp_ready_low > 100)
        fail($sformatf("the snoop accepted at cycle %0d was never answered", model.answers[0].cycle));
    end else begin
      st0_wait = 0;
      st1_wait = 0;
      snp_wait = 0;
    end
    if (cyc > max_cycles) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, max_cycles));
      verdict();
    end
    if (errors + model.errors >= 20)
      verdict();

    drive_inputs(take_st0, take_st1, take_snp, take_fill);
  end

  // monitor actions

  function automatic void on_request();
    request_t r;
    r.tag = int'(l2_req_data[REQ_TAG_LSB +: TAG_W]);
    r.stream = int'(l2_req_data[REQ_STREAM_LSB +: STREAM_W]);
    r.line = longint'(l2_req_data[REQ_LINE_LSB +: LINE_W]);
    r.cycle = cyc;
    if (l2_req_data[1:0] != OPCODE_RFO || l2_req_data[63:56] != 0)
      fail($sformatf("request %h has a bad opcode or upper byte", l2_req_data));
    model.request(r.tag, r.stream, r.line, cyc);
    l2_log.push_back(r);
    last_request_cycle = cyc;
    if (model.inflight.size() > max_outstanding)
      max_outstanding = model.inflight.size();

    // L2 side
    if (l2_mode == L2_AUTO) begin
      grant_at(r.tag, r.line, pick_status(), cyc + rng.range(l2_latency_min, l2_latency_max));
      if (l2_stray_pct > 0 && rng.chance(l2_stray_pct)) begin
        longint other = model.pick_inflight(rng.below(64));
        if (rng.chance(50) && other >= 0)
          grant_at(model.tag_of_line[other], other ^ FOREIGN, 0, cyc + rng.range(1, 40), 1'b0);
        else
          grant_at(rng.below(64), FOREIGN | longint'(rng.next() & 64'hffffff), rng.below(4), cyc + rng.range(1, 40), 1'b0);
      end
    end else begin
      l2_open.push_back(r);
    end

    // throttle
    if (throttle_check && cyc >= throttle_from) begin
      int interval = int'(cfg_written.throttle_interval) + 1;
      int burst = int'(cfg_written.throttle_burst) + 1;
      request_times.push_back(cyc);
      while (request_times.size() > 0 && request_times[0] <= cyc - 64 * interval)
        void'(request_times.pop_front());
      for (int w = 1; w <= 64; w = w * 4) begin
        int seen = 0;
        foreach (request_times[i])
          if (request_times[i] > cyc - w * interval)
            seen++;
        if (seen > burst + w + 2)
          fail($sformatf("%0d requests within %0d cycles, more than the throttle allows", seen, w * interval));
      end
    end

    if (window_on) begin
      window_requests++;
      if (model.inflight.size() > window_max_outstanding)
        window_max_outstanding = model.inflight.size();
    end
  endfunction

  function automatic void on_store(int lane, logic [ST_DATA_W-1:0] data);
    store_item_t item;
    longint line = longint'(data[39:0]);
    if (lane == 0)
      item = lane0_queue.pop_front();
    else
      item = lane1_queue.pop_front();
    store_accepted[item.id] = cyc;
    last_store_accept = cyc;
    last_store_time = $realtime;
    stores_accepted_total++;
    if (seq_only_crossing)
      fail("a store was accepted while a new CTRL.seq_only was crossing to the core");
    if (data[ST_CACHEABLE] && model.maybe_filter_hit(line)) begin
      last_risky_store = cyc;
      if (window_on)
        window_pending_reads++;
    end
    if (window_on && data[ST_CACHEABLE] && !data[ST_NON_TEMPORAL])
      window_trained++;
    model.store(data, cyc);
    recent_lines[recent_next] = line;
    recent_next = (recent_next + 1) % 64;
  endfunction

  function automatic void on_snoop();
    snoop_item_t item = snoop_queue.pop_front();
    longint line = longint'(item.data[55:16]);
    snoop_accepted[item.id] = cyc;
    snoops_in_order.push_back(item.id);
    snoops_accepted_total++;
    if (model.maybe_filter_hit(line)) begin
      last_risky_snoop = cyc;
      if (window_on)
        window_pending_reads++;
    end
    if (window_on)
      window_snoops++;
    model.snoop(int'(item.data[15:4]), line, cyc);
  endfunction

  function automatic void on_grant();
    int tag = int'(l2_fill_data[7:2]);
    longint line = longint'(l2_fill_data[47:8]);
    int status = int'(l2_fill_data[1:0]);
    model.grant(tag, line, status, cyc);
    if (model.is_pending(line)) begin
      if (collect_targets)
        snoop_targets.push_back(line);
      if (grant_shown.own && l2_replay_pct > 0 && rng.chance(l2_replay_pct))
        grant_at(tag, line, status, cyc + 1, 1'b0);
    end
  endfunction

  function automatic void on_answer();
    int tag = int'(snp_rsp_data[11:0]);
    int result = int'(snp_rsp_data[15:12]);
    longint accepted = model.answer(tag, result, cyc);
    int id = -1;
    if (snoops_in_order.size() > 0)
      id = snoops_in_order.pop_front();
    if (id >= 0) begin
      snoop_result[id] = result;
      snoop_answered[id] = cyc;
    end
    if (result > 2)
      fail($sformatf("snoop answer with result code %0d", result));
    if (accepted >= 0) begin
      bit strict = last_rsp_ready_low < accepted - 8 &&
                   !(last_risky_store >= accepted - 10 && last_risky_snoop >= accepted - 10);
      if (cyc - accepted < 4)
        fail($sformatf("snoop accepted at %0d answered at edge %0d, before edge k+3", accepted, cyc));
      if (strict) begin
        strict_answers++;
        if (cyc - accepted > 6)
          fail($sformatf("snoop accepted at %0d answered at edge %0d, later than 5 cycles", accepted, cyc));
      end
    end
    if (id >= 0 && id == release_on_answer) begin
      release_open(2);
      release_on_answer = -1;
    end
  endfunction

  // Transfers from the memory BIST start write until the readies rise after the test. A store may be
  // accepted up to the fourth clk edge after the write, and snoops soon after the tracker has emptied.
  // The test starts four edges after the last edge with snp_req_ready high, or one after the last
  // answer if that is later, and the readies are high again exactly 780 edges after that start. The
  // model clears its tables at that edge, ahead of its transfers. When snp_rsp_ready has been low,
  // snp_req_ready may have fallen early for lack of room, and the test may start later.
  function automatic void mbist_transfers(bit store, bit snoop, bit request);
    longint due;
    mbist_test_start = mbist_snoop_ready_last + 4;
    if (mbist_answer_last + 1 > mbist_test_start)
      mbist_test_start = mbist_answer_last + 1;
    due = mbist_test_start + MBIST_READY_EDGES;
    if (cyc > mbist_start_cycle + MBIST_STORE_EDGES && cyc < due && (st0_ready === 1'b1 || st1_ready === 1'b1)) begin
      if (cyc <= mbist_start_cycle + 2 * MBIST_STORE_EDGES)
        fail($sformatf("st0_ready %b and st1_ready %b at clk edge %0d after the memory BIST start write, where stores stop after edge %0d%s",
                       st0_ready, st1_ready, cyc - mbist_start_cycle, MBIST_STORE_EDGES, store ? ", and a store was accepted" : ""));
      else
        fail($sformatf("the lane readies rose at edge %0d, %0d edges after the memory test started (snp_req_ready last high at %0d, last answer at %0d), before edge %0d",
                       cyc, cyc - mbist_test_start, mbist_snoop_ready_last, mbist_answer_last, due));
      mbist_resume();
      return;
    end
    if (cyc >= due && (cyc == due && !mbist_answers_held || st0_ready === 1'b1)) begin
      if (st0_ready !== 1'b1 || st1_ready !== 1'b1 || snp_req_ready !== 1'b1)
        fail($sformatf("st0_ready %b, st1_ready %b and snp_req_ready %b at edge %0d, %0d edges after the memory test started (snp_req_ready last high at %0d, last answer at %0d), expected all high",
                       st0_ready, st1_ready, snp_req_ready, cyc, MBIST_READY_EDGES, mbist_snoop_ready_last, mbist_answer_last));
      if (mbist_test_start <= mbist_tracker_emptied)
        fail($sformatf("the memory test started at edge %0d, and the tracker emptied only at edge %0d",
                       mbist_test_start, mbist_tracker_emptied));
      mbist_resume();
      return;
    end
    if (store && cyc > mbist_start_cycle + MBIST_STORE_EDGES)
      fail($sformatf("a store was accepted at clk edge %0d after the memory BIST start write, where stores stop after edge %0d",
                     cyc - mbist_start_cycle, MBIST_STORE_EDGES));
    if (snoop && mbist_empty_cycle >= 0 && cyc > mbist_empty_cycle + SNOOP_HOLD_CYCLES)
      fail($sformatf("a snoop was accepted %0d cycles after the tracker emptied for memory BIST",
                     cyc - mbist_empty_cycle));
    if (request && cyc > mbist_lane_deadline)
      fail($sformatf("a request left %0d cycles after the memory BIST start write, before the test had ended",
                     cyc - mbist_start_cycle));
    if (store)
      mbist_last_store = cyc;
    if (snoop)
      mbist_last_snoop = cyc;
  endfunction

  function automatic void mbist_resume();
    mbist_resumed = 1'b1;
    mbist_resume_cycle = cyc;
    foreach (model.pending[line])
      if (model.is_pending(line) && mbist_old_pending.size() < 16)
        mbist_old_pending.push_back(line);
    model.mbist_clear(cyc);
  endfunction

  // drivers, updated after every edge

  function automatic void drive_inputs(bit take_st0, bit take_st1, bit take_snp, bit take_fill);
    if (flush_inputs) begin
      lane0_queue.delete();
      lane1_queue.delete();
      snoop_queue.delete();
      st0_valid <= 1'b0;
      st1_valid <= 1'b0;
      snp_req_valid <= 1'b0;
      flush_inputs = 1'b0;
      return;
    end

    if (take_st0 || !st0_valid) begin
      if (lane0_queue.size() > 0 && !lanes_closed && lane0_queue[0].not_before <= cyc + 1 &&
          !(store_gap_pct > 0 && rng.chance(store_gap_pct))) begin
        st0_valid <= 1'b1;
        st0_data <= lane0_queue[0].data;
      end else begin
        st0_valid <= 1'b0;
      end
    end
    if (take_st1 || !st1_valid) begin
      if (lane1_queue.size() > 0 && !lanes_closed && lane1_queue[0].not_before <= cyc + 1 &&
          !(store_gap_pct > 0 && rng.chance(store_gap_pct))) begin
        st1_valid <= 1'b1;
        st1_data <= lane1_queue[0].data;
      end else begin
        st1_valid <= 1'b0;
      end
    end

    if (take_snp || !snp_req_valid) begin
      if (snoop_queue.size() > 0 && snoop_queue[0].not_before <= cyc + 1) begin
        snp_req_valid <= 1'b1;
        snp_req_data <= snoop_queue[0].data;
      end else begin
        snp_req_valid <= 1'b0;
      end
    end

    if (take_fill || !l2_fill_valid) begin
      int pick = -1;
      int eligible = 0;
      foreach (grant_queue[i])
        if (grant_queue[i].due <= cyc + 1) begin
          eligible++;
          if (pick < 0 || grant_queue[i].due < grant_queue[pick].due ||
              (l2_reorder && rng.below(eligible) == 0))
            pick = i;
        end
      if (pick >= 0) begin
        grant_shown = grant_queue[pick];
        grant_queue.delete(pick);
        l2_fill_valid <= 1'b1;
        l2_fill_data <= grant_shown.data;
      end else begin
        l2_fill_valid <= 1'b0;
      end
    end

    req_ready_drive <= req_ready_pct >= 100 || rng.chance(req_ready_pct);
    rsp_ready_drive <= rsp_ready_pct >= 100 || rng.chance(rsp_ready_pct);
  endfunction

  // APB monitor
  always @(posedge pclk) begin
    if (!preset_n && apb_psel && apb_penable && apb_pready === 1'b1)
      fail("an APB transfer completed during the APB reset");
    if (started && preset_n && !test_hold && $isunknown(apb_pready))
      fail("apb_pready is unknown");
  end

  // random traffic

  function automatic longint random_page();
    longint tag = longint'(rng.next() & 64'h3ffffff);
    longint set = rng.chance(50) ? longint'(collision_sets[rng.below(4)]) : longint'(rng.below(64));
    int half = rng.below(2);
    if (traffic_half >= 0)
      half = traffic_half;
    return (tag << 7) | (set << 1) | longint'(half);
  endfunction

  function automatic void new_stream(int s);
    int choice = rng.below(100);
    stream_page[s] = random_page();
    if (choice < 45)
      stream_stride[s] = 1;
    else if (choice < 60)
      stream_stride[s] = -1;
    else if (choice < 70)
      stream_stride[s] = 2;
    else if (choice < 78)
      stream_stride[s] = -2;
    else if (choice < 86)
      stream_stride[s] = 3;
    else if (choice < 92)
      stream_stride[s] = -5;
    else
      stream_stride[s] = rng.range(-15, 15) | 1;
    stream_x[s] = stream_stride[s] > 0 ? rng.range(0, 24) : rng.range(39, 63);
    stream_left[s] = rng.range(8, 40);
  endfunction

  function automatic void new_streams();
    for (int i = 0; i < 4; i++)
      collision_sets[i] = rng.below(64);
    for (int s = 0; s < 8; s++)
      new_stream(s);
  endfunction

  function automatic longint next_store_line();
    int r = rng.below(100);
    int s = rng.below(stream_count);
    longint line;
    if (r < 4)
      return line_of(random_page(), rng.below(64));
    if (r < 8)
      stream_x[s] = rng.below(64);
    line = line_of(stream_page[s], stream_x[s]);
    if (r >= 12)
      stream_x[s] += stream_stride[s];
    stream_left[s]--;
    if (stream_x[s] < 0 || stream_x[s] > 63 || stream_left[s] <= 0)
      new_stream(s);
    return line;
  endfunction

  function automatic longint next_snoop_line();
    int r = rng.below(100);
    longint line = -1;
    if (snoop_targets.size() > 0 && r < 25)
      line = snoop_targets.pop_front();
    else if (r < 45)
      line = model.pick_inflight(rng.below(1000));
    else if (r < 60)
      line = model.pick_pending(rng.below(1000));
    else if (r < 70)
      line = model.pick_candidate(rng.below(1000));
    else if (r < 78) begin
      line = model.pick_inflight(rng.below(1000));
      if (line >= 0)
        line = line ^ FOREIGN;
    end else if (r < 90)
      line = recent_lines[rng.below(64)];
    if (line < 0)
      line = FOREIGN | longint'(rng.next() & 64'hffffffff);
    return line;
  endfunction

  // Fills the lane and snoop queues while traffic is on
  task automatic traffic_process();
    forever begin
      tick();
      if (store_traffic) begin
        while (lane0_queue.size() < 2)
          void'(store_at(0, next_store_line(), 0, !rng.chance(5), rng.chance(7)));
        while (lane1_queue.size() < 2)
          void'(store_at(1, next_store_line(), 0, !rng.chance(5), rng.chance(7)));
      end
      if (snoop_traffic && snoop_queue.size() < 2 && rng.chance(snoop_rate_pct))
        void'(snoop_at(next_snoop_line(), 0));
    end
  endtask

  // Ends a test: stops traffic, lets the L2 grant everything and checks the counters
  task automatic finish_test();
    longint value[20];
    drain();
    read_counters(value);
    model.check_drained();
    model.check_counters(value, throttle_free);
    $display("counters, with the model's range where it has one:");
    for (int i = 0; i < 20; i++)
      if (i == C_DROP_MATCH || i == C_DROP_NO_WAY || i == C_NOT_PENDING || i == C_THROTTLE)
        $display("  %2d %-24s %0d", i, counter_name(i), value[i]);
      else
        $display("  %2d %-24s %0d (%0d to %0d)", i, counter_name(i), value[i], model.lo[i], model.hi[i]);
    $display("cycles %0d, stores %0d, snoops %0d, requests %0d, most outstanding %0d, strictly timed answers %0d",
             cyc, stores_accepted_total, snoops_accepted_total, l2_log.size(), max_outstanding, strict_answers);
  endtask

  // Stops traffic and lets the L2 grant everything
  task automatic drain();
    int quiet = 200 + 12 * (int'(cfg_written.throttle_interval) + 1);
    store_traffic = 1'b0;
    snoop_traffic = 1'b0;
    l2_stray_pct = 0;
    l2_replay_pct = 0;
    wait_stores_idle(4);
    wait_snoops_idle();
    l2_mode = L2_AUTO;
    l2_latency_min = 4;
    l2_latency_max = 12;
    req_ready_pct = 100;
    rsp_ready_pct = 100;
    release_open(4);
    l2_stale.delete();
    for (int round = 0; round < 40; round++) begin
      wait_request_quiet(quiet, 20000);
      if (model.inflight.size() == 0 && grant_queue.size() == 0 && !l2_fill_valid)
        break;
      wait_cycles(20);
    end
    wait_snoops_idle();
    wait_cycles(20);
  endtask

  // Lines requested for one page since the given entry of the request log, in order
  function automatic void expect_page_requests(longint page, int mark, int expected[$], string what);
    int seen[$];
    bit same;
    string seen_text = "";
    string expected_text = "";
    for (int i = mark; i < l2_log.size(); i++)
      if ((l2_log[i].line >> 6) == page)
        seen.push_back(int'(l2_log[i].line & 63));
    same = seen.size() == expected.size();
    foreach (seen[i]) begin
      seen_text = $sformatf("%s %0d", seen_text, seen[i]);
      if (same && seen[i] != expected[i])
        same = 1'b0;
    end
    foreach (expected[i])
      expected_text = $sformatf("%s %0d", expected_text, expected[i]);
    if (!same)
      fail($sformatf("%s: lines%s requested, expected%s", what, seen.size() > 0 ? seen_text : " none",
                     expected.size() > 0 ? expected_text : " none"));
  endfunction

  // Five stores of one stride on a fresh page. On the defaults the stream reaches confidence 2 at
  // the fourth store and asks for the next line at the fourth and fifth; under seq_only it would
  // restart at every store and ask for nothing.
  task automatic expect_default_training(string what, int first = 1, int stride = 3);
    longint page = fresh_page(0);
    int mark = l2_log.size();
    int expected[$];
    expected.push_back(first + 5 * stride - stride);
    expected.push_back(first + 5 * stride);
    for (int i = 0; i < 5; i++)
      void'(store_at(0, line_of(page, first + stride * i), cyc + 2 + 4 * i));
    wait_stores_idle(10);
    wait_request_quiet(30, 1000);
    expect_page_requests(page, mark, expected, $sformatf("a stream of stride %0d %s", stride, what));
  endtask

  // Gets requests in flight by storing again and again to one line, which emits two new lines each time
  task automatic make_requests(int wanted, int half, int timeout, bit must = 1'b1);
    longint page = fresh_page(half);
    int stores = 0;
    int made = 0;
    longint limit = cyc + timeout;
    while (l2_open.size() < wanted && cyc < limit) begin
      if (made > 25 && cyc - last_request_cycle > 60)
        break;
      if (stores == 30) begin
        page = fresh_page(half);
        stores = 0;
      end
      void'(store_at(half, line_of(page, 0), cyc + 1));
      stores++;
      made++;
      wait_cycles(3);
    end
    wait_stores_idle(4);
    wait_request_quiet(30, 2000);
    if (must && l2_open.size() < wanted)
      fail($sformatf("only %0d of %0d requests are open", l2_open.size(), wanted));
  endtask

  // Snoops every line that the model holds pending, so that later training meets no old line
  task automatic release_pending();
    longint lines[$];
    foreach (model.pending[line])
      lines.push_back(line);
    foreach (lines[i])
      void'(snoop_at(lines[i], cyc + 2 + i));
    wait_snoops_idle();
  endtask

  function automatic spf_cfg_t burst_config();
    spf_cfg_t c = CFG_DEFAULT;
    c.threshold = 0;
    c.distance = 63;
    c.degree2 = 1'b1;
    return c;
  endfunction

  // tests

  task automatic test_random();
    spf_cfg_t c = CFG_DEFAULT;
    int cycles = 9000;
    case (seed % 4)
      1: begin
        l2_latency_min = 8;
        l2_latency_max = 80;
        l2_status_pct = '{85, 5, 5, 5};
      end
      2: begin
        c.threshold = 1;
        c.distance = 12;
        c.degree2 = 1'b1;
        c.throttle_interval = 1;
        c.throttle_burst = 3;
        l2_latency_min = 30;
        l2_latency_max = 140;
        l2_status_pct = '{75, 10, 10, 5};
        snoop_rate_pct = 50;
      end
      0: begin
        c.distance = 20;
        c.degree2 = 1'b1;
        l2_latency_min = 60;
        l2_latency_max = 64;
        snoop_rate_pct = 60;
        stream_count = 4;
      end
      default: begin
        c.threshold = 0;
        c.distance = 3;
        c.degree2 = 1'b1;
        c.throttle_interval = 3;
        c.throttle_burst = 1;
        l2_latency_min = 4;
        l2_latency_max = 200;
        l2_status_pct = '{70, 10, 10, 10};
        snoop_rate_pct = 70;
        stream_count = 8;
      end
    endcase
    apply_config(c);
    store_gap_pct = 30;
    req_ready_pct = 75;
    rsp_ready_pct = 80;
    l2_reorder = 1'b1;
    l2_replay_pct = seed % 4 == 0 ? 10 : 3;
    l2_stray_pct = seed % 4 == 0 ? 8 : 2;
    collect_targets = 1'b1;
    new_streams();
    store_traffic = 1'b1;
    snoop_traffic = 1'b1;
    wait_cycles(cycles / 2);

    // heavier pressure in the second half
    store_gap_pct = 5;
    req_ready_pct = 50;
    rsp_ready_pct = 60;
    wait_cycles(cycles / 2);
    finish_test();
  endtask

  // A store, a snoop and a grant on one line in every order, the same cycle and one cycle apart
  typedef struct {
    int store_time;
    int snoop_time;
    int grant_time;
    int status;
    int lanes;
    bit trained;
  } order_case_t;

  task automatic test_ordering();
    order_case_t cases[$];
    order_case_t oc;
    int done_cases = 0;
    l2_mode = L2_MANUAL;
    apply_config(burst_config());

    for (int s = -1; s <= 2; s++)
      for (int n = -1; n <= 2; n++)
        for (int g = 0; g <= 2; g++) begin
          oc.store_time = s;
          oc.snoop_time = n;
          oc.grant_time = g;
          oc.status = 0;
          oc.lanes = 1 + (cases.size() % 2);
          oc.trained = cases.size() % 7 == 3;
          cases.push_back(oc);
        end
    for (int status = 1; status <= 3; status++)
      for (int variant = 0; variant < 4; variant++) begin
        oc.store_time = variant == 1 ? 0 : variant == 3 ? 2 : -1;
        oc.snoop_time = variant == 2 ? 2 : variant == 0 ? -1 : -1;
        oc.grant_time = 1;
        oc.status = status;
        oc.lanes = 1 + variant % 2;
        oc.trained = 1'b0;
        cases.push_back(oc);
      end
    // both lanes to one line, in flight and then pending
    oc = '{store_time: 0, snoop_time: -1, grant_time: 2, status: 0, lanes: 3, trained: 1'b0};
    cases.push_back(oc);
    oc = '{store_time: 2, snoop_time: -1, grant_time: 0, status: 0, lanes: 3, trained: 1'b0};
    cases.push_back(oc);
    oc = '{store_time: 0, snoop_time: 0, grant_time: 0, status: 0, lanes: 3, trained: 1'b0};
    cases.push_back(oc);

    while (done_cases < cases.size()) begin
      request_t lines[$];
      int case_index[$];
      int snoop_id[$];
      int follow_id[$];
      int store_ids[$];
      int lane0_id[$];
      int lane1_id[$];
      longint base;
      int batch;

      make_requests(16, done_cases % 2, 1500, 1'b0);
      batch = l2_open.size() < 16 ? l2_open.size() : 16;
      if (batch == 0)
        break;
      base = cyc + 10;
      for (int i = 0; i < batch && done_cases < cases.size(); i++) begin
        request_t r = l2_open.pop_front();
        longint t = base + 10 * i;
        int id0 = -1;
        int id1 = -1;
        int sid = -1;
        oc = cases[done_cases];
        if (oc.store_time >= 0) begin
          if (oc.lanes & 1)
            id0 = store_at(0, r.line, t + oc.store_time, 1'b1, !oc.trained);
          if (oc.lanes & 2)
            id1 = store_at(1, r.line, t + oc.store_time, 1'b1, !oc.trained);
        end
        if (oc.snoop_time >= 0)
          sid = snoop_at(r.line, t + oc.snoop_time);
        grant_at(r.tag, r.line, oc.status, t + oc.grant_time);
        lines.push_back(r);
        case_index.push_back(done_cases);
        snoop_id.push_back(sid);
        lane0_id.push_back(id0);
        lane1_id.push_back(id1);
        done_cases++;
      end
      wait_until(base + 10 * lines.size() + 8);

      // a later snoop shows whether the line was left pending
      foreach (lines[i])
        follow_id.push_back(snoop_at(lines[i].line, base + 10 * lines.size() + 10 + i));
      wait_until(base + 10 * lines.size() + 40 + lines.size());
      wait_snoops_idle();

      foreach (lines[i]) begin
        longint t = base + 10 * i;
        bit written_before;
        bit snooped_before;
        bit pending_after;
        bit store_after;
        bit snoop_after;
        int expected_answer;
        int expected_follow;
        oc = cases[case_index[i]];

        // the plan must have been applied exactly
        if (lane0_id[i] >= 0 && store_accepted[lane0_id[i]] != t + oc.store_time)
          fail($sformatf("ordering case %0d: lane 0 store accepted at %0d, planned %0d", case_index[i],
                         store_accepted[lane0_id[i]], t + oc.store_time));
        if (lane1_id[i] >= 0 && store_accepted[lane1_id[i]] != t + oc.store_time)
          fail($sformatf("ordering case %0d: lane 1 store accepted at %0d, planned %0d", case_index[i],
                         store_accepted[lane1_id[i]], t + oc.store_time));
        if (snoop_id[i] >= 0 && snoop_accepted[snoop_id[i]] != t + oc.snoop_time)
          fail($sformatf("ordering case %0d: snoop accepted at %0d, planned %0d", case_index[i],
                         snoop_accepted[snoop_id[i]], t + oc.snoop_time));

        // outcome from the ordering table of the interface
        written_before = oc.store_time >= 0 && oc.store_time <= oc.grant_time;
        snooped_before = oc.snoop_time >= 0 && oc.snoop_time <= oc.grant_time;
        pending_after = oc.status == 0 && !written_before && !snooped_before;
        store_after = oc.store_time > oc.grant_time;
        snoop_after = oc.snoop_time > oc.grant_time;
        if (oc.snoop_time >= 0) begin
          if (snooped_before)
            expected_answer = 2;
          else if (pending_after && !(store_after && oc.store_time <= oc.snoop_time))
            expected_answer = 1;
          else
            expected_answer = 0;
          if (snoop_result[snoop_id[i]] != expected_answer)
            fail($sformatf("ordering case %0d (store %0d snoop %0d grant %0d status %0d): answer %0d, expected %0d",
                           case_index[i], oc.store_time, oc.snoop_time, oc.grant_time, oc.status,
                           snoop_result[snoop_id[i]], expected_answer));
        end
        expected_follow = pending_after && !store_after && !snoop_after ? 1 : 0;
        if (snoop_result[follow_id[i]] != expected_follow)
          fail($sformatf("ordering case %0d (store %0d snoop %0d grant %0d status %0d): later snoop answered %0d, expected %0d",
                         case_index[i], oc.store_time, oc.snoop_time, oc.grant_time, oc.status,
                         snoop_result[follow_id[i]], expected_follow));
      end
    end
    if (done_cases < cases.size())
      fail($sformatf("only %0d of %0d ordering cases ran", done_cases, cases.size()));

    // a store or snoop accepted before the store that emits a line never acts on that line's request
    begin
      longint page = fresh_page(0);
      longint base;
      int early[2];
      int late[4];
      int open_before;
      void'(store_at(0, line_of(page, 0), cyc + 2));
      wait_stores_idle(10);
      wait_request_quiet(20, 500);
      open_before = l2_open.size();
      base = cyc + 4;
      void'(store_at(0, line_of(page, 3), base, 1'b1, 1'b1));
      void'(store_at(1, line_of(page, 0), base));
      void'(store_at(0, line_of(page, 5), base + 5, 1'b1, 1'b1));
      void'(store_at(0, line_of(page, 0), base + 6));
      void'(store_at(0, line_of(page, 0), base + 12));
      early[0] = snoop_at(line_of(page, 7), base + 12);
      early[1] = snoop_at(line_of(page, 9), base + 17);
      void'(store_at(0, line_of(page, 0), base + 18));
      wait_stores_idle(10);
      wait_request_quiet(20, 500);
      if (l2_open.size() != open_before + 8)
        fail($sformatf("%0d requests from the early store and snoop cases, expected 8", l2_open.size() - open_before));
      release_open(2);
      wait_cycles(40);
      for (int i = 0; i < 4; i++)
        late[i] = snoop_at(line_of(page, 3 + 2 * i), cyc + 2 + i);
      wait_snoops_idle();
      if (snoop_result[early[0]] != 0 || snoop_result[early[1]] != 0)
        fail($sformatf("snoops accepted before their line was emitted answered %0d and %0d, expected miss",
                       snoop_result[early[0]], snoop_result[early[1]]));
      foreach (late[i])
        if (snoop_result[late[i]] != 1)
          fail($sformatf("line %0d, with a store or snoop older than its candidate, answered %0d after its grant, expected released",
                         3 + 2 * i, snoop_result[late[i]]));
    end
    $display("ordering cases run: %0d", done_cases);
    finish_test();
  endtask

  // Training through both lanes: interleaved streams in one half, merges, halves, set collisions
  task automatic test_lane_order();
    spf_cfg_t c = CFG_DEFAULT;
    longint pa;
    longint pb;
    longint pc;
    longint pd;
    longint pe;
    longint base;
    int id0[$];
    int id1[$];
    c.threshold = 1;
    c.distance = 6;
    apply_config(c);
    l2_latency_min = 16;
    l2_latency_max = 16;

    // two interleaved streams on pages of one half, lanes swapped halfway, then back to back
    model.start_strict();
    pa = fresh_page(0);
    pb = fresh_page(0);
    base = cyc + 4;
    for (int i = 0; i < 28; i++) begin
      longint t = base + 4 * i;
      if (i < 10) begin
        id0.push_back(store_at(0, line_of(pa, 2 * i), t));
        id1.push_back(store_at(1, line_of(pb, 63 - i), t));
      end else if (i < 20) begin
        id0.push_back(store_at(0, line_of(pb, 63 - i), t));
        id1.push_back(store_at(1, line_of(pa, 2 * i), t));
      end else if (i % 2 == 0) begin
        void'(store_at(1, line_of(pa, 2 * i), t));
      end else begin
        void'(store_at(0, line_of(pb, 63 - i), t));
      end
    end
    wait_stores_idle(30);
    foreach (id0[i])
      if (store_accepted[id0[i]] != store_accepted[id1[i]])
        fail($sformatf("pair %0d was split: lane 0 at %0d, lane 1 at %0d", i, store_accepted[id0[i]], store_accepted[id1[i]]));
    pa = fresh_page(0);
    pb = fresh_page(0);
    base = cyc + 2;
    for (int i = 0; i < 16; i++) begin
      void'(store_at(i % 2, line_of(pa, 3 * i), base));
      void'(store_at(1 - i % 2, line_of(pb, 60 - 2 * i), base));
    end
    wait_stores_idle(30);
    wait_request_quiet(40, 2000);
    if (model.unrequested() != 0)
      fail($sformatf("%0d candidates of the interleaved streams were never requested", model.unrequested()));
    release_pending();

    // two stores of a pair to one page merge, lane 0 first
    pc = fresh_page(1);
    base = cyc + 2;
    for (int i = 0; i < 12; i++) begin
      void'(store_at(0, line_of(pc, 2 * i), base + 3 * i));
      void'(store_at(1, line_of(pc, 2 * i + 1), base + 3 * i));
    end
    void'(store_at(0, line_of(pc, 30), base + 40));
    void'(store_at(1, line_of(pc, 30), base + 40));
    pc = fresh_page(1);
    for (int i = 0; i < 10; i++) begin
      void'(store_at(0, line_of(pc, 63 - 2 * i), base + 44 + 2 * i));
      void'(store_at(1, line_of(pc, 62 - 2 * i), base + 44 + 2 * i));
    end
    wait_stores_idle(30);

    // pairs in different halves, back to back
    pd = fresh_page(0);
    pe = fresh_page(1);
    base = cyc + 2;
    for (int i = 0; i < 15; i++) begin
      void'(store_at(0, line_of(pd, i), base + 2 * i));
      void'(store_at(1, line_of(pe, 3 * i), base + 2 * i));
    end
    wait_stores_idle(30);
    wait_request_quiet(40, 2000);
    if (model.unrequested() != 0)
      fail($sformatf("%0d candidates of the paired streams were never requested", model.unrequested()));
    model.strict_sequence = 1'b0;
    release_pending();

    // three pages on one stream set: victim and age
    begin
      longint q1 = fresh_page(0);
      longint q2 = q1 + (longint'(1) << 7);
      longint q3 = q1 + (longint'(2) << 7);
      int order[12] = '{1, 1, 2, 2, 3, 3, 1, 1, 2, 3, 3, 1};
      int xs[12] = '{0, 1, 10, 11, 20, 21, 40, 41, 12, 22, 23, 42};
      base = cyc + 2;
      for (int i = 0; i < 12; i++) begin
        longint page = order[i] == 1 ? q1 : order[i] == 2 ? q2 : q3;
        void'(store_at(i % 2, line_of(page, xs[i]), base + 3 * i));
      end
      wait_stores_idle(30);
    end

    // uncacheable and non-temporal stores inside a stream
    pc = fresh_page(1);
    base = cyc + 2;
    for (int i = 0; i < 24; i++)
      void'(store_at(i % 2, line_of(pc, i), base + 3 * i, i % 5 != 4, i % 3 == 2));
    wait_stores_idle(30);

    // long strides, jumps beyond 15 lines, descending to the page start
    pc = fresh_page(0);
    pd = fresh_page(1);
    pe = fresh_page(0);
    base = cyc + 2;
    for (int i = 0; i < 5; i++)
      void'(store_at(0, line_of(pc, 15 * i), base + 3 * i));
    for (int i = 0; i < 9; i++)
      void'(store_at(1, line_of(pd, 63 - 7 * i), base + 3 * i));
    begin
      int xs[8] = '{0, 1, 2, 40, 41, 42, 43, 5};
      foreach (xs[i])
        void'(store_at(0, line_of(pe, xs[i]), base + 30 + 3 * i));
    end
    wait_stores_idle(30);
    test_queue_drops();
    finish_test();
  endtask

  // Stores for the queue cases, one store or one pair every eight cycles
  typedef struct {
    longint line0;
    longint line1;
  } queue_step_t;

  task automatic queue_steps(queue_step_t steps[$], string what);
    longint base = cyc + 2;
    int id0[$];
    int id1[$];
    foreach (steps[i]) begin
      id0.push_back(steps[i].line0 >= 0 ? store_at(0, steps[i].line0, base + 8 * i) : -1);
      id1.push_back(steps[i].line1 >= 0 ? store_at(1, steps[i].line1, base + 8 * i) : -1);
    end
    wait_stores_idle(20);
    foreach (steps[i])
      if (id0[i] >= 0 && id1[i] >= 0 && store_accepted[id0[i]] != store_accepted[id1[i]])
        fail($sformatf("%s: pair %0d was split, lane 0 at %0d and lane 1 at %0d", what, i, store_accepted[id0[i]],
                       store_accepted[id1[i]]));
  endtask

  // Counter changes since the last call
  longint queue_counters[20];

  task automatic expect_queue_drops(longint emitted, longint full, longint duplicate, string what);
    longint value[20];
    read_counters(value);
    if (value[C_EMITTED] - queue_counters[C_EMITTED] != emitted ||
        value[C_DROP_FULL] - queue_counters[C_DROP_FULL] != full ||
        value[C_DROP_DUPLICATE] - queue_counters[C_DROP_DUPLICATE] != duplicate)
      fail($sformatf("%s: %0d candidates, %0d dropped full and %0d as duplicates, expected %0d, %0d and %0d", what,
                     value[C_EMITTED] - queue_counters[C_EMITTED], value[C_DROP_FULL] - queue_counters[C_DROP_FULL],
                     value[C_DROP_DUPLICATE] - queue_counters[C_DROP_DUPLICATE], emitted, full, duplicate));
    queue_counters = value;
  endtask

  // Both queue drop counters, each on its own. With l2_req_ready low, the two-entry request buffer
  // and the candidate that the issue unit holds stop issue, and the next eight candidates fill the
  // queue, so every later candidate's fate is fixed at the ports. Threshold 0 and distance 1 make
  // each trained store emit one line. A stream stored at x - 1 and then at x emits x + 1 again, which
  // is a known duplicate when x + 1 is queued.
  task automatic test_queue_drops();
    spf_cfg_t c = CFG_DEFAULT;
    longint r;
    longint f[9];
    longint g[2];
    longint h[4];
    longint expected[$];
    queue_step_t steps[$];
    int first;

    // start empty, so that no held line drops a queued candidate at issue
    wait_request_quiet(40, 2000);
    while (model.inflight.size() != 0 || grant_queue.size() != 0)
      tick();
    release_pending();
    c.threshold = 0;
    c.distance = 1;
    apply_config(c);
    req_ready_pct = 0;
    wait_cycles(4);
    read_counters(queue_counters);
    first = l2_log.size();

    // fill: twelve lines, the last pair finding one free entry, and lane 1's line dropped
    r = fresh_page(0);
    for (int k = 0; k < 9; k++)
      f[k] = fresh_page(k % 2);
    g[0] = fresh_page(0);
    g[1] = fresh_page(1);
    for (int k = 0; k < 4; k++)
      h[k] = fresh_page(k % 2);
    steps.push_back('{line0: line_of(r, 0), line1: -1});
    expected.push_back(line_of(r, 1));
    for (int k = 0; k < 9; k++) begin
      steps.push_back('{line0: line_of(f[k], 10 + 5 * k), line1: -1});
      expected.push_back(line_of(f[k], 11 + 5 * k));
    end
    steps.push_back('{line0: line_of(g[0], 56), line1: line_of(g[1], 58)});
    expected.push_back(line_of(g[0], 57));
    queue_steps(steps, "queue fill");
    expect_queue_drops(12, 1, 0, "queue fill");

    // new lines only, alone and in pairs, and streams turned back one line
    steps.delete();
    steps.push_back('{line0: line_of(h[0], 20), line1: -1});
    steps.push_back('{line0: line_of(h[2], 30), line1: line_of(h[1], 40)});
    steps.push_back('{line0: line_of(f[2], 19), line1: -1});
    steps.push_back('{line0: line_of(f[3], 24), line1: line_of(f[4], 29)});
    steps.push_back('{line0: line_of(f[5], 34), line1: -1});
    queue_steps(steps, "new lines");
    expect_queue_drops(7, 7, 0, "new lines into a full queue");

    // queued lines only
    steps.delete();
    steps.push_back('{line0: line_of(f[2], 20), line1: -1});
    steps.push_back('{line0: line_of(f[3], 25), line1: line_of(f[4], 30)});
    queue_steps(steps, "queued lines");
    expect_queue_drops(3, 0, 3, "queued lines again");

    // both in one cycle: a merged pair, new line first, and a pair of halves, queued line first
    steps.delete();
    steps.push_back('{line0: line_of(f[6], 39), line1: line_of(f[6], 40)});
    steps.push_back('{line0: line_of(f[5], 35), line1: line_of(h[3], 12)});
    queue_steps(steps, "mixed");
    expect_queue_drops(4, 2, 2, "a new and a queued line in one cycle");

    // a merged pair whose two stores emit the same new line: the first finds the queue full, and
    // the second is still a duplicate
    steps.delete();
    steps.push_back('{line0: line_of(r, 4), line1: line_of(r, 6)});
    queue_steps(steps, "one line twice");
    expect_queue_drops(2, 1, 1, "the same new line twice in one cycle");

    // the held and queued lines leave in order, and nothing else
    req_ready_pct = 100;
    wait_requests(expected.size(), 400);
    wait_request_quiet(40, 2000);
    if (l2_log.size() - first != expected.size())
      fail($sformatf("%0d requests after the queue cases, expected %0d", l2_log.size() - first, expected.size()));
    for (int i = 0; i < expected.size() && first + i < l2_log.size(); i++)
      if (l2_log[first + i].line != expected[i])
        fail($sformatf("request %0d after the queue cases is line %h, expected %h", i, l2_log[first + i].line, expected[i]));
  endtask

  // DR-10: a stream evicted over its pending lines and trained again
  task automatic test_retrain();
    spf_cfg_t c = CFG_DEFAULT;
    longint p;
    longint alias_page;
    longint value[20];
    longint prior[20];
    longint r_page[6];
    int xs[6] = '{0, 1, 2, 2, 2, 2};
    int sid[4];
    c.degree2 = 1'b1;
    apply_config(c);
    l2_mode = L2_MANUAL;

    // eight lines pending that no store has written
    p = fresh_page(0);
    foreach (xs[i])
      void'(store_at(0, line_of(p, xs[i]), cyc + 2 + 4 * i));
    wait_stores_idle(10);
    wait_request_quiet(30, 1000);
    if (l2_open.size() != 8)
      fail($sformatf("expected 8 requests from the first training, saw %0d", l2_open.size()));
    release_open(2);
    wait_cycles(40);

    // one line is consumed, so the retrained stream may ask for it again
    void'(store_at(1, line_of(p, 7), cyc + 2, 1'b1, 1'b1));
    wait_stores_idle(10);

    // evict the stream and train it again over its own pending lines
    void'(store_at(0, line_of(p + (longint'(1) << 7), 40), cyc + 2));
    void'(store_at(0, line_of(p + (longint'(1) << 7), 41), cyc + 5));
    void'(store_at(0, line_of(p + (longint'(2) << 7), 50), cyc + 8));
    void'(store_at(0, line_of(p + (longint'(2) << 7), 51), cyc + 11));
    wait_stores_idle(10);
    read_counters(prior);
    foreach (xs[i])
      void'(store_at(0, line_of(p, xs[i]), cyc + 2 + 4 * i));
    wait_stores_idle(10);
    wait_request_quiet(30, 1000);
    if (l2_open.size() != 1 || l2_open[0].line != line_of(p, 7))
      fail($sformatf("the retrained stream left %0d requests, expected only the consumed line", l2_open.size()));
    else begin
      request_t again = l2_open.pop_front();
      int s;
      grant_at(again.tag, again.line, 0, cyc + 2);
      s = snoop_at(again.line, cyc + 8);
      wait_snoops_idle();
      if (snoop_result[s] != 1)
        fail($sformatf("a consumed line requested and granted again answered %0d, expected released", snoop_result[s]));
    end

    // a page of another stream set with the same partial tags
    alias_page = p ^ (longint'(1) << 5);
    foreach (xs[i])
      if (i < 4)
        void'(store_at(1, line_of(alias_page, xs[i]), cyc + 2 + 4 * i));
    wait_stores_idle(10);
    wait_cycles(40);
    read_counters(value);
    if (value[C_DROP_MATCH] - prior[C_DROP_MATCH] != 11 || model.streams[0].over_held != 11)
      fail($sformatf("retrained and aliased candidates over pending lines: %0d dropped at issue, model %0d, expected 11",
                     value[C_DROP_MATCH] - prior[C_DROP_MATCH], model.streams[0].over_held));
    if (l2_open.size() != 0)
      fail($sformatf("%0d requests left for lines already pending", l2_open.size()));

    // a store consumes, and a snoop after it never releases
    void'(store_at(0, line_of(p, 3), cyc + 2, 1'b1, 1'b1));
    void'(store_at(1, line_of(p, 4), cyc + 2, 1'b1, 1'b1));
    sid[0] = snoop_at(line_of(p, 3), cyc + 4);
    sid[1] = snoop_at(line_of(p, 5), cyc + 5);
    sid[2] = snoop_at(line_of(p, 4), cyc + 6);
    sid[3] = snoop_at(line_of(alias_page, 6), cyc + 7);
    wait_stores_idle(10);
    wait_snoops_idle();
    if (snoop_result[sid[0]] != 0 || snoop_result[sid[1]] != 1 || snoop_result[sid[2]] != 0 || snoop_result[sid[3]] != 0)
      fail($sformatf("answers after consuming: %0d %0d %0d %0d, expected 0 1 0 0", snoop_result[sid[0]],
                     snoop_result[sid[1]], snoop_result[sid[2]], snoop_result[sid[3]]));

    // a store to the line of a snoop that has long been answered, with no snoop after it, still goes through
    void'(snoop_at(line_of(p, 8) ^ FOREIGN, cyc + 2));
    wait_snoops_idle();
    wait_cycles(30);
    read_counters(prior);
    void'(store_at(0, line_of(p, 8) ^ FOREIGN, cyc + 2, 1'b1, 1'b1));
    void'(store_at(1, line_of(p, 8), cyc + 2, 1'b1, 1'b1));
    wait_stores_idle(10);
    wait_cycles(40);
    read_counters(value);
    if (value[C_CONSUMED] - prior[C_CONSUMED] != 1)
      fail($sformatf("a store behind a store to an answered snoop's line consumed %0d lines, expected 1",
                     value[C_CONSUMED] - prior[C_CONSUMED]));

    // four ways of one pending set taken, so a fifth line is dropped
    c.threshold = 0;
    c.distance = 1;
    c.degree2 = 1'b0;
    apply_config(c);
    read_counters(prior);
    r_page[0] = fresh_page(1) & ~longint'(30);
    for (int k = 1; k < 5; k++)
      r_page[k] = r_page[0] + longint'(2 * k);
    r_page[5] = r_page[4] ^ (longint'(1) << 5);
    for (int k = 0; k < 5; k++)
      void'(store_at(0, line_of(r_page[k], 19), cyc + 2 + 4 * k));
    wait_stores_idle(10);
    wait_request_quiet(30, 1000);
    read_counters(value);
    if (value[C_DROP_NO_WAY] - prior[C_DROP_NO_WAY] != 1 || l2_open.size() != 4)
      fail($sformatf("five lines for one pending set: %0d requests and %0d dropped for no way, expected 4 and 1",
                     l2_open.size(), value[C_DROP_NO_WAY] - prior[C_DROP_NO_WAY]));

    // a release frees a way for the next line of that set
    begin
      request_t first = l2_open.pop_front();
      int s;
      grant_at(first.tag, first.line, 0, cyc + 2);
      s = snoop_at(first.line, cyc + 8);
      wait_snoops_idle();
      if (snoop_result[s] != 1)
        fail($sformatf("snoop of a pending line answered %0d, expected released", snoop_result[s]));
    end
    void'(store_at(1, line_of(r_page[5], 19), cyc + 2));
    wait_stores_idle(10);
    wait_request_quiet(30, 1000);
    if (l2_open.size() != 4)
      fail($sformatf("after a way was freed, %0d requests are open, expected 4", l2_open.size()));
    release_open(2);
    wait_cycles(40);

    // line 0: written in flight, then evicted, requested again and left pending
    apply_config(burst_config());
    begin
      int xs0[3] = '{5, 4, 3};
      int s;
      bit seen;
      foreach (xs0[i])
        void'(store_at(0, line_of(0, xs0[i]), cyc + 2 + 4 * i));
      wait_stores_idle(10);
      wait_request_quiet(30, 1000);
      void'(store_at(0, 0, cyc + 2, 1'b1, 1'b1));
      wait_stores_idle(10);
      release_open(4);
      wait_cycles(40);
      for (int k = 1; k <= 2; k++) begin
        void'(store_at(0, line_of(longint'(k) << 7, 40), cyc + 2));
        void'(store_at(0, line_of(longint'(k) << 7, 41), cyc + 6));
        wait_stores_idle(10);
      end
      wait_request_quiet(30, 1000);
      release_open(4);
      wait_cycles(40);
      foreach (xs0[i])
        void'(store_at(0, line_of(0, xs0[i]), cyc + 2 + 4 * i));
      wait_stores_idle(10);
      wait_request_quiet(30, 1000);
      seen = 1'b0;
      foreach (l2_open[i])
        if (l2_open[i].line == 0)
          seen = 1'b1;
      if (!seen)
        fail("the retrained stream on page 0 did not ask for line 0 again");
      release_open(4);
      wait_cycles(40);
      s = snoop_at(0, cyc + 2);
      wait_snoops_idle();
      if (seen && snoop_result[s] != 1)
        fail($sformatf("line 0, requested again and granted, answered %0d, expected released", snoop_result[s]));
    end
    finish_test();
  endtask

  // DR-1 and DR-11: a snoop every cycle, alone and with stores that hit the pending filter
  task automatic test_snoop_pressure();
    longint held[$];
    longint phase_start;
    longint accepted_before;
    longint strict_before;
    longint stores_before;
    l2_mode = L2_MANUAL;
    apply_config(burst_config());
    make_requests(12, 0, 1500);
    make_requests(24, 1, 1500);
    for (int i = 0; i < 12 && l2_open.size() > 0; i++) begin
      request_t r = l2_open.pop_front();
      grant_at(r.tag, r.line, 0, cyc + 2 + i);
    end
    wait_cycles(30);
    foreach (model.pending[line])
      held.push_back(line);
    foreach (l2_open[i])
      held.push_back(l2_open[i].line);
    rsp_ready_pct = 100;

    // one snoop every cycle: pending, in flight, aliases and strangers
    phase_start = cyc;
    accepted_before = snoops_accepted_total;
    strict_before = strict_answers;
    for (int i = 0; i < 600; i++) begin
      longint line;
      case (i % 4)
        0: line = held[i / 4 % held.size()];
        1: line = held[(i / 4 + 7) % held.size()] ^ FOREIGN;
        2: line = FOREIGN | longint'(rng.next() & 64'hfffffff);
        default: line = held[(i / 4 + 3) % held.size()];
      endcase
      void'(snoop_at(line, phase_start + 2 + i));
    end
    wait_until(phase_start + 610);
    wait_snoops_idle();
    if (snoops_accepted_total - accepted_before != 600)
      fail("not every snoop of the first phase was accepted");
    if (cyc - phase_start > 640)
      fail($sformatf("600 snoops took %0d cycles, not one a cycle", cyc - phase_start));
    if (strict_answers - strict_before < 590)
      fail($sformatf("only %0d of 600 answers were timed against the 5-cycle bound", strict_answers - strict_before));

    // stores that hit the filter, snoops that miss it: the bound still holds
    phase_start = cyc;
    strict_before = strict_answers;
    for (int i = 0; i < 400; i++) begin
      longint line;
      do
        line = FOREIGN | longint'(rng.next() & 64'hfffffff);
      while (model.maybe_filter_hit(line));
      void'(snoop_at(line, phase_start + 2 + i));
      void'(store_at(0, held[(2 * i) % held.size()] ^ FOREIGN, phase_start + 2 + i, 1'b1, 1'b1));
      void'(store_at(1, held[(2 * i + 1) % held.size()] ^ FOREIGN, phase_start + 2 + i, 1'b1, 1'b1));
    end
    wait_stores_idle(8);
    wait_snoops_idle();
    // The macro port reads one set a cycle, and these snoops never want it, so the stores get every cycle
    if (cyc - phase_start > 860)
      fail($sformatf("800 stores that hit the filter beside snoops that miss it took %0d cycles, more than one a cycle",
                     cyc - phase_start));
    if (strict_answers - strict_before < 390)
      fail($sformatf("only %0d of 400 answers were timed against the 5-cycle bound", strict_answers - strict_before));

    // stores and snoops that both hit the filter: stores must keep moving
    phase_start = cyc;
    stores_before = stores_accepted_total;
    store_patience = 32;
    for (int i = 0; i < 400; i++) begin
      void'(snoop_at(held[(3 * i) % held.size()] ^ FOREIGN, phase_start + 2 + i));
      void'(store_at(0, held[(3 * i + 1) % held.size()] ^ FOREIGN, phase_start + 2 + i, 1'b1, 1'b1));
      void'(store_at(1, held[(3 * i + 2) % held.size()] ^ FOREIGN, phase_start + 2 + i, 1'b1, 1'b1));
    end
    wait_stores_idle(8);
    wait_snoops_idle();
    if (stores_accepted_total - stores_before != 800)
      fail($sformatf("%0d of 800 stores that hit the filter were accepted", stores_accepted_total - stores_before));
    store_patience = 300;

    // snoops held behind a full answer buffer, then stores to the same lines after the answers left
    begin
      longint value[20];
      longint prior[20];
      int n = l2_open.size() < 8 ? l2_open.size() : 8;
      read_counters(prior);
      rsp_ready_pct = 0;
      for (int i = 0; i < n; i++)
        void'(snoop_at(l2_open[i].line ^ FOREIGN, cyc + 2 + i));
      wait_cycles(40);
      rsp_ready_pct = 100;
      wait_snoops_idle();
      for (int i = 0; i < n; i++) begin
        void'(store_at(0, l2_open[i].line ^ FOREIGN, cyc + 2 + 4 * i, 1'b1, 1'b1));
        void'(store_at(0, l2_open[i].line, cyc + 3 + 4 * i, 1'b1, 1'b1));
      end
      wait_stores_idle(10);
      wait_cycles(40);
      read_counters(value);
      if (n < 4 || value[C_WRITTEN] - prior[C_WRITTEN] != n)
        fail($sformatf("stores behind answered snoops marked %0d of %0d lines in flight", value[C_WRITTEN] - prior[C_WRITTEN], n));
    end
    $display("snoop phases: strictly timed answers %0d", strict_answers);

    // answers held while snp_rsp_ready is low, and the lookups that must not wait for them
    drain();
    held_answer_ageing();
    held_answer_release();
    for (int pass = 0; pass < 3; pass++)
      stores_beside_held_answers(pass);
    degree_beside_saturated_lookups();
    snoops_behind_store_priority();
    finish_test();
  endtask

  // A snoop whose answer waits is still looked up at once. Line X is pending with AGE 1, so the
  // sweep drops it 65 to 128 cycles after its request. snp_rsp_ready falls before six snoops of
  // free lines and then X's, 21 cycles after X's request, and rises about 400 cycles later. X
  // must answer "released", and no line may age out.
  task automatic held_answer_ageing();
    spf_cfg_t c = CFG_DEFAULT;
    string what = "a snoop behind six held answers, on a line that ages meanwhile";
    longint x = line_of(fresh_page(0), 20);
    longint prior[20];
    longint value[20];
    request_t r;
    int ids[7];
    int mark;
    c.threshold = 0;
    c.distance = 8;
    c.max_age = 1;
    c.epoch_shift = 0;
    apply_config(c);
    l2_mode = L2_AUTO;
    l2_latency_min = 2;
    l2_latency_max = 2;
    settle_requests();
    read_counters(prior);
    mark = l2_log.size();
    void'(store_at(0, x - 1, cyc + 2));
    wait_requests(1, 200);
    if (l2_log.size() == mark || l2_log[mark].line != x) begin
      fail($sformatf("%s: line %h was not requested", what, x));
      return;
    end
    r = l2_log[mark];
    rsp_ready_pct = 0;
    for (int i = 0; i < 6; i++)
      ids[i] = snoop_at(FOREIGN | longint'(64'h5_0000 + 97 * i), r.cycle + 15 + i);
    ids[6] = snoop_at(x, r.cycle + 21);
    wait_until(r.cycle + 40);
    foreach (ids[i])
      if (!snoop_accepted.exists(ids[i]))
        fail($sformatf("%s: snoop %0d of 7 was not accepted with snp_rsp_ready low", what, i + 1));
    if (snoop_accepted.exists(ids[6]) && snoop_accepted[ids[6]] != r.cycle + 21)
      fail($sformatf("%s: X's snoop accepted %0d cycles after its request, planned 21", what,
                     snoop_accepted[ids[6]] - r.cycle));
    wait_until(r.cycle + 421);
    rsp_ready_pct = 100;
    wait_snoops_idle();
    if (snoop_result[ids[6]] != 1)
      fail($sformatf("%s: X answered %0d, expected released", what, snoop_result[ids[6]]));
    read_counters(value);
    if (value[C_RELEASED] - prior[C_RELEASED] != 1 || value[C_AGED] != prior[C_AGED])
      fail($sformatf("%s: %0d released and %0d aged out, expected 1 and 0", what, value[C_RELEASED] - prior[C_RELEASED],
                     value[C_AGED] - prior[C_AGED]));
    c.max_age = 0;
    apply_config(c);
  endtask

  // A snoop whose answer waits still frees its way. X is pending, and with snp_rsp_ready low its
  // snoop comes fifth, behind four snoops of free lines. Six cycles later a store opens a stream on
  // another page whose candidate Y has X's pending set and partial tag. Y must be requested, not
  // dropped for X's way, and X must answer "released" once snp_rsp_ready rises 40 cycles later.
  task automatic held_answer_release();
    spf_cfg_t c = CFG_DEFAULT;
    string what = "a snoop behind four held answers, then a candidate with its set and partial tag";
    longint page = fresh_page(1);
    longint alias_page = page ^ (longint'(1) << 5) ^ (longint'(1) << 32);
    longint x = line_of(page, 30);
    longint y = line_of(alias_page, 30);
    longint prior[20];
    longint value[20];
    longint t;
    int xid;
    int yid;
    int mark;
    bit requested = 1'b0;
    c.threshold = 0;
    c.distance = 8;
    apply_config(c);
    l2_mode = L2_AUTO;
    l2_latency_min = 2;
    l2_latency_max = 2;
    settle_requests();
    void'(store_at(0, x - 1, cyc + 2));
    wait_stores_idle(10);
    wait_request_quiet(20, 500);
    if (!model.is_pending(x)) begin
      fail($sformatf("%s: line %h is not pending", what, x));
      return;
    end
    read_counters(prior);
    mark = l2_log.size();
    rsp_ready_pct = 0;
    t = cyc + 4;
    for (int i = 0; i < 4; i++)
      void'(snoop_at(FOREIGN | longint'(64'h6_0000 + 89 * i), t + i));
    xid = snoop_at(x, t + 4);
    yid = store_at(0, y - 1, t + 10);
    wait_until(t + 44);
    rsp_ready_pct = 100;
    wait_snoops_idle();
    wait_stores_idle(10);
    wait_request_quiet(30, 500);
    if (snoop_accepted[xid] != t + 4 || store_accepted[yid] != t + 10)
      fail($sformatf("%s: X's snoop accepted at %0d and the store at %0d, planned %0d and %0d", what,
                     snoop_accepted[xid], store_accepted[yid], t + 4, t + 10));
    for (int i = mark; i < l2_log.size(); i++)
      if (l2_log[i].line == y)
        requested = 1'b1;
    read_counters(value);
    if (!requested || value[C_DROP_MATCH] != prior[C_DROP_MATCH])
      fail($sformatf("%s: line %h %s, and %0d candidates dropped by match, expected it requested and none dropped",
                     what, y, requested ? "requested" : "not requested", value[C_DROP_MATCH] - prior[C_DROP_MATCH]));
    if (snoop_result[xid] != 1)
      fail($sformatf("%s: X answered %0d, expected released", what, snoop_result[xid]));
  endtask

  // DETECT.degree2 set while the consume check is saturated. Both lanes store every cycle to an
  // alias of a pending line of half 0 beside a snoop a cycle to another alias, so every lookup
  // waits for the port and the lanes hold a pair in the skid slot most of the time. Every fourth
  // pair opens a stream on a fresh page of each half instead. The write completes in the middle of the
  // stores, and a stream whose store was accepted before it must ask for the old word's one line.
  task automatic degree_beside_saturated_lookups();
    spf_cfg_t c = CFG_DEFAULT;
    string what = "DETECT.degree2 set with the consume check saturated";
    longint base;
    longint store_alias;
    longint snoop_alias;
    longint page[2][$];
    int line[2][$];
    int ids[2][$];
    int mark;
    int early = 0;
    longint t;
    longint written;
    c.threshold = 0;
    c.distance = 2;
    c.degree2 = 1'b0;
    drain();
    apply_config(c);
    l2_mode = L2_AUTO;
    l2_latency_min = 2;
    l2_latency_max = 2;
    settle_requests();

    base = line_of(fresh_page(0), 41);
    void'(store_at(0, base - 1, cyc + 2));
    wait_stores_idle(10);
    wait_request_quiet(30, 1000);
    while (model.inflight.size() != 0 || grant_queue.size() != 0)
      tick();
    wait_cycles(10);
    if (!model.is_pending(base))
      fail($sformatf("%s: line %h is not pending", what, base));
    store_alias = base ^ (longint'(1) << 20);
    snoop_alias = base ^ (longint'(1) << 21);
    mark = l2_log.size();

    // 80 cycles of pairs and snoops, the write completing near the middle
    t = cyc + 4;
    for (int i = 0; i < 80; i++) begin
      void'(snoop_at(snoop_alias, t + i));
      if (i % 4 == 3) begin
        int k = i / 4;
        for (int lane = 0; lane < 2; lane++) begin
          page[lane].push_back(fresh_page(lane));
          line[lane].push_back(2 + 3 * k);
          ids[lane].push_back(store_at(lane, line_of(page[lane][k], line[lane][k]), t + i));
        end
      end else begin
        void'(store_at(0, store_alias, t + i, 1'b1, 1'b1));
        void'(store_at(1, store_alias, t + i, 1'b1, 1'b1));
      end
    end
    wait_until(t + 60 - longint'(3.0 * pclk_ns / period_ns));
    c.degree2 = 1'b1;
    apb_write(A_DETECT, detect_word(c));
    cfg_written = c;
    written = cyc;
    while (config_crossing)
      tick();
    wait_snoops_idle();
    live_settle(what);
    report_crossing(what, "the DETECT write", written);

    // streams opened before the write: the old word's single line ahead
    foreach (ids[lane, k])
      if (store_accepted[ids[lane][k]] < written - 2) begin
        int seen[$];
        early++;
        for (int i = mark; i < l2_log.size(); i++)
          if ((l2_log[i].line >> 6) == page[lane][k])
            seen.push_back(int'(l2_log[i].line & 63));
        if (seen.size() != 1 || seen[0] != line[lane][k] + 1)
          fail($sformatf("%s: the stream opened at line %0d on lane %0d, %0d cycles before the write, asked for %0d lines, expected only line %0d",
                         what, line[lane][k], lane, written - store_accepted[ids[lane][k]], seen.size(), line[lane][k] + 1));
      end
    if (early == 0)
      fail($sformatf("%s: no stream was opened before the write", what));
    if (!model.is_pending(base))
      fail($sformatf("%s: line %h is no longer pending", what, base));
  endtask

  // Snoops that wait for the macro port behind store lookups with priority, each followed a cycle
  // later on lane 1 by a store to its own pending line. Lane 0 stores every third cycle to an alias of a
  // pending line of half 0 and a snoop to another alias comes every cycle, so each of half 0's
  // lookups takes the port with priority and the snoops queue behind them, while the lanes keep
  // taking a pair a cycle. Each store to a snooped line reaches
  // the head of half 1 while its snoop may still wait, and must not look up before it: the snoop
  // answers "released" and the store finds nothing pending. Last, a store to the alias that the
  // snoops used, then one to the pending line itself, which must be consumed.
  task automatic snoops_behind_store_priority();
    spf_cfg_t c = CFG_DEFAULT;
    string what = "snoops waiting behind store lookups";
    longint base;
    longint target[4];
    longint store_alias;
    longint snoop_alias;
    int slot[4] = '{17, 24, 31, 38};
    int snoop_ids[4];
    int store_ids[4];
    bit pushed[4] = '{default: 1'b0};
    int behind = 0;
    int final_store;
    int final_snoop;
    longint prior[20];
    longint value[20];
    longint t;
    c.threshold = 0;
    c.distance = 1;
    drain();
    apply_config(c);
    l2_mode = L2_AUTO;
    l2_latency_min = 2;
    l2_latency_max = 2;
    settle_requests();

    // one pending line in half 0 and four in half 1, in sets of their own
    base = line_of(fresh_page(0), 5);
    void'(store_at(0, base - 1, cyc + 2));
    foreach (target[j]) begin
      longint page = fresh_page(1);
      void'(store_at(0, line_of(page, 8 + 4 * j), cyc + 5 + 3 * j));
      target[j] = line_of(page, 9 + 4 * j);
    end
    wait_stores_idle(10);
    wait_request_quiet(30, 1000);
    while (model.inflight.size() != 0 || grant_queue.size() != 0)
      tick();
    wait_cycles(10);
    if (!model.is_pending(base))
      fail($sformatf("%s: line %h is not pending", what, base));
    foreach (target[j])
      if (!model.is_pending(target[j]))
        fail($sformatf("%s: line %h is not pending", what, target[j]));
    store_alias = base ^ (longint'(1) << 20);
    snoop_alias = base ^ (longint'(1) << 21);
    read_counters(prior);

    // Pressure. Each target's store is offered once its snoop is on the port with snp_req_ready
    // high, so it comes a cycle after the snoop however far the snoops have fallen behind.
    t = cyc + 2;
    for (int i = 0; i < 60; i++) begin
      int j = -1;
      foreach (slot[k])
        if (slot[k] == i)
          j = k;
      if (j >= 0)
        snoop_ids[j] = snoop_at(target[j], t + i);
      else
        void'(snoop_at(snoop_alias, t + i));
      if (i % 3 == 0)
        void'(store_at(0, store_alias, t + i, 1'b1, 1'b1));
    end
    while (!pushed[3]) begin
      tick();
      foreach (target[j])
        if (!pushed[j] && (snoop_accepted.exists(snoop_ids[j]) ||
                           (snp_req_valid && snp_req_ready === 1'b1 && snoop_queue.size() > 0 &&
                            snoop_queue[0].id == snoop_ids[j]))) begin
          store_ids[j] = store_at(1, target[j], cyc, 1'b1, 1'b1);
          pushed[j] = 1'b1;
        end
      if (cyc > t + 400) begin
        fail($sformatf("%s: the snoops to the pending lines were not accepted", what));
        return;
      end
    end
    wait_stores_idle(10);
    wait_snoops_idle();
    wait_cycles(10);

    foreach (target[j]) begin
      if (store_accepted[store_ids[j]] <= snoop_accepted[snoop_ids[j]])
        fail($sformatf("%s: the store to line %h was accepted at %0d, not after its snoop at %0d", what, target[j],
                       store_accepted[store_ids[j]], snoop_accepted[snoop_ids[j]]));
      if (store_accepted[store_ids[j]] < snoop_answered[snoop_ids[j]])
        behind++;
      if (snoop_result[snoop_ids[j]] != 1)
        fail($sformatf("%s: line %h answered %0d with a store behind its snoop, expected released", what, target[j],
                       snoop_result[snoop_ids[j]]));
    end
    if (behind == 0)
      fail($sformatf("%s: no store was accepted before its snoop was answered", what));
    read_counters(value);
    if (value[C_RELEASED] - prior[C_RELEASED] != 4 || value[C_CONSUMED] != prior[C_CONSUMED])
      fail($sformatf("%s: %0d released and %0d consumed, expected 4 and 0", what, value[C_RELEASED] - prior[C_RELEASED],
                     value[C_CONSUMED] - prior[C_CONSUMED]));

    // the snoops' alias, then the pending line
    prior = value;
    void'(store_at(0, snoop_alias, cyc + 2, 1'b1, 1'b1));
    final_store = store_at(0, base, cyc + 5, 1'b1, 1'b1);
    wait_stores_idle(20);
    final_snoop = snoop_at(base, cyc + 2);
    wait_snoops_idle();
    read_counters(value);
    if (value[C_CONSUMED] - prior[C_CONSUMED] != 1 || snoop_result[final_snoop] != 0)
      fail($sformatf("%s: a store to the snoops' alias and then to line %h: %0d consumed and the snoop answered %0d, expected 1 and miss",
                     what, base, value[C_CONSUMED] - prior[C_CONSUMED], snoop_result[final_snoop]));
    foreach (target[j])
      $display("%s: line %h snooped at cycle %0d and answered %0d cycles later, its store accepted %0d cycles after the snoop",
               what, target[j], snoop_accepted[snoop_ids[j]], snoop_answered[snoop_ids[j]] - snoop_accepted[snoop_ids[j]],
               store_accepted[store_ids[j]] - snoop_accepted[snoop_ids[j]]);
  endtask

  // The lanes take a store a cycle whatever snp_rsp_ready does. Seven pending lines are snooped
  // with snp_rsp_ready low, and a store a cycle follows for 80 cycles, every other one a
  // non-temporal store to one of those lines and the others continuing two streams of stride one
  // line. A write completes in the middle of the stores: CTRL clearing enable (pass 0), CTRL
  // setting it (pass 1) or DETECT setting degree2 (pass 2). Every store must be accepted in the
  // cycle it is offered, and the model holds the stores accepted before the write to the old value.
  task automatic stores_beside_held_answers(int pass);
    spf_cfg_t c = CFG_DEFAULT;
    string what = pass == 0 ? "CTRL.enable cleared with answers held and a store a cycle" :
                  pass == 1 ? "CTRL.enable set with answers held and a store a cycle" :
                              "DETECT.degree2 set with answers held and a store a cycle";
    longint held[7];
    longint stream_page[2];
    int ids[$];
    int snoop_ids[7];
    longint t;
    longint written;
    c.threshold = 0;
    c.distance = 4;
    apply_config(c);
    l2_mode = L2_AUTO;
    l2_latency_min = 20;
    l2_latency_max = 20;
    settle_requests();

    // seven pending lines in pending sets of their own
    for (int k = 0; k < 7; k++) begin
      longint page = fresh_page(k % 2);
      void'(store_at(0, line_of(page, 4 + 3 * k), cyc + 2 + 3 * k));
      held[k] = line_of(page, 5 + 3 * k);
    end
    wait_stores_idle(10);
    wait_request_quiet(30, 1000);
    while (model.inflight.size() != 0 || grant_queue.size() != 0)
      tick();
    foreach (held[k])
      if (!model.is_pending(held[k]))
        fail($sformatf("%s: line %h is not pending", what, held[k]));
    if (pass == 1)
      quiet_ctrl(1'b0, seq_only_written);

    stream_page[0] = fresh_page(0);
    stream_page[1] = fresh_page(1);
    rsp_ready_pct = 0;
    t = cyc + 4;
    foreach (held[k])
      snoop_ids[k] = snoop_at(held[k], t + k);
    for (int i = 0; i < 80; i++)
      if (i % 2 == 0)
        ids.push_back(store_at(0, held[(i / 2) % 7], t + 10 + i, 1'b1, 1'b1));
      else
        ids.push_back(store_at(0, line_of(stream_page[(i / 2) % 2], i / 4), t + 10 + i));

    // the write completes near the middle of the stores
    wait_until(t + 50 - longint'(3.0 * pclk_ns / period_ns));
    if (pass < 2) begin
      cfg_written.enable = pass == 1;
      apb_write(A_CTRL, ctrl_word(cfg_written));
    end else begin
      c = cfg_written;
      c.degree2 = 1'b1;
      apb_write(A_DETECT, detect_word(c));
      cfg_written = c;
    end
    written = cyc;
    while (config_crossing)
      tick();
    wait_until(t + 110);
    rsp_ready_pct = 100;
    wait_snoops_idle();
    live_settle(what);
    report_crossing(what, pass < 2 ? "the CTRL write" : "the DETECT write", written);
    expect_back_to_back(ids, what);
    if (store_accepted[ids[0]] >= written || store_accepted[ids[ids.size() - 1]] <= written)
      fail($sformatf("%s: the stores ran from cycle %0d to %0d, and the write completed at %0d", what,
                     store_accepted[ids[0]], store_accepted[ids[ids.size() - 1]], written));
    foreach (snoop_ids[k])
      if (snoop_result[snoop_ids[k]] != 1)
        fail($sformatf("%s: pending line %h answered %0d, expected released", what, held[k],
                       snoop_result[snoop_ids[k]]));
  endtask

  // DR-3: a stale grant names a free entry whose line register still holds the grant's line. New
  // requests take lower tags and the first way of the stale lines' pending sets, two of them for the
  // stale lines themselves. Stale grants with a status other than granted would free those ways if
  // they were taken, so each new line must still be released after its own grant, and each stale
  // line that was not requested again must miss.
  task automatic test_stale_free_entries();
    spf_cfg_t c = CFG_DEFAULT;
    longint filler[8];
    longint stale_page[4];
    longint again_page[4];
    request_t stale[$];
    request_t again[$];
    int released[4];
    int missed[2];
    int statuses[4] = '{1, 2, 3, 3};
    longint value[20];
    int grant_counters[5] = '{C_GRANTS, C_STRAY, C_MADE_PENDING, C_NOT_PENDING, C_RELEASED};

    drain();
    release_pending();
    store_gap_pct = 0;
    c.threshold = 0;
    c.distance = 1;
    apply_config(c);
    l2_mode = L2_MANUAL;

    // eight requests take tags 0 to 7, the four stale ones the next tags, each first in its set
    for (int i = 0; i < 8; i++)
      filler[i] = fresh_page(i % 2);
    for (int i = 0; i < 4; i++) begin
      stale_page[i] = fresh_page(i % 2);
      again_page[i] = i < 2 ? stale_page[i] : fresh_page(i % 2);
    end
    for (int i = 0; i < 8; i++)
      void'(store_at(0, line_of(filler[i], 3 + 4 * i), cyc + 2 + 6 * i));
    wait_stores_idle(10);
    for (int i = 0; i < 4; i++)
      void'(store_at(0, line_of(stale_page[i], 40 + 4 * i), cyc + 2 + 6 * i));
    wait_stores_idle(10);
    wait_request_quiet(30, 1000);
    if (l2_open.size() != 12) begin
      fail($sformatf("%0d requests before the reset with stale free entries, expected 12", l2_open.size()));
      return;
    end
    for (int i = 0; i < 8; i++) begin
      request_t r = l2_open.pop_front();
      grant_at(r.tag, r.line, 0, cyc + 2 + i);
    end
    wait_cycles(30);
    foreach (l2_open[i])
      if (l2_open[i].tag < 4)
        fail($sformatf("the request for line %h took tag %0d, which the requests after the reset will take again",
                       l2_open[i].line, l2_open[i].tag));
    core_reset(5, 1'b0);
    stale = l2_stale;
    l2_stale.delete();

    // new requests in the stale lines' sets
    for (int i = 0; i < 4; i++)
      void'(store_at(0, line_of(again_page[i], 40 + 4 * i), cyc + 2 + 6 * i));
    wait_stores_idle(10);
    wait_request_quiet(30, 1000);
    again = l2_open;
    l2_open.delete();
    if (again.size() != 4) begin
      fail($sformatf("%0d requests after the reset with stale free entries, expected 4", again.size()));
      return;
    end
    foreach (again[i])
      foreach (stale[j])
        if (again[i].tag == stale[j].tag)
          fail($sformatf("a new request took stale tag %0d", again[i].tag));

    // the stale grants, then the new lines' own grants
    foreach (stale[i])
      grant_at(stale[i].tag, stale[i].line, statuses[i], cyc + 2 + i, 1'b0);
    wait_cycles(20);
    foreach (again[i])
      grant_at(again[i].tag, again[i].line, 0, cyc + 2 + i);
    wait_cycles(20);
    foreach (again[i])
      released[i] = snoop_at(again[i].line, cyc + 2 + i);
    for (int i = 0; i < 2; i++)
      missed[i] = snoop_at(stale[2 + i].line, cyc + 8 + i);
    wait_snoops_idle();
    foreach (again[i])
      if (snoop_result[released[i]] != 1)
        fail($sformatf("line %h, requested after the reset in the set of a stale line and granted, answered %0d, expected released, after a stale grant with status %0d named free entry %0d",
                       again[i].line, snoop_result[released[i]], statuses[i], stale[i].tag));
    for (int i = 0; i < 2; i++)
      if (snoop_result[missed[i]] != 0)
        fail($sformatf("stale line %h answered %0d after its grant had named a free entry, expected miss",
                       stale[2 + i].line, snoop_result[missed[i]]));
    read_counters(value);
    if (value[C_STRAY] != 4)
      fail($sformatf("%0d stray grants counted after 4 stale grants for free entries", value[C_STRAY]));
    foreach (grant_counters[i])
      model.check_counter(grant_counters[i], value[grant_counters[i]]);
    l2_mode = L2_AUTO;
  endtask

  // Resets of the core domain alone, with traffic, with a full tracker and with answers waiting
  task automatic test_core_reset();
    spf_cfg_t c = CFG_DEFAULT;
    int depth;
    int first_st;
    int first_snp;
    request_t stale[$];
    longint reused_lines[$];
    int reused_snoops[$];
    int stale_snoops[$];
    longint value[20];
    int grant_counters[7] = '{C_REQUESTS, C_GRANTS, C_MADE_PENDING, C_NOT_PENDING, C_SNOOPS, C_RELEASED, C_IN_FLIGHT};
    c.threshold = 1;
    c.distance = 5;
    c.degree2 = 1'b1;
    apply_config(c);
    l2_latency_min = 10;
    l2_latency_max = 100;
    store_gap_pct = 20;
    req_ready_pct = 80;
    rsp_ready_pct = 85;
    snoop_rate_pct = 40;
    new_streams();
    store_traffic = 1'b1;
    snoop_traffic = 1'b1;
    wait_cycles(1500);
    read_counters(value);

    // mid-traffic, with a store, a snoop and a stale grant waiting through the reset
    store_traffic = 1'b0;
    snoop_traffic = 1'b0;
    fork
      core_reset(6, 1'b0);
      begin
        wait (rst_n == 1'b0);
        wait_cycles(2);
        first_st = store_at(0, line_of(fresh_page(0), 5), 0);
        void'(store_at(1, line_of(fresh_page(1), 6), 0));
        first_snp = snoop_at(FOREIGN | 64'h1234, 0);
        if (l2_stale.size() > 0) begin
          grant_at(l2_stale[0].tag, l2_stale[0].line, 0, 0, 1'b0);
          void'(l2_stale.pop_front());
        end
        apb_expect(A_ID, ID_VALUE, "ID during the core reset");
      end
    join
    wait_cycles(20);
    if (store_accepted[first_st] - last_reset_edge < 4 || store_accepted[first_st] - last_reset_edge > 16)
      fail($sformatf("the store waiting through the reset was accepted %0d edges after it", store_accepted[first_st] - last_reset_edge));
    if (snoop_accepted[first_snp] - last_reset_edge < 4 || snoop_accepted[first_snp] - last_reset_edge > 16)
      fail($sformatf("the snoop waiting through the reset was accepted %0d edges after it", snoop_accepted[first_snp] - last_reset_edge));
    expect_config(c, "configuration after a core reset");
    expect_snapshot("after a core reset in mid-traffic");
    new_streams();
    store_traffic = 1'b1;
    snoop_traffic = 1'b1;
    foreach (l2_stale[i])
      grant_at(l2_stale[i].tag, l2_stale[i].line, rng.below(4), cyc + rng.range(1, 200), 1'b0);
    l2_stale.delete();
    wait_cycles(1000);

    // DR-3: a full tracker, a reset, then stale grants while new requests reuse the tags
    store_traffic = 1'b0;
    snoop_traffic = 1'b0;
    wait_stores_idle(4);
    wait_snoops_idle();
    req_ready_pct = 100;
    rsp_ready_pct = 100;
    store_gap_pct = 0;
    apply_config(burst_config());
    l2_mode = L2_HOLD;
    release_open(0);
    wait_cycles(120);
    make_requests(64, 0, 3000, 1'b0);
    depth = model.inflight.size();
    if (depth < 24 || depth > 44)
      fail($sformatf("the tracker held %0d requests when full, outside 24 to 44", depth));
    $display("tracker full at %0d requests", depth);
    core_reset(5, 1'b0);
    stale = l2_stale;
    l2_stale.delete();
    make_requests(10, 1, 2000);
    foreach (stale[i]) begin
      if (model.inflight.exists(stale[i].tag))
        reused_lines.push_back(model.inflight[stale[i].tag].line);
      grant_at(stale[i].tag, stale[i].line, 0, cyc + 2 + i, 1'b0);
    end
    wait_cycles(stale.size() + 20);
    if (reused_lines.size() == 0)
      fail("no stale grant named a tag that a new request was using");
    $display("stale grants %0d, %0d of them on reused tags", stale.size(), reused_lines.size());

    // Before their own grants, the reused lines are still in flight and the stale lines are not held
    foreach (reused_lines[i])
      reused_snoops.push_back(snoop_at(reused_lines[i], cyc + 2 + i));
    foreach (stale[i])
      stale_snoops.push_back(snoop_at(stale[i].line, cyc + 2 + reused_lines.size() + i));
    wait_snoops_idle();
    foreach (reused_snoops[i])
      if (!snoop_result.exists(reused_snoops[i]) || snoop_result[reused_snoops[i]] != 2)
        fail($sformatf("line %h on a reused tag, snooped after a stale grant for that tag, did not answer in flight", reused_lines[i]));
    foreach (stale_snoops[i])
      if (!snoop_result.exists(stale_snoops[i]) || snoop_result[stale_snoops[i]] != 0)
        fail($sformatf("line %h of a stale grant did not answer miss", stale[i].line));
    read_counters(value);
    if (value[C_STRAY] != stale.size())
      fail($sformatf("%0d stray grants counted after %0d stale grants", value[C_STRAY], stale.size()));
    foreach (grant_counters[i])
      model.check_counter(grant_counters[i], value[grant_counters[i]]);

    // their own grants are not stray
    l2_mode = L2_AUTO;
    l2_latency_min = 10;
    l2_latency_max = 40;
    release_open(2);
    wait_cycles(200);
    read_counters(value);
    if (value[C_STRAY] != stale.size())
      fail($sformatf("%0d stray grants counted after %0d stale grants and the reused tags' own grants", value[C_STRAY], stale.size()));
    foreach (grant_counters[i])
      model.check_counter(grant_counters[i], value[grant_counters[i]]);

    // answers and requests waiting in the output buffers are cancelled
    rsp_ready_pct = 0;
    req_ready_pct = 0;
    for (int i = 0; i < 4; i++)
      void'(store_at(0, line_of(fresh_page(0), 0), cyc + 1 + 3 * i));
    for (int i = 0; i < 6; i++)
      void'(snoop_at(FOREIGN | longint'(i), cyc + 1 + i));
    wait_cycles(30);
    if (l2_req_valid !== 1'b1 || snp_rsp_valid !== 1'b1)
      fail("no request and no answer were waiting when the core reset came");
    core_reset(4, 1'b0);
    rsp_ready_pct = 100;
    req_ready_pct = 100;
    l2_stale.delete();
    wait_cycles(40);

    // DR-5: the core keeps its configuration over its own reset
    c.threshold = 0;
    c.distance = 2;
    c.degree2 = 1'b0;
    apply_config(c);
    core_reset(5, 1'b0);
    wait_cycles(10);
    expect_config(c, "configuration after a core reset");
    config_written_in_reset();
    new_streams();
    store_traffic = 1'b1;
    snoop_traffic = 1'b1;
    wait_cycles(1000);

    store_traffic = 1'b0;
    snoop_traffic = 1'b0;
    drain();
    counter_read_in_reset();
    new_streams();
    store_traffic = 1'b1;
    snoop_traffic = 1'b1;
    wait_cycles(500);
  endtask

  // A configuration write made during a core reset reaches the core. DETECT goes from threshold 0,
  // distance 2 and degree 1 to threshold 1, distance 3 and degree 2 while rst_n is low, and a
  // stream of stride one line on a fresh page must then ask for exactly the new values' lines.
  task automatic config_written_in_reset();
    spf_cfg_t c = cfg_written;
    string what = "a stream of stride one line after DETECT was written during a core reset";
    longint page;
    int mark;
    int expected[$];
    store_traffic = 1'b0;
    snoop_traffic = 1'b0;
    drain();
    release_pending();
    c.threshold = 1;
    c.distance = 3;
    c.degree2 = 1'b1;
    fork
      core_reset(60, 1'b0);
      begin
        wait (rst_n == 1'b0);
        write_config(c);
        if (rst_n !== 1'b0)
          fail("the DETECT write meant for the core reset completed after it");
      end
    join
    while (config_crossing)
      tick();
    model.cfg = c;
    foreach (l2_stale[i])
      grant_at(l2_stale[i].tag, l2_stale[i].line, rng.below(4), cyc + 2 + i, 1'b0);
    l2_stale.delete();
    wait_cycles(20);
    expect_config(c, "configuration written during a core reset");
    page = fresh_page(0);
    mark = l2_log.size();
    model.start_strict();
    for (int i = 0; i < 5; i++)
      void'(store_at(0, line_of(page, i), cyc + 2 + 4 * i));
    wait_stores_idle(10);
    wait_request_quiet(30, 1000);
    expected = '{2, 3, 4, 5, 6, 7};
    expect_page_requests(page, mark, expected, what);
    model.strict_sequence = 1'b0;
  endtask

  // A COUNTER read whose data is captured between the first two clk edges of a core reset must
  // return the last snapshot. The last snapshot is taken after a core reset, when every count is
  // 0, and 57 stores follow without another. rst_n then falls half a clk period before the clk edge
  // that precedes the pclk edge ending the read's setup phase, where the block captures the data.
  // That pclk edge is the one of the next 40 whose distance after a clk edge is nearest 136 ps and
  // at least 5 ps from both clk edges around it, found from the measured edges of both clocks, so
  // the case lands at every pair of periods and phase whose edges do not meet.
  task automatic counter_read_in_reset();
    string what = "COUNTER 0 read across the first clk edge of a core reset";
    logic [31:0] rdata;
    longint value[20];
    longint clk_ps;
    longint pclk_ps;
    longint start_ps;
    longint best_ps = -1;
    bit placed;
    int ahead = 3;
    real fall_at;
    real first_edge = 0.0;
    real second_edge = 0.0;
    real capture;

    core_reset(5, 1'b0);
    wait_cycles(10);
    read_counters(value);
    if (value[C_STORES] != 0)
      fail($sformatf("%s: %0d stores counted right after a core reset", what, value[C_STORES]));
    for (int i = 0; i < 57; i++)
      void'(store_at(i % 2, FOREIGN | longint'(64'h7_0000 + i), cyc + 2 + i / 2, 1'b0));
    wait_stores_idle(10);
    if (model.lo[C_STORES] != 57)
      fail($sformatf("%s: %0d stores accepted after the snapshot, expected 57", what, model.lo[C_STORES]));

    // the capture edge
    @(posedge pclk);
    clk_ps = longint'(clk_rise_period * 1000.0 + 0.5);
    pclk_ps = longint'(pclk_rise_period * 1000.0 + 0.5);
    start_ps = longint'(($realtime - clk_rise_time) * 1000.0 + 0.5);
    for (int j = 3; j < 43; j++) begin
      longint offset_ps = (start_ps + j * pclk_ps) % clk_ps;
      longint miss = offset_ps > 136 ? offset_ps - 136 : 136 - offset_ps;
      longint best_miss = best_ps > 136 ? best_ps - 136 : 136 - best_ps;
      if (offset_ps >= 5 && offset_ps <= clk_ps - 5 && (best_ps < 0 || miss < best_miss)) begin
        best_ps = offset_ps;
        ahead = j;
      end
    end
    placed = best_ps >= 0;
    if (!placed) begin
      $display("note: %s: every pclk edge falls within 5 ps of a clk edge, so the capture cannot fall between two", what);
      best_ps = (start_ps + 3 * pclk_ps) % clk_ps;
    end
    repeat (ahead - 2)
      @(posedge pclk);
    fall_at = $realtime + 2.0 * pclk_rise_period - real'(best_ps) / 1000.0 - 0.5 * clk_rise_period;

    fork
      apb_read(A_COUNTER, rdata);
      begin
        #(fall_at - $realtime);
        rst_n = 1'b0;
        #0.001;
        if (st0_ready !== 1'b0 || st1_ready !== 1'b0 || snp_req_ready !== 1'b0 || l2_fill_ready !== 1'b0)
          fail("a ready stayed high after the core reset was asserted");
        @(posedge clk);
        first_edge = $realtime;
        @(posedge clk);
        second_edge = $realtime;
        wait_cycles(20);
        #(period_ns * 0.4);
        rst_n = 1'b1;
        tick();
      end
    join
    capture = apb_done_time - pclk_rise_period;
    $display("%s: rst_n fell at %0.3f ns, clk edges at %0.3f and %0.3f ns, capture at %0.3f ns, %0d ps after the first",
             what, fall_at, first_edge, second_edge, capture, longint'((capture - first_edge) * 1000.0 + 0.5));
    if (placed && (capture - first_edge < 0.004 || second_edge - capture < 0.004))
      fail($sformatf("%s: the capture at %0.3f ns did not fall between the clk edges at %0.3f and %0.3f ns", what,
                     capture, first_edge, second_edge));
    if (longint'(rdata) != last_snapshot[C_STORES])
      fail($sformatf("%s: reads %0d, where the last snapshot holds %0d and the live count was 57", what, rdata,
                     last_snapshot[C_STORES]));
    wait_cycles(10);
    expect_snapshot("after the core reset of the COUNTER 0 read");
  endtask

  // Resets of the two domains one after the other keep the counters' snapshot and the memory-test
  // result. The APB side's synchronized reset reaches the core up to two pclk and two clk cycles
  // after preset_n rises, so rst_n falls at steps of 0.7 clk periods from 0 to at least 24 ns after
  // preset_n rises, and in the other order preset_n falls from 0.07 ns after rst_n rises. Within two
  // clk cycles of the other reset's end the pair may count as both resets, so those offsets run
  // after all the others and must keep every word or clear every word. Stores between the pairs
  // keep the live counts apart from the snapshot. Last, both resets low together for 1.5 cycles may
  // clear the words, but all or none of them.
  task automatic resets_one_after_other();
    string what;
    logic [31:0] status = 32'h3;
    longint value[20];
    int stores;
    int pairs = 0;
    int near_pairs = 0;
    int cleared = 0;
    real offsets[$];
    real gaps[6] = '{0.07, 0.35, 0.7, 1.2, 2.0, 3.5};
    real window = 2.0 * period_ns;
    real risen;
    real fell;
    real earliest = 1.0e9;
    real latest = 0.0;

    for (int k = 0; 0.7 * period_ns * real'(k - 1) < 24.0; k++)
      offsets.push_back(0.7 * period_ns * real'(k));
    offsets.push_back(6.4);
    offsets.push_back(19.2);

    // Each pair of resets and its 21 reads take under 100 pclk cycles, which the watchdog allows on
    // top of the run's own limit.
    max_cycles += longint'(real'(offsets.size() + $size(gaps) + 1) * 100.0 * pclk_ns / period_ns);

    // a passed test, a snapshot and stores after it
    drain();
    run_mbist("memory BIST ahead of resets one after the other");
    drain();
    read_counters(value);
    stores = rng.range(30, 90);
    uncached_stores(stores);
    if (model.lo[C_STORES] != value[C_STORES] + stores)
      fail($sformatf("resets one after the other: %0d stores counted since the last core reset, expected %0d",
                     model.lo[C_STORES], value[C_STORES] + stores));

    // Outside the window first, then within it
    for (int pass = 0; pass < 2; pass++) begin

      // APB reset first. It ends 0.15 pclk after an edge, which gives its synchronizer the longest
      // way to the core.
      foreach (offsets[i]) begin
        if ((offsets[i] < window) != (pass == 1))
          continue;
        uncached_stores(6);
        apb_reset(3, 0.15);
        risen = $realtime;
        #(offsets[i]);
        short_core_reset(fell);
        fell -= risen;
        earliest = fell < earliest ? fell : earliest;
        latest = fell > latest ? fell : latest;
        what = $sformatf("rst_n low for 2 ns from %0.2f ns after preset_n rose", fell);
        wait_readies(what);
        expect_kept(what, pass == 1, status, cleared);
        pairs++;
      end

      // core reset first
      foreach (gaps[i]) begin
        if ((gaps[i] < window) != (pass == 1))
          continue;
        uncached_stores(6);
        short_core_reset(fell);
        #(gaps[i]);
        what = $sformatf("preset_n low for 25 ns from %0.2f ns after rst_n rose", gaps[i]);
        apb_reset_now(25.0);
        wait_readies(what);
        expect_kept(what, pass == 1, status, cleared);
        pairs++;
      end
      if (pass == 0)
        near_pairs = pairs;
    end
    near_pairs = pairs - near_pairs;

    // both low together, shorter than a full reset
    uncached_stores(6);
    what = $sformatf("both resets low together for %0.2f ns", 1.5 * period_ns);
    clear_of_clk_edge();
    rst_n = 1'b0;
    #(0.5 * period_ns);
    preset_n = 1'b0;
    #(1.5 * period_ns);
    rst_n = 1'b1;
    #(25.0 - 1.5 * period_ns);
    preset_n = 1'b1;
    cfg_written = CFG_DEFAULT;
    seq_only_written = 1'b0;
    wait_readies(what);
    expect_kept(what, 1'b1, status, cleared);

    while (config_crossing)
      tick();
    model.cfg = CFG_DEFAULT;
    model.seq_only = 1'b0;
    l2_stale.delete();
    $display("resets one after the other: rst_n fell %0.2f to %0.2f ns after preset_n rose, preset_n %0.2f to %0.2f ns after rst_n rose, %0d pairs, %0d of them within %0.2f ns, clk %0.3f ns; %0d pairs and overlaps cleared the words, MBIST_STATUS %h",
             earliest, latest, gaps[0], gaps[$size(gaps) - 1], pairs, near_pairs, window, clk_rise_period, cleared,
             status);
  endtask

  // Every COUNTER word and MBIST_STATUS as before, or where both resets may have counted, all of
  // them cleared together
  task automatic expect_kept(string what, bit may_clear, inout logic [31:0] status, inout int cleared);
    logic [31:0] words[20];
    logic [31:0] rdata;
    bit kept = 1'b1;
    bit zero = 1'b1;
    for (int i = 0; i < 20; i++) begin
      apb_read(A_COUNTER + 12'(4 * i), words[i]);
      kept &= longint'(words[i]) == last_snapshot[i];
      zero &= words[i] == 0;
    end
    apb_read(A_MBIST_STATUS, rdata);
    kept &= rdata == status;
    zero &= rdata == 0;
    if (kept)
      return;
    if (!may_clear || !zero) begin
      for (int i = 0; i < 20; i++)
        if (longint'(words[i]) != last_snapshot[i])
          fail($sformatf("%s: COUNTER %0d (%s) reads %0d, the last snapshot holds %0d%s", what, i, counter_name(i),
                         words[i], last_snapshot[i], may_clear ? ", and not every word and MBIST_STATUS read 0" : ""));
      if (rdata != status)
        fail($sformatf("%s: MBIST_STATUS reads %h, expected %h%s", what, rdata, status,
                       may_clear ? " or, with every word, 0" : ""));
      return;
    end
    cleared++;
    for (int i = 0; i < 20; i++)
      last_snapshot[i] = 0;
    status = 32'h0;
  endtask

  // Uncacheable stores on foreign lines count as accepted and train nothing
  task automatic uncached_stores(int count);
    for (int i = 0; i < count; i++)
      void'(store_at(i % 2, FOREIGN | longint'(64'h9_0000 + i), cyc + 2 + i / 2, 1'b0));
    wait_stores_idle(10);
  endtask

  // rst_n low for about 2 ns. Both edges keep a tenth of a period clear of clk edges, whose port
  // checks they would race, so the fall may come up to 0.2 periods late and its time is returned.
  task automatic short_core_reset(output real fell);
    clear_of_clk_edge();
    rst_n = 1'b0;
    fell = $realtime;
    #2.0;
    clear_of_clk_edge();
    rst_n = 1'b1;
  endtask

  // preset_n low from now, at any phase of pclk
  task automatic apb_reset_now(real low_ns);
    preset_n = 1'b0;
    #(low_ns);
    preset_n = 1'b1;
    cfg_written = CFG_DEFAULT;
    seq_only_written = 1'b0;
  endtask

  task automatic wait_readies(string what);
    int edges = 0;
    do begin
      tick();
      if (++edges > 50) begin
        fail($sformatf("%s: the readies were still low 50 edges later", what));
        break;
      end
    end while (st0_ready !== 1'b1 || snp_req_ready !== 1'b1 || l2_fill_ready !== 1'b1);
  endtask

  // APB registers, errors and the APB reset alone
  task automatic test_apb_reset();
    logic [31:0] rdata;
    spf_cfg_t c;
    longint value[20];
    longint prior[20];
    logic [11:0] bad[12] = '{12'h002, 12'h014, 12'h018, 12'h01c, 12'h028, 12'h02c, 12'h034, 12'h040,
                             12'h0fc, 12'h150, 12'h200, 12'hffc};

    // identity, defaults and field masks
    apb_expect(A_ID, ID_VALUE, "ID");
    expect_config(CFG_DEFAULT, "reset value");
    apb_expect(A_MBIST_CTRL, 32'h0, "MBIST_CTRL at reset");
    apb_expect(A_SNAPSHOT, 32'h0, "SNAPSHOT at reset");
    apb_write(A_CTRL, 32'hffff_fffe);
    apb_expect(A_CTRL, 32'h2, "CTRL unused bits");
    apb_write(A_DETECT, 32'hffff_ffff);
    apb_expect(A_DETECT, 32'h0001_3f07, "DETECT unused bits");
    apb_write(A_THROTTLE, 32'hffff_ffff);
    apb_expect(A_THROTTLE, 32'h0000_0fff, "THROTTLE unused bits");
    apb_write(A_AGE, 32'hffff_ffff);
    apb_expect(A_AGE, 32'h0000_0f0f, "AGE unused bits");
    apb_write(A_CTRL, 32'h1);
    apb_write(A_DETECT, detect_word(CFG_DEFAULT));
    apb_write(A_THROTTLE, throttle_word(CFG_DEFAULT));
    apb_write(A_AGE, 32'h0);

    // errors change nothing
    foreach (bad[i]) begin
      apb_read(bad[i], rdata, 1'b1);
      apb_write(bad[i], 32'hffff_ffff, 1'b1);
    end
    apb_write(A_ID, 32'h0, 1'b1);
    apb_write(A_MBIST_STATUS, 32'hffff_ffff, 1'b1);
    apb_write(A_COUNTER, 32'hffff_ffff, 1'b1);
    apb_write(A_COUNTER + 12'd76, 32'hffff_ffff, 1'b1);
    apb_expect(A_ID, ID_VALUE, "ID after a write");
    expect_config(CFG_DEFAULT, "configuration after bad accesses");
    wait_cycles(80);

    // traffic, with a throttle that only shapes timing
    c = CFG_DEFAULT;
    c.throttle_interval = 2;
    c.throttle_burst = 1;
    apply_config(c);
    store_gap_pct = 10;
    req_ready_pct = 90;
    rsp_ready_pct = 90;
    snoop_rate_pct = 40;
    l2_latency_min = 10;
    l2_latency_max = 60;
    new_streams();
    store_traffic = 1'b1;
    snoop_traffic = 1'b1;
    wait_cycles(800);
    read_counters(prior);

    // the APB reset in mid-traffic, and an access in its first cycle out of reset
    stores_during_preset = 0;
    snoops_during_preset = 0;
    apb_reset(4);
    apb_expect(A_ID, ID_VALUE, "ID right after the APB reset");
    if (stores_during_preset == 0 || snoops_during_preset == 0)
      fail($sformatf("the core accepted %0d stores and %0d snoops during the APB reset, expected some of each",
                     stores_during_preset, snoops_during_preset));
    expect_config(CFG_DEFAULT, "configuration after the APB reset");
    expect_snapshot("after an APB reset in mid-traffic");
    wait_cycles(100);

    // the throttle is back to no waiting, as the registers say
    read_counters(prior);
    wait_cycles(1200);
    read_counters(value);
    if (value[C_THROTTLE] != prior[C_THROTTLE])
      fail($sformatf("throttle waits went on after the APB reset restored interval 0 (%0d more)",
                     value[C_THROTTLE] - prior[C_THROTTLE]));

    // DR-5: after an even and an odd number of writes, the core takes the defaults again
    for (int writes = 2; writes >= 1; writes--) begin
      c = CFG_DEFAULT;
      c.threshold = 0;
      c.distance = 3;
      apply_config(c);
      if (writes == 2) begin
        c.threshold = 1;
        c.distance = 4;
        c.degree2 = 1'b1;
        apply_config(c);
      end
      wait_cycles(400);
      store_traffic = 1'b0;
      wait_stores_idle(24);
      apb_reset(3);
      wait_cycles(80);
      model.cfg = CFG_DEFAULT;
      model.seq_only = 1'b0;
      expect_config(CFG_DEFAULT, "configuration after the APB reset");
      new_streams();
      store_traffic = 1'b1;
      wait_cycles(500);
    end
  endtask

  // Configuration changed in mid-stream, the throttle and ageing
  task automatic test_config();
    spf_cfg_t c = CFG_DEFAULT;
    longint page[3];
    int x[3] = '{0, 63, 1};
    int stride[3] = '{1, -2, 3};
    longint value[20];
    longint prior[20];
    longint start;
    longint first;
    int seen;
    l2_latency_min = 20;
    l2_latency_max = 20;
    page[0] = fresh_page(0);
    page[1] = fresh_page(1);
    page[2] = fresh_page(0);
    model.start_strict();
    for (int phase = 0; phase < 8; phase++) begin
      case (phase)
        1: c.threshold = 0;
        2: c.distance = 2;
        3: begin
          c.degree2 = 1'b1;
          c.distance = 10;
        end
        4: c.enable = 1'b0;
        5: begin
          c.enable = 1'b1;
          c.threshold = 7;
        end
        6: begin
          c.threshold = 3;
          c.distance = 0;
        end
        7: c = CFG_DEFAULT;
        default: ;
      endcase
      if (phase > 0)
        apply_config(c);
      start = cyc + 2;
      for (int i = 0; i < 36; i++) begin
        int s = i % 3;
        void'(store_at(i % 2, line_of(page[s], x[s]), start + 3 * i));
        x[s] += stride[s];
        if (x[s] < 0 || x[s] > 63) begin
          page[s] = fresh_page(s == 1);
          x[s] = stride[s] > 0 ? 0 : 63;
        end
      end
      wait_stores_idle(30);
      wait_request_quiet(30, 1000);
      if (model.unrequested() != 0)
        fail($sformatf("configuration phase %0d: %0d candidates never requested", phase, model.unrequested()));
      release_pending();
    end
    model.strict_sequence = 1'b0;

    // throttle: a burst after idle, then one request per interval
    c = burst_config();
    c.throttle_interval = 7;
    c.throttle_burst = 3;
    apply_config(c);
    l2_latency_min = 12;
    l2_latency_max = 12;
    l2_status_pct = '{0, 0, 100, 0};
    for (int i = 0; i < 10; i++)
      void'(store_at(i % 2, line_of(fresh_page(i % 2), 0), cyc + 2 + i));
    wait_stores_idle(4);
    wait_request_quiet(40, 2000);
    wait_cycles(100);
    throttle_check = 1'b1;
    throttle_from = cyc;
    request_times.delete();
    read_counters(prior);
    first = -1;
    start = l2_log.size();
    for (int i = 0; i < 3; i++)
      void'(store_at(i % 2, line_of(fresh_page(i % 2), 0), cyc + 2 + i));
    wait_requests(1, 200);
    first = l2_log[start].cycle;
    wait_cycles(8);
    seen = 0;
    for (int i = start; i < l2_log.size(); i++)
      if (l2_log[i].cycle <= first + 5)
        seen++;
    if (seen < 4) begin
      fail($sformatf("%0d requests in the burst after idle, expected the 4 tokens of burst 3", seen));
      for (int i = start; i < l2_log.size(); i++)
        $display("  request at %0d line %h", l2_log[i].cycle, l2_log[i].line);
    end
    start = cyc;
    for (int i = 0; i < 400; i++)
      void'(store_at(i % 2, line_of(fresh_page(i % 2), rng.below(60)), start + 2 + 2 * i));
    wait_until(start + 200);
    first = l2_log.size();
    wait_until(start + 1000);
    seen = l2_log.size() - first;
    if (seen < 80)
      fail($sformatf("%0d requests in 800 cycles of backlog with interval 7, expected at least 80", seen));
    wait_stores_idle(4);
    read_counters(value);
    if (value[C_THROTTLE] == prior[C_THROTTLE])
      fail("no throttle wait counted while the throttle held a backlog");
    throttle_check = 1'b0;

    // an interval longer than 64 cycles, one token at most
    c.throttle_interval = 100;
    c.throttle_burst = 0;
    apply_config(c);
    start = cyc;
    for (int i = 0; i < 220; i++)
      void'(store_at(i % 2, line_of(fresh_page(i % 2), rng.below(60)), start + 2 + 8 * i));
    wait_until(start + 100);
    first = l2_log.size();
    wait_until(start + 1700);
    seen = l2_log.size() - first;
    if (seen < 12 || seen > 20)
      fail($sformatf("%0d requests in 1,600 cycles of backlog with interval 100, expected about 16", seen));
    wait_stores_idle(4);

    c.throttle_interval = 0;
    c.throttle_burst = 15;
    apply_config(c);
    wait_request_quiet(60, 5000);
    read_counters(prior);
    start = cyc;
    for (int i = 0; i < 200; i++)
      void'(store_at(i % 2, line_of(fresh_page(i % 2), rng.below(60)), start + 2 + 3 * i));
    wait_stores_idle(4);
    wait_request_quiet(30, 2000);
    read_counters(value);
    if (value[C_THROTTLE] != prior[C_THROTTLE])
      fail($sformatf("%0d throttle waits with interval 0", value[C_THROTTLE] - prior[C_THROTTLE]));
    l2_status_pct = '{100, 0, 0, 0};

    // ageing: pending lines are forgotten, lines in flight are not
    c = burst_config();
    c.max_age = 3;
    c.epoch_shift = 0;
    apply_config(c);
    l2_mode = L2_MANUAL;
    wait_request_quiet(30, 2000);
    release_open(2);
    wait_cycles(60);

    // two pages with the same lines, so that each pending set holds two ways that age together
    make_requests(12, 0, 1000);
    make_requests(24, 0, 1000);
    begin
      request_t kept = l2_open.pop_front();
      int answers[$];
      int s;
      foreach (l2_open[i])
        grant_at(l2_open[i].tag, l2_open[i].line, 0, cyc + 2 + i);
      wait_cycles(20);
      for (int i = 0; i < 3; i++)
        answers.push_back(snoop_at(l2_open[i].line, cyc + 2 + i));
      wait_snoops_idle();
      foreach (answers[i])
        if (snoop_result[answers[i]] != 1)
          fail($sformatf("a pending line snooped before its age limit answered %0d", snoop_result[answers[i]]));
      read_counters(prior);
      wait_cycles(1200);
      for (int i = 3; i < l2_open.size(); i++)
        void'(snoop_at(l2_open[i].line, cyc + 2 + i));
      s = snoop_at(kept.line, cyc + 20);
      wait_snoops_idle();
      if (snoop_result[s] != 2)
        fail($sformatf("a line held in flight for 1200 cycles answered %0d, expected in flight", snoop_result[s]));
      read_counters(value);
      if (value[C_AGED] - prior[C_AGED] != l2_open.size() - 3)
        fail($sformatf("%0d lines aged out, expected %0d", value[C_AGED] - prior[C_AGED], l2_open.size() - 3));
      l2_open.delete();
      l2_open.push_back(kept);
    end

    // Two ways of one set reserved in one epoch. A store on each of two fresh pages of half 1 asks
    // for lines x + 1 and x + 2 of both, which gives each of those sets two ways within a few
    // cycles. A second group follows 16 cycles later, and no epoch boundary can split both groups.
    begin
      int open = l2_open.size();
      longint page[4];
      longint expected[$];
      longint first[2] = '{1 << 30, 1 << 30};
      longint last[2] = '{0, 0};
      request_t made[$];
      int answers[$];
      bit same;
      release_pending();
      start = cyc + 2;
      for (int i = 0; i < 4; i++) begin
        page[i] = fresh_page(1);
        void'(store_at(i % 2, line_of(page[i], 8 + 16 * (i / 2)), start + 16 * (i / 2)));
        for (int k = 1; k <= 2; k++)
          expected.push_back(line_of(page[i], 8 + 16 * (i / 2) + k));
      end
      wait_stores_idle(10);
      wait_request_quiet(30, 1000);
      for (int i = open; i < l2_open.size(); i++)
        made.push_back(l2_open[i]);
      while (l2_open.size() > open)
        void'(l2_open.pop_back());
      same = made.size() == expected.size();
      foreach (made[i]) begin
        int group = (made[i].line & 63) > 16 ? 1 : 0;
        int found = 0;
        foreach (expected[k])
          if (expected[k] == made[i].line)
            found++;
        if (found != 1)
          same = 1'b0;
        if (made[i].cycle < first[group])
          first[group] = made[i].cycle;
        if (made[i].cycle > last[group])
          last[group] = made[i].cycle;
      end
      if (!same || last[0] - first[0] > 5 || last[1] - first[1] > 5 || first[1] <= last[0] || last[1] - first[0] >= 64)
        fail($sformatf("two ways a set: %0d requests at cycles %0d to %0d and %0d to %0d, expected the 8 lines in two groups of up to 6 cycles within 64",
                       made.size(), first[0], last[0], first[1], last[1]));
      foreach (made[i])
        grant_at(made[i].tag, made[i].line, 0, cyc + 2 + i);
      wait_cycles(20);
      read_counters(prior);

      // past the model's bound of the age limit and a whole sweep
      wait_until(last[1] + 800);
      foreach (made[i])
        answers.push_back(snoop_at(made[i].line, cyc + 2 + i));
      wait_snoops_idle();
      foreach (answers[i])
        if (snoop_result[answers[i]] != 0)
          fail($sformatf("two ways a set: line %h answered %0d after its age limit, expected miss", made[i].line,
                         snoop_result[answers[i]]));
      read_counters(value);
      if (value[C_AGED] - prior[C_AGED] != made.size())
        fail($sformatf("two ways a set: %0d lines aged out, expected %0d", value[C_AGED] - prior[C_AGED], made.size()));
    end
    age_limit_lowered(1'b0);
    age_limit_lowered(1'b1);
    c.max_age = 0;
    apply_config(c);
    finish_test();
  endtask

  // AGE lowered from 15 to 0 while the sweep runs. Every one of the 128 pending sets holds a
  // line requested at least one epoch before AGE falls, 340 to 400 cycles after the first
  // request, by a write or by an APB reset. Every line is far younger than 15, so whichever set
  // the sweep visits across the change, a read granted under 15 and judged under 0 would drop a
  // line. No line may age out, and each must answer "released" afterwards.
  task automatic age_limit_lowered(bit by_reset);
    spf_cfg_t c = CFG_DEFAULT;
    string what = by_reset ? "AGE restored to 0 by an APB reset" : "AGE written from 15 to 0";
    longint lines[$];
    int answers[$];
    longint prior[20];
    longint value[20];
    longint first;
    longint last;
    longint start;
    longint lowered;
    logic [127:0] filled = '0;
    int mark;
    c.threshold = 0;
    c.distance = 2;
    c.degree2 = 1'b1;
    c.max_age = 15;
    c.epoch_shift = 0;
    drain();
    apply_config(c);
    l2_mode = L2_AUTO;
    l2_latency_min = 2;
    l2_latency_max = 2;
    settle_requests();
    read_counters(prior);
    mark = l2_log.size();

    // stream k stores at line 2 (k / 2) of a page in half k % 2 and asks for the next two
    start = cyc + 2;
    for (int k = 0; k < 64; k++) begin
      longint page = fresh_page(k % 2);
      void'(store_at(0, line_of(page, 2 * (k / 2)), start + 3 * k));
      for (int step = 1; step <= 2 && 2 * (k / 2) + step < 64; step++)
        lines.push_back(line_of(page, 2 * (k / 2) + step));
    end

    // line 0 of each half from a stream that turns downwards, after lines 3 and 4
    for (int half = 0; half < 2; half++) begin
      longint page = fresh_page(half);
      void'(store_at(0, line_of(page, 2), start + 192 + 6 * half));
      void'(store_at(0, line_of(page, 1), start + 195 + 6 * half));
      lines.push_back(line_of(page, 3));
      lines.push_back(line_of(page, 4));
      lines.push_back(line_of(page, 0));
    end
    wait_requests(lines.size(), 400);
    if (l2_log.size() - mark < lines.size()) begin
      fail($sformatf("%s: %0d requests, expected %0d", what, l2_log.size() - mark, lines.size()));
      return;
    end
    first = l2_log[mark].cycle;
    last = l2_log[l2_log.size() - 1].cycle;
    wait_cycles(10);
    foreach (lines[i])
      if (!model.is_pending(lines[i]))
        fail($sformatf("%s: line %h is not pending before AGE falls", what, lines[i]));
      else
        filled[lines[i][6:0]] = 1'b1;
    if (filled != '1)
      fail($sformatf("%s: %0d of 128 pending sets hold a line before AGE falls", what, $countones(filled)));

    // the change completes 340 to 400 cycles after the first request
    wait_until(first + 330);
    if (by_reset) begin
      apb_reset(3);
      lowered = cyc;
      while (config_crossing)
        tick();
      model.cfg = CFG_DEFAULT;
      model.seq_only = 1'b0;
    end else begin
      c.max_age = 0;
      apb_write(A_AGE, age_word(c));
      lowered = cyc;
      cfg_written = c;
      wait_cycles(crossing_cycles() + 1);
      model.cfg = c;
    end
    if (lowered - first < 340 || lowered - first > 400)
      fail($sformatf("%s: the change completed %0d cycles after the first request, outside 340 to 400", what,
                     lowered - first));
    if (lowered - last < 64)
      fail($sformatf("%s: the last request left %0d cycles before the change, less than an epoch", what,
                     lowered - last));
    wait_cycles(300);

    foreach (lines[i])
      answers.push_back(snoop_at(lines[i], cyc + 2 + i));
    wait_snoops_idle();
    foreach (answers[i])
      if (snoop_result[answers[i]] != 1)
        fail($sformatf("%s: line %h answered %0d, expected released", what, lines[i], snoop_result[answers[i]]));
    read_counters(value);
    if (value[C_AGED] != prior[C_AGED] || value[C_RELEASED] - prior[C_RELEASED] != lines.size())
      fail($sformatf("%s: %0d lines aged out and %0d released, expected 0 and %0d", what, value[C_AGED] - prior[C_AGED],
                     value[C_RELEASED] - prior[C_RELEASED], lines.size()));
    else
      $display("%s: %0d lines pending from cycle %0d, AGE lowered at %0d, none aged out", what, lines.size(), first,
               lowered);
  endtask

  // CTRL.seq_only: a DETECT write with bit 1 set, one-line steps on live streams, the bit set and
  // cleared in mid-traffic, and the bit across a core reset and an APB reset
  task automatic test_seq_only();
    spf_cfg_t c = CFG_DEFAULT;
    longint page[9];
    int mark;
    int expected[$];
    // streams A, B and C at line 10 with stride +1, D at 20 with stride -1, E, F and H with stride
    // 3, G at the page end and I with stride -3
    int setup_stream[22] = '{0, 0, 1, 1, 2, 2, 3, 3, 4, 4, 4, 5, 5, 5, 6, 6, 6, 7, 7, 8, 8, 8};
    int setup_x[22] = '{9, 10, 9, 10, 9, 10, 21, 20, 1, 4, 7, 1, 4, 7, 1, 4, 7, 60, 61, 40, 37, 34};
    // under the bit: deltas of +2, -2 and +15, -15 with stride -1, +3 and 0 with stride 3, -1
    // with stride 3, a restart whose frontier leaves the page, -3 with stride -3, a match, and 0
    // with stride -1, which keeps the stream
    int bit_stream[13] = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 0, 4, 3, 7};
    int bit_x[13] = '{12, 8, 25, 5, 10, 7, 6, 59, 31, 13, 13, 5, 63};
    // bit clear again: the restarted streams take any stride
    int clear_stream[3] = '{4, 4, 0};
    int clear_x[3] = '{16, 19, 15};
    // at most three lines of the setup share a pending set
    int half[9] = '{0, 1, 0, 1, 1, 0, 1, 0, 0};

    // DETECT written with bit 1 set leaves seq_only at 0, and strided streams still train
    release_pending();
    apply_config(CFG_DEFAULT);
    apb_expect(A_DETECT, 32'h0000_0802, "DETECT written with bit 1 set");
    apb_expect(A_CTRL, 32'h0000_0001, "CTRL after DETECT was written with bit 1 set");
    model.start_strict();
    expect_default_training("after DETECT was written with bit 1 set");
    expect_default_training("after DETECT was written with bit 1 set", 50, -2);

    // one-line steps on streams trained before the bit, with threshold 0 and degree 2
    c.threshold = 0;
    c.degree2 = 1'b1;
    apply_config(c);
    l2_mode = L2_AUTO;
    l2_latency_min = 20;
    l2_latency_max = 20;
    release_pending();
    foreach (page[i])
      page[i] = fresh_page(half[i]);
    foreach (setup_x[i])
      void'(store_at(i % 2, line_of(page[setup_stream[i]], setup_x[i]), cyc + 2 + 4 * i));
    wait_stores_idle(10);
    wait_request_quiet(30, 1000);
    while (model.inflight.size() != 0 || grant_queue.size() != 0)
      tick();
    release_pending();
    mark = l2_log.size();
    // A repeated line restarts a stream of stride 3 under seq_only, and the block drops the lines
    // that the restart asks for again, since it holds them already. From here the requests are
    // checked page by page, not as one sequence of candidates.
    model.strict_sequence = 1'b0;
    write_seq_only(1'b1);
    apb_expect(A_CTRL, 32'h0000_0003, "CTRL with seq_only set");
    foreach (bit_x[i])
      void'(store_at(i % 2, line_of(page[bit_stream[i]], bit_x[i]), cyc + 2 + 6 * i));
    wait_stores_idle(10);
    write_seq_only(1'b0);
    apb_expect(A_CTRL, 32'h0000_0001, "CTRL with seq_only cleared");
    foreach (clear_x[i])
      void'(store_at(i % 2, line_of(page[clear_stream[i]], clear_x[i]), cyc + 2 + 6 * i));
    wait_stores_idle(10);
    wait_request_quiet(30, 1000);
    if (model.unrequested() != 0)
      fail($sformatf("seq_only steps: %0d candidates never requested", model.unrequested()));
    expected = '{13, 14, 15, 16, 17, 19};
    expect_page_requests(page[0], mark, expected, "stream at line 10, stride +1, then 12 and 13 under seq_only and 15 without");
    expected = '{9, 10};
    expect_page_requests(page[1], mark, expected, "stream at line 10, stride +1, then 8 under seq_only");
    expected = '{26, 27};
    expect_page_requests(page[2], mark, expected, "stream at line 10, stride +1, then 25 under seq_only");
    expected = '{4, 3, 2, 1};
    expect_page_requests(page[3], mark, expected, "stream at line 20, stride -1, then 5 twice under seq_only");
    expected = '{11, 12, 14, 15, 19, 22, 25, 28};
    expect_page_requests(page[4], mark, expected, "stream of stride 3 at line 7, then 10 and 13 under seq_only and 16 and 19 without");
    expected = '{8, 9};
    expect_page_requests(page[5], mark, expected, "stream of stride 3 at line 7, then 7 again under seq_only");
    expected = '{5, 4};
    expect_page_requests(page[6], mark, expected, "stream of stride 3 at line 7, then 6 under seq_only");
    expected = '{60, 61};
    expect_page_requests(page[7], mark, expected, "stream at line 61, stride +1, then 59 and 63 under seq_only");
    expected = '{30, 29};
    expect_page_requests(page[8], mark, expected, "stream of stride -3 at line 34, then 31 under seq_only");
    model.strict_sequence = 1'b0;

    // the bit set and cleared in mid-traffic, the streams going on across every change
    c = CFG_DEFAULT;
    c.threshold = 1;
    c.distance = 6;
    c.degree2 = 1'b1;
    apply_config(c);
    l2_latency_min = 10;
    l2_latency_max = 80;
    l2_status_pct = '{85, 5, 5, 5};
    l2_reorder = 1'b1;
    l2_replay_pct = 3;
    l2_stray_pct = 2;
    store_gap_pct = 20;
    req_ready_pct = 80;
    rsp_ready_pct = 85;
    snoop_rate_pct = 40;
    collect_targets = 1'b1;
    new_streams();
    store_traffic = 1'b1;
    snoop_traffic = 1'b1;
    for (int round = 0; round < 4; round++) begin
      wait_cycles(500);
      if (round == 2) begin
        c.threshold = 0;
        c.distance = 4;
        apply_config(c);
      end
      write_seq_only(round % 2 == 0);
    end
    wait_cycles(500);
    l2_status_pct = '{100, 0, 0, 0};
    l2_reorder = 1'b0;
    l2_replay_pct = 0;
    l2_stray_pct = 0;
    test_seq_only_resets();
    finish_test();
  endtask

  // CTRL.seq_only across a core reset alone and an APB reset alone, both in mid-traffic
  task automatic test_seq_only_resets();
    spf_cfg_t c = CFG_DEFAULT;
    longint page;
    int first[2];
    int mark;
    int expected[$];
    c.threshold = 0;
    c.degree2 = 1'b1;
    apply_config(c);
    l2_mode = L2_AUTO;
    l2_latency_min = 10;
    l2_latency_max = 60;
    store_gap_pct = 20;
    req_ready_pct = 90;
    rsp_ready_pct = 90;
    snoop_rate_pct = 40;
    new_streams();
    store_traffic = 1'b1;
    snoop_traffic = 1'b1;
    wait_cycles(400);
    write_seq_only(1'b1);
    wait_cycles(600);

    // The core keeps the bit over its own reset. A merged pair of lines 10 and 12 waits through
    // the reset, and lane 1's store restarts the new stream at 12.
    store_traffic = 1'b0;
    snoop_traffic = 1'b0;
    page = fresh_page(0);
    fork
      core_reset(6, 1'b0);
      begin
        wait (rst_n == 1'b0);
        wait_cycles(2);
        first[0] = store_at(0, line_of(page, 10), 0);
        first[1] = store_at(1, line_of(page, 12), 0);
      end
    join
    mark = l2_log.size();
    wait_cycles(20);
    if (store_accepted[first[0]] != store_accepted[first[1]] || store_accepted[first[0]] - last_reset_edge < 4 ||
        store_accepted[first[0]] - last_reset_edge > 16)
      fail($sformatf("the pair waiting through the core reset was accepted %0d and %0d edges after it",
                     store_accepted[first[0]] - last_reset_edge, store_accepted[first[1]] - last_reset_edge));
    wait_request_quiet(30, 1000);
    expected = '{11, 12, 13, 14};
    expect_page_requests(page, mark, expected, "lines 10 and 12 as a pair in the first cycle after a core reset under seq_only");
    expect_config(c, "configuration after a core reset with seq_only set");
    foreach (l2_stale[i])
      grant_at(l2_stale[i].tag, l2_stale[i].line, rng.below(4), cyc + rng.range(1, 200), 1'b0);
    l2_stale.delete();
    new_streams();
    store_traffic = 1'b1;
    snoop_traffic = 1'b1;
    wait_cycles(600);

    // An APB reset clears the bit, with an access in its first cycle out of reset
    apb_reset_live(4);
    apb_expect(A_CTRL, 32'h0000_0001, "CTRL right after an APB reset with seq_only set");
    expect_config(CFG_DEFAULT, "configuration after an APB reset with seq_only set");
    while (lanes_closed)
      tick();
    wait_cycles(300);
    drain();
    release_pending();
    expect_default_training("after an APB reset cleared seq_only");
    new_streams();
    store_traffic = 1'b1;
    snoop_traffic = 1'b1;
    wait_cycles(400);
  endtask

  // Streams for stores that meet a configuration crossing. Lane 0 takes a stream of stride +2 in
  // half 0 and one in half 1 that steps a line and then stores to that line again, lane 1 a
  // stream of stride -2 in half 1 and one of stride +1 in half 0, each lane its two in turn.
  // With threshold 2 the two streams of stride 2 emit candidates only without seq_only, so their
  // stores show which value they met. The other two train alike under both values.
  longint live_page[4];
  int     live_x[4];
  bit     live_again[4];
  int     live_step[4] = '{2, 1, -2, 1};
  int     live_half[4] = '{0, 1, 1, 0};
  bit     live_repeats[4] = '{1'b0, 1'b1, 1'b0, 1'b0};

  function automatic void live_streams();
    for (int s = 0; s < 4; s++) begin
      live_page[s] = fresh_page(live_half[s]);
      live_x[s] = live_step[s] > 0 ? 0 : 63;
      live_again[s] = 1'b0;
    end
  endfunction

  function automatic longint live_line(int s);
    longint line = line_of(live_page[s], live_x[s]);
    if (live_repeats[s] && !live_again[s]) begin
      live_again[s] = 1'b1;
    end else begin
      live_again[s] = 1'b0;
      live_x[s] += live_step[s];
    end
    if (live_x[s] < 0 || live_x[s] > 63) begin
      live_page[s] = fresh_page(live_half[s]);
      live_x[s] = live_step[s] > 0 ? 0 : 63;
    end
    return line;
  endfunction

  // A pair of stores every third cycle, in different halves, or a merged pair every other cycle,
  // two lines apart on one page of stream 0 or 2 in turn
  function automatic void live_stores(longint from, int pairs, bit merged);
    for (int i = 0; i < pairs; i++)
      if (merged) begin
        void'(store_at(0, live_line(2 * (i % 2)), from + 2 * i));
        void'(store_at(1, live_line(2 * (i % 2)), from + 2 * i));
      end else begin
        void'(store_at(0, live_line(i % 2), from + 3 * i));
        void'(store_at(1, live_line(2 + i % 2), from + 3 * i));
      end
  endfunction

  // Lets the stores, requests and grants of a case finish, and checks the emission counters,
  // which also tell the model which stores met the new values
  task automatic live_settle(string what);
    longint value[20];
    int guard = 0;
    wait_stores_idle(10);
    wait_request_quiet(40, 2000);
    while ((model.inflight.size() != 0 || grant_queue.size() != 0) && guard < 5000) begin
      tick();
      guard++;
    end
    wait_cycles(20);
    read_counters(value);
    model.check_emission(value, what);
  endtask

  // Acceptance cycle of the first store of the last crossing that may have met the new values
  function automatic longint switch_cycle();
    int first = crossing_stores;
    foreach (model.streams[h])
      if (model.streams[h].switch_store < first)
        first = model.streams[h].switch_store;
    return first < crossing_stores ? model.crossing_cycles[first] : cyc;
  endfunction

  // Which stores of the crossing met the new values, as far as the requests and counters tell
  function automatic void report_crossing(string what, string since, longint at);
    int first = crossing_stores;
    int last = 0;
    if (crossing_stores == 0) begin
      fail($sformatf("%s: no store was trained while the new values crossed", what));
      return;
    end
    foreach (model.streams[h]) begin
      if (model.streams[h].switch_store < first)
        first = model.streams[h].switch_store;
      if (model.streams[h].switch_store > last)
        last = model.streams[h].switch_store;
    end
    $display("%s: %0d stores trained in the crossing, accepted %0d to %0d cycles after %s; %s (%0d stream tables fit)",
             what, crossing_stores, model.crossing_cycles[0] - at,
             model.crossing_cycles[model.crossing_cycles.size() - 1] - at, since,
             first == crossing_stores ? "none of them met the new values" :
             first == last ? $sformatf("the first to meet the new values was store %0d, accepted %0d cycles after %s",
                                       first + 1, model.crossing_cycles[first] - at, since) :
             $sformatf("the first to meet the new values was store %0d to %0d", first + 1, last + 1),
             model.streams.size());
  endfunction

  // Order of the edges of both clocks over nine pclk edges, the first at the given offset after a
  // clk edge: the clk edges up to each pclk edge, and whether one falls on it
  function automatic string edge_order(longint offset, longint clk_ps, longint pclk_ps);
    string order = "";
    for (int j = 0; j < 9; j++)
      order = $sformatf("%s %0d%s", order, (offset + j * pclk_ps) / clk_ps,
                        (offset + j * pclk_ps) % clk_ps == 0 ? "=" : "");
    return order;
  endfunction

  // The nearest that those pclk edges come to a clk edge
  function automatic longint edge_margin(longint offset, longint clk_ps, longint pclk_ps);
    longint margin = clk_ps;
    for (int j = 0; j < 9; j++) begin
      longint at = (offset + j * pclk_ps) % clk_ps;
      if (at < margin)
        margin = at;
      if (clk_ps - at < margin)
        margin = clk_ps - at;
    end
    return margin;
  endfunction

  // Merged pairs are accepted every other cycle at most, since each puts two stores into one half
  // of the consume check, and the core takes a new value in one cycle. Each merged case therefore
  // writes CTRL one pclk period after an edge with the same order of clock edges as the first
  // case's, so the value arrives the same number of cycles after that edge, and the second case
  // puts its pairs in the cycles that the first left empty. The first case takes an edge that
  // keeps a tenth of a clk period from every clk edge, if one comes within 32 tries. Returns the
  // last clk edge before the pclk edge.
  string merged_order = "";
  int    merged_cases = 0;

  task automatic wait_merged_edge(output longint base);
    longint clk_ps = longint'(cycle_ns * 1000.0);
    longint pclk_ps;
    longint offset;
    real    previous;
    string  order;
    int     tries = 0;
    @(posedge pclk);
    previous = $realtime;
    forever begin
      @(posedge pclk);
      pclk_ps = longint'(($realtime - previous) * 1000.0);
      previous = $realtime;
      offset = longint'(($realtime - last_edge_time) * 1000.0) % clk_ps;
      order = edge_order(offset, clk_ps, pclk_ps);
      tries++;
      if (merged_order == "" && (edge_margin(offset, clk_ps, pclk_ps) >= clk_ps / 10 || tries >= 32))
        merged_order = order;
      if (order == merged_order)
        break;
      if (tries > 1000) begin
        fail($sformatf("no pclk edge in %0d with the clock edge order%s of the first merged case", tries, merged_order));
        break;
      end
    end
    base = last_edge_time > $realtime - 0.0005 ? cyc - 1 : cyc;
  endtask

  // CTRL.seq_only written while pairs of stores go on, a pair every third cycle or a merged pair
  // every other cycle. A DETECT write of the same value, with bit 1 set, comes well ahead and
  // must leave the bit alone. It reloads the core's configuration, so it stays clear of the CTRL
  // write's crossing, where it would hide a late load.
  task automatic live_ctrl_write(bit value, bit merged, string what);
    longint from;
    longint base;
    longint written;
    longint switched;
    int parity = merged_cases % 2;
    int ids;
    release_pending();
    live_streams();
    from = cyc + 4;
    if (merged) begin
      wait_until(from);
      apb_write(A_DETECT, detect_word(cfg_written));
      wait_cycles(crossing_cycles() + 1);
      wait_merged_edge(base);
      ids = item_next;
      live_stores(base + 4 + parity, 56, 1'b1);
      merged_cases++;
    end else begin
      live_stores(from, 84, 1'b0);
      wait_until(from + 12);
      apb_write(A_DETECT, detect_word(cfg_written));
      wait_until(from + 108);
    end
    seq_only_written = value;
    apb_write(A_CTRL, ctrl_word(cfg_written));
    written = cyc;
    while (config_crossing)
      tick();
    live_settle(what);
    report_crossing(what, "the CTRL write", written);
    apb_expect(A_CTRL, ctrl_word(cfg_written), what);

    // the pairs up to the first that met the new value came as offered
    if (merged) begin
      switched = switch_cycle();
      for (int i = 0; i < 56 && base + 4 + parity + 2 * i <= switched; i++)
        if (store_accepted[ids + 2 * i] != base + 4 + parity + 2 * i ||
            store_accepted[ids + 2 * i + 1] != base + 4 + parity + 2 * i)
          fail($sformatf("%s: the merged pair offered at cycle %0d was accepted at %0d and %0d", what,
                         base + 4 + parity + 2 * i, store_accepted[ids + 2 * i], store_accepted[ids + 2 * i + 1]));
    end
  endtask

  // An APB reset of four pclk cycles with seq_only set and pairs of stores going on
  task automatic live_apb_reset(bit odd, string what);
    spf_cfg_t c = CFG_DEFAULT;
    longint from;
    longint risen;
    c.degree2 = 1'b1;
    apply_config(c);
    if (!seq_only_written)
      write_seq_only(1'b1);
    if (config_writes % 2 != int'(odd))
      apb_write(A_DETECT, detect_word(cfg_written));
    release_pending();
    live_streams();
    from = cyc + 4;
    stores_during_preset = 0;
    live_stores(from, 90, 1'b0);
    wait_until(from + 3 * 24);
    apb_reset(4);
    risen = cyc;
    while (config_crossing)
      tick();
    if (stores_during_preset == 0)
      fail($sformatf("%s: no store was accepted while preset_n was low", what));
    live_settle(what);
    report_crossing(what, "preset_n rose", risen);
    expect_config(CFG_DEFAULT, what);
  endtask

  // A candidate that the issue unit drops by its partial tag, left waiting when strict order
  // starts. The alias page differs from the held page in line bit 11, so it trains another stream
  // set but shares pending sets and partial tags with it, and in line bit 38, which no fresh page
  // sets. Its store at line 9 emits 10, which is requested, and 11, which meets the held page's
  // pending line 11 and is dropped. No request passes it before a stream on a third page starts
  // strict order, and its requests must not be judged to skip it.
  task automatic match_drop_before_strict();
    spf_cfg_t c = CFG_DEFAULT;
    string what = "candidate dropped by partial tag before strict order";
    longint held = fresh_page(0);
    longint alias_page = held ^ (longint'(1) << 5) ^ (longint'(1) << 32);
    longint page = fresh_page(1);
    longint dropped = line_of(alias_page, 11);
    longint counts_before[20];
    longint counts_after[20];
    longint moved[20];
    longint started_at;
    int mark;
    int expected[$];
    c.threshold = 0;
    c.degree2 = 1'b1;
    apply_config(c);
    settle_requests();
    read_counters(counts_before);
    mark = l2_log.size();

    // lines 11 and 12 of the held page pending
    void'(store_at(0, line_of(held, 10), cyc + 2));
    wait_stores_idle(10);
    wait_request_quiet(30, 1000);
    while (model.inflight.size() != 0 || grant_queue.size() != 0)
      tick();
    if (!model.is_pending(line_of(held, 11)) || !model.is_pending(line_of(held, 12)))
      fail($sformatf("%s: lines 11 and 12 of page %h are not pending", what, held));

    // alias stream: 10 requested, 11 dropped
    void'(store_at(0, line_of(alias_page, 9), cyc + 2));
    wait_stores_idle(10);
    wait_request_quiet(30, 1000);
    foreach (model.streams[h])
      if (model.streams[h].candidates.size() != 1 || model.streams[h].candidates[0].line != dropped)
        fail($sformatf("%s: %0d candidates wait in the model, expected only line %h", what,
                       model.streams[h].candidates.size(), dropped));

    // strict order on a stream of the other half
    model.start_strict();
    started_at = cyc;
    void'(store_at(1, line_of(page, 10), cyc + 2));
    wait_stores_idle(10);
    wait_request_quiet(30, 1000);
    while (model.inflight.size() != 0 || grant_queue.size() != 0)
      tick();
    read_counters(counts_after);
    model.check_emission(counts_after, what);
    $display("%s: line %h dropped, strict order from cycle %0d", what, dropped, started_at);

    expected = '{11, 12};
    expect_page_requests(held, mark, expected, $sformatf("%s, held page", what));
    expected = '{10};
    expect_page_requests(alias_page, mark, expected, $sformatf("%s, alias page", what));
    expected = '{11, 12};
    expect_page_requests(page, mark, expected, $sformatf("%s, strict page", what));
    foreach (moved[i])
      moved[i] = counts_after[i] - counts_before[i];
    if (moved[C_EMITTED] != 6 || moved[C_DROP_MATCH] != 1 || moved[C_DROP_NO_WAY] != 0 || moved[C_REQUESTS] != 5)
      fail($sformatf("%s: %0d emitted, %0d dropped by match, %0d dropped for no way and %0d requested, expected 6, 1, 0 and 5",
                     what, moved[C_EMITTED], moved[C_DROP_MATCH], moved[C_DROP_NO_WAY], moved[C_REQUESTS]));
    model.strict_sequence = 1'b0;
    release_pending();
  endtask

  // Merged pairs under seq_only, one store of each a line from the last line and the other two
  // lines away or on the last line, in both orders and both directions. Each stream is set up by
  // single stores, whose requests are granted and released before the pair.
  task automatic seq_only_pairs();
    spf_cfg_t c = CFG_DEFAULT;
    longint page;
    int pair[2];
    int mark;
    int expected[$];
    string what;
    c.threshold = 0;
    c.degree2 = 1'b1;
    apply_config(c);
    if (!seq_only_written)
      write_seq_only(1'b1);
    release_pending();
    model.start_strict();
    for (int k = 0; k < 4; k++) begin
      page = fresh_page(k % 2);
      mark = l2_log.size();
      void'(store_at(0, line_of(page, k < 2 ? 10 : 40), cyc + 2));
      if (k >= 2)
        void'(store_at(0, line_of(page, 39), cyc + 6));
      wait_stores_idle(10);
      wait_request_quiet(30, 1000);
      while (model.inflight.size() != 0 || grant_queue.size() != 0)
        tick();
      release_pending();
      case (k)
        0: begin
          what = "stream at line 10, stride +1, then 11 and 13 as a merged pair under seq_only";
          pair[0] = store_at(0, line_of(page, 11), cyc + 2);
          pair[1] = store_at(1, line_of(page, 13), cyc + 2);
          expected = '{11, 12, 13, 14, 15};
        end
        1: begin
          what = "stream at line 10, stride +1, then 12 and 13 as a merged pair under seq_only";
          pair[0] = store_at(0, line_of(page, 12), cyc + 2);
          pair[1] = store_at(1, line_of(page, 13), cyc + 2);
          expected = '{11, 12, 13, 14, 15, 16};
        end
        2: begin
          what = "stream at line 39, stride -1, then 38 and 38 as a merged pair under seq_only";
          pair[0] = store_at(0, line_of(page, 38), cyc + 2);
          pair[1] = store_at(1, line_of(page, 38), cyc + 2);
          expected = '{41, 42, 38, 37, 36, 35, 34, 33};
        end
        default: begin
          what = "stream at line 39, stride -1, then 39 and 38 as a merged pair under seq_only";
          pair[0] = store_at(0, line_of(page, 39), cyc + 2);
          pair[1] = store_at(1, line_of(page, 38), cyc + 2);
          expected = '{41, 42, 38, 37, 36, 35, 34, 33};
        end
      endcase
      wait_stores_idle(10);
      wait_request_quiet(30, 1000);
      if (store_accepted[pair[0]] != store_accepted[pair[1]])
        fail($sformatf("%s: the pair was split, lane 0 at %0d and lane 1 at %0d", what, store_accepted[pair[0]],
                       store_accepted[pair[1]]));
      expect_page_requests(page, mark, expected, what);
    end
    if (model.unrequested() != 0)
      fail($sformatf("merged pairs under seq_only: %0d candidates never requested", model.unrequested()));
    model.strict_sequence = 1'b0;
    while (model.inflight.size() != 0 || grant_queue.size() != 0)
      tick();
  endtask

  // seq_only with stores going on: merged pairs under the bit, the bit set and cleared by CTRL
  // writes, and cleared by APB resets after an odd and an even number of configuration writes
  task automatic test_seq_only_live();
    spf_cfg_t c = CFG_DEFAULT;
    store_traffic = 1'b0;
    snoop_traffic = 1'b0;
    wait_stores_idle(4);
    wait_snoops_idle();
    l2_mode = L2_AUTO;
    l2_latency_min = 20;
    l2_latency_max = 20;
    l2_status_pct = '{100, 0, 0, 0};
    l2_reorder = 1'b0;
    l2_replay_pct = 0;
    l2_stray_pct = 0;
    store_gap_pct = 0;
    req_ready_pct = 100;
    rsp_ready_pct = 100;
    match_drop_before_strict();
    seq_only_pairs();

    c.degree2 = 1'b1;
    apply_config(c);
    live_ctrl_write(1'b0, 1'b0, "seq_only cleared with stores going on");
    live_ctrl_write(1'b1, 1'b0, "seq_only set with stores going on");
    live_ctrl_write(1'b0, 1'b1, "seq_only cleared with merged pairs every other cycle");
    write_seq_only(1'b1);
    live_ctrl_write(1'b0, 1'b1, "seq_only cleared again with merged pairs in the cycles between");
    live_apb_reset(1'b1, "APB reset with seq_only set and stores going on, odd configuration writes");
    live_apb_reset(1'b0, "APB reset with seq_only set and stores going on, even configuration writes");
    ctrl_fields_crossing(1'b0);
    ctrl_fields_crossing(1'b1);
    quiet_ctrl(1'b1, 1'b0);
    finish_test();
  endtask

  // CTRL written with no store offered, and the crossing waited out
  task automatic quiet_ctrl(bit enable, bit value);
    wait_stores_idle(24);
    cfg_written.enable = enable;
    seq_only_written = value;
    apb_write(A_CTRL, ctrl_word(cfg_written));
    while (config_crossing)
      tick();
    wait_cycles(2);
  endtask

  // CTRL written with enable and seq_only changing together, a store a cycle going on. Forty
  // streams, each in a stream set of its own, are trained by three stores at stride -5 while the
  // block is disabled, and each then steps on to line L five lines below its last, one store a
  // cycle across the write. From 0 to 3, the old word steps the stream and emits nothing, and the
  // new one restarts it and emits L - 1. From 2 to 1, the streams were restarted at every store
  // under seq_only and have stride +1, so the old word restarts them again and emits nothing, and
  // the new one takes the stride -5 and emits L - 5. A store trained under a mix of the two words
  // would emit L - 5 in the first case and L + 1 in the second.
  task automatic ctrl_fields_crossing(bit variant);
    spf_cfg_t c = CFG_DEFAULT;
    string what = variant ? "CTRL from 2 to 1, a store a cycle on streams restarted under seq_only"
                          : "CTRL from 0 to 3, a store a cycle on streams of stride -5";
    longint page[40];
    int ids[$];
    int mark;
    longint from;
    longint written;
    c.threshold = 0;
    c.distance = 3;
    c.degree2 = 1'b0;
    apply_config(c);
    settle_requests();
    quiet_ctrl(1'b0, variant);

    // training while disabled, the three stores of a stream 40 cycles apart
    foreach (page[k])
      page[k] = fresh_page(k % 2);
    from = cyc + 2;
    for (int round = 0; round < 3; round++)
      foreach (page[k])
        void'(store_at(0, line_of(page[k], 5 + k + 15 - 5 * round), from + 40 * round + k));
    wait_stores_idle(10);
    wait_request_quiet(30, 500);
    mark = l2_log.size();

    // The write completes three pclk edges after this one, and the core takes the new word a pclk
    // period and a few clk cycles later, so the stores start a few cycles before the write ends.
    @(posedge pclk);
    from = cyc + longint'(3.0 * pclk_ns / period_ns) - 5;
    foreach (page[k])
      ids.push_back(store_at(0, line_of(page[k], 5 + k), from + k));
    cfg_written.enable = 1'b1;
    seq_only_written = !variant;
    apb_write(A_CTRL, ctrl_word(cfg_written));
    written = cyc;
    while (config_crossing)
      tick();
    live_settle(what);
    report_crossing(what, "the CTRL write", written);
    expect_back_to_back(ids, what);
    if (store_accepted[ids[0]] >= written)
      fail($sformatf("%s: the first store was accepted at cycle %0d, after the write completed at %0d", what,
                     store_accepted[ids[0]], written));
    if (switch_cycle() == cyc)
      fail($sformatf("%s: no store met the new word", what));

    // each stream asks for the new word's line or for nothing
    foreach (page[k]) begin
      int seen[$];
      int mixed = variant ? 6 + k : k;
      for (int i = mark; i < l2_log.size(); i++)
        if ((l2_log[i].line >> 6) == page[k])
          seen.push_back(int'(l2_log[i].line & 63));
      if (seen.size() > 1 || (seen.size() == 1 && seen[0] != (variant ? k : 4 + k)))
        fail($sformatf("%s: stream %0d at line %0d asked for %0d line%s, the first %0d%s, expected only %0d or nothing",
                       what, k, 5 + k, seen.size(), seen.size() == 1 ? "" : "s", seen[0],
                       seen[0] == mixed ? ", the candidate of a mixed word" : "", variant ? k : 4 + k));
    end
  endtask

  // Repeated lines under seq_only

  // Lets the requests of the stores so far leave and be granted, then snoops every pending line away
  task automatic settle_requests();
    wait_stores_idle(10);
    wait_request_quiet(30, 1000);
    while (model.inflight.size() != 0 || grant_queue.size() != 0)
      tick();
    release_pending();
  endtask

  // Single stores on lane 0, four cycles apart and after those given before, so that the
  // candidate queue never fills
  longint train_next = 0;

  task automatic train_lines(longint page, int lines[$]);
    if (train_next < cyc + 2)
      train_next = cyc + 2;
    foreach (lines[i]) begin
      void'(store_at(0, line_of(page, lines[i]), train_next));
      train_next += 4;
    end
  endtask

  function automatic void expect_pair(int first, int second, string what);
    if (store_accepted[first] != store_accepted[second])
      fail($sformatf("%s: the pair was split, lane 0 at %0d and lane 1 at %0d", what, store_accepted[first],
                     store_accepted[second]));
  endfunction

  // Stores given one a cycle must have been accepted one a cycle, or the case did not run as meant
  function automatic void expect_back_to_back(int ids[$], string what);
    for (int i = 1; i < ids.size(); i++)
      if (store_accepted[ids[i]] != store_accepted[ids[i - 1]] + 1) begin
        fail($sformatf("%s: stores %0d and %0d accepted %0d cycles apart, expected 1", what, i, i + 1,
                       store_accepted[ids[i]] - store_accepted[ids[i - 1]]));
        return;
      end
  endfunction

  // Eight stores a line, as a store queue sends an 8-byte stream, from line first on for the given
  // number of lines. On one lane every store has its own cycle. As merged pairs, lead stores go
  // alone on lane 0 first, so that with one lead some pairs straddle two lines.
  function automatic void byte_stream(int lane, longint page, int first, int step, int lines, int lead,
                                      bit paired, longint from, ref int ids[$]);
    int x[$];
    int at = 0;
    for (int i = 0; i < 8 * lines; i++)
      x.push_back(first + step * (i / 8));
    if (!paired) begin
      foreach (x[i])
        ids.push_back(store_at(lane, line_of(page, x[i]), from + i));
      return;
    end
    for (int i = 0; i < lead; i++)
      ids.push_back(store_at(0, line_of(page, x.pop_front()), from + at++));
    while (x.size() >= 2) begin
      ids.push_back(store_at(0, line_of(page, x.pop_front()), from + at));
      ids.push_back(store_at(1, line_of(page, x.pop_front()), from + at));
      at++;
    end
    if (x.size() > 0)
      ids.push_back(store_at(0, line_of(page, x.pop_front()), from + at));
  endfunction

  // Eight stores a line under seq_only. A repeated line keeps a stream of stride one line, so
  // the stream gains confidence once a line and runs ahead up to the distance.
  task automatic repeated_line_streams();
    spf_cfg_t c = CFG_DEFAULT;
    longint page;
    int ids[$];
    int mark;
    int expected[$];
    string what;

    c.threshold = 2;
    c.distance = 8;
    apply_config(c);
    if (!seq_only_written)
      write_seq_only(1'b1);
    release_pending();
    model.start_strict();

    // one lane, ascending and descending
    page = fresh_page(0);
    mark = l2_log.size();
    byte_stream(0, page, 8, 1, 8, 0, 1'b0, cyc + 4, ids);
    settle_requests();
    what = "eight stores a line on lane 0, lines 8 to 15, threshold 2, under seq_only";
    expect_back_to_back(ids, what);
    expected = '{11, 12, 13, 14, 15, 16, 17, 18, 19, 20, 21, 22, 23};
    expect_page_requests(page, mark, expected, what);

    page = fresh_page(1);
    mark = l2_log.size();
    ids.delete();
    byte_stream(1, page, 50, -1, 8, 0, 1'b0, cyc + 4, ids);
    settle_requests();
    what = "eight stores a line on lane 1, lines 50 down to 43, threshold 2, under seq_only";
    expect_back_to_back(ids, what);
    expected = '{46, 45, 44, 43, 42, 41, 40, 39, 38, 37, 36, 35};
    expect_page_requests(page, mark, expected, what);

    // merged pairs, each on one line, and with one lead store so that every fourth pair
    // straddles two lines
    page = fresh_page(0);
    mark = l2_log.size();
    ids.delete();
    byte_stream(0, page, 40, 1, 8, 1, 1'b1, cyc + 4, ids);
    settle_requests();
    what = "eight stores a line as merged pairs, one lead store, lines 40 to 47, threshold 2, under seq_only";
    for (int i = 1; i + 1 < ids.size(); i += 2)
      expect_pair(ids[i], ids[i + 1], what);
    expected = '{43, 44, 45, 46, 47, 48, 49, 50, 51, 52, 53, 54, 55};
    expect_page_requests(page, mark, expected, what);

    c.threshold = 3;
    apply_config(c);
    page = fresh_page(1);
    mark = l2_log.size();
    ids.delete();
    byte_stream(0, page, 20, 1, 8, 0, 1'b1, cyc + 4, ids);
    settle_requests();
    what = "eight stores a line as merged pairs, lines 20 to 27, threshold 3, under seq_only";
    for (int i = 0; i + 1 < ids.size(); i += 2)
      expect_pair(ids[i], ids[i + 1], what);
    expected = '{24, 25, 26, 27, 28, 29, 30, 31, 32, 33, 34, 35};
    expect_page_requests(page, mark, expected, what);
    model.strict_sequence = 1'b0;
  endtask

  // Streams of stride 3 and of one line, trained before seq_only is set, then stores on their last
  // lines under the bit: single stores, merged pairs, a pair in different halves with lane 0 in
  // half 1 and a merged pair on one of its entries in the next cycle, and a merged pair that
  // opens a stream over a stride-3 victim way. Threshold 0 and distance 8 throughout, degree 2
  // for the setup and the single stores, degree 1 for the pairs so that the queue never fills.
  task automatic repeated_line_restarts();
    spf_cfg_t c = CFG_DEFAULT;
    longint page_b1 = fresh_page(0);
    longint page_b2 = fresh_page(1);
    longint page_e = fresh_page(0);
    longint page_d[6];
    longint victim = fresh_page(1);
    longint newer = victim + 128;
    longint opened = victim + 256;
    int half_d[6] = '{1, 0, 1, 0, 1, 0};
    int ids[$];
    int mark;
    int expected[$];
    string what;

    foreach (page_d[i])
      page_d[i] = fresh_page(half_d[i]);
    c.threshold = 0;
    c.distance = 8;
    c.degree2 = 1'b1;
    apply_config(c);
    if (seq_only_written)
      write_seq_only(1'b0);
    release_pending();
    model.start_strict();

    // setup without the bit
    train_lines(page_b1, '{10, 13, 16});
    train_lines(page_b2, '{40, 37, 34});
    settle_requests();
    train_lines(page_e, '{26, 23, 20});
    train_lines(page_d[0], '{2, 5, 8});
    train_lines(page_d[1], '{30, 33, 36});
    settle_requests();
    train_lines(page_d[2], '{44, 47, 50});
    train_lines(page_d[3], '{1, 4, 7});
    train_lines(page_d[4], '{20, 21});
    train_lines(page_d[5], '{60, 59});
    settle_requests();
    train_lines(victim, '{10, 13, 16});
    settle_requests();
    train_lines(newer, '{40});
    settle_requests();

    write_seq_only(1'b1);
    mark = l2_log.size();

    // a merged pair on the last line but 15 of a stride -3 stream
    ids.delete();
    ids.push_back(store_at(0, line_of(page_e, 5), cyc + 2));
    ids.push_back(store_at(1, line_of(page_e, 5), cyc + 2));
    settle_requests();
    what = "stream at line 20, stride -3, then 5 and 5 as a merged pair under seq_only, threshold 0, degree 2";
    expect_pair(ids[0], ids[1], what);
    expected = '{4, 3, 2, 1};
    expect_page_requests(page_e, mark, expected, what);

    // stride-3 streams that see their last line, that line again and then one line on
    train_lines(page_b1, '{16, 16, 17});
    train_lines(page_b2, '{34, 34, 33});
    settle_requests();
    expected = '{17, 18, 19, 20, 21, 22};
    expect_page_requests(page_b1, mark, expected, "stream at line 16, stride 3, then 16, 16 and 17 under seq_only");
    expected = '{33, 32, 31, 30, 29, 28};
    expect_page_requests(page_b2, mark, expected, "stream at line 34, stride -3, then 34, 34 and 33 under seq_only");

    c.degree2 = 1'b0;
    apply_config(c);

    // Each round: a pair in different halves, then a merged pair on each entry in the next two
    // cycles. Round 0 has lane 0 in half 1 on stride-3 streams, round 1 merged pairs first on
    // stride-3 streams and lane 0 in half 0 last, round 2 the same as round 0 on streams of one line.
    for (int round = 0; round < 3; round++) begin
      longint a = page_d[2 * round];
      longint b = page_d[2 * round + 1];
      int id[6];
      longint from = cyc + 4;
      case (round)
        0: begin
          id[0] = store_at(0, line_of(a, 8), from);
          id[1] = store_at(1, line_of(b, 36), from);
          id[2] = store_at(0, line_of(b, 36), from + 1);
          id[3] = store_at(1, line_of(b, 37), from + 1);
          id[4] = store_at(0, line_of(a, 8), from + 2);
          id[5] = store_at(1, line_of(a, 8), from + 2);
        end
        1: begin
          id[0] = store_at(0, line_of(a, 50), from);
          id[1] = store_at(1, line_of(a, 50), from);
          id[2] = store_at(0, line_of(b, 11), from + 1);
          id[3] = store_at(1, line_of(b, 11), from + 1);
          id[4] = store_at(0, line_of(b, 11), from + 2);
          id[5] = store_at(1, line_of(a, 51), from + 2);
        end
        default: begin
          id[0] = store_at(0, line_of(a, 21), from);
          id[1] = store_at(1, line_of(b, 59), from);
          id[2] = store_at(0, line_of(b, 59), from + 1);
          id[3] = store_at(1, line_of(b, 58), from + 1);
          id[4] = store_at(0, line_of(a, 21), from + 2);
          id[5] = store_at(1, line_of(a, 40), from + 2);
        end
      endcase
      settle_requests();
      what = $sformatf("pairs in different halves and merged pairs in back-to-back cycles under seq_only, round %0d", round);
      for (int i = 0; i < 6; i += 2)
        if (store_accepted[id[i]] != store_accepted[id[i + 1]] || store_accepted[id[i]] != store_accepted[id[0]] + i / 2)
          fail($sformatf("%s: pair %0d accepted at %0d and %0d, expected both at %0d", what, i / 2,
                         store_accepted[id[i]], store_accepted[id[i + 1]], store_accepted[id[0]] + i / 2));
      case (round)
        0: begin
          expected = '{9, 10, 11};
          expect_page_requests(a, mark, expected, {what, ", stride 3 at line 8, then 8, then 8 and 8"});
          expected = '{37, 38, 39};
          expect_page_requests(b, mark, expected, {what, ", stride 3 at line 36, then 36, then 36 and 37"});
        end
        1: begin
          expected = '{51, 52, 53};
          expect_page_requests(a, mark, expected, {what, ", stride 3 at line 50, then 50 and 50, then 51"});
          expected = '{12, 13, 14};
          expect_page_requests(b, mark, expected, {what, ", stride 3 at line 7, then 11 and 11, then 11"});
        end
        default: begin
          expected = '{25, 26, 41};
          expect_page_requests(a, mark, expected, {what, ", stride 1 at line 21, then 21, then 21 and 40"});
          expected = '{56, 55, 54};
          expect_page_requests(b, mark, expected, {what, ", stride -1 at line 59, then 59, then 59 and 58"});
        end
      endcase
    end

    // A merged pair on one line of a new page takes the way of a stride-3 stream in its set. The
    // second store meets the new entry's stride of one line and keeps it. The set's other stream
    // must still hit, so a store on its last line asks for its frontier, 43, where a new entry
    // would ask for 41.
    ids.delete();
    ids.push_back(store_at(0, line_of(opened, 30), cyc + 2));
    ids.push_back(store_at(1, line_of(opened, 30), cyc + 2));
    settle_requests();
    what = "a new stream opened by 30 and 30 as a merged pair over a stride-3 victim under seq_only";
    expect_pair(ids[0], ids[1], what);
    expected = '{31, 32};
    expect_page_requests(opened, mark, expected, what);
    train_lines(newer, '{40});
    settle_requests();
    expected = '{43};
    expect_page_requests(newer, mark, expected, "the set's other stream, stride 1 at line 40, then 40 after the new stream took the stride-3 way");
    model.strict_sequence = 1'b0;
  endtask

  // A stride-3 stream stored on its last line every cycle while CTRL.seq_only is set. Before the
  // crossing the stores run out the stride-3 candidates, and from the first store that meets the
  // bit the stream restarts once and steps a line.
  task automatic repeated_line_crossing();
    spf_cfg_t c = CFG_DEFAULT;
    longint page = fresh_page(0);
    int ids[$];
    int mark;
    int expected[$];
    longint from;
    longint written;
    longint settled;
    string what = "stride 3 at line 16, then 16 every cycle across a CTRL write setting seq_only, then 17 and 18";

    c.threshold = 0;
    c.distance = 8;
    c.degree2 = 1'b1;
    apply_config(c);
    if (seq_only_written)
      write_seq_only(1'b0);
    release_pending();
    train_lines(page, '{10, 13, 16});
    settle_requests();
    mark = l2_log.size();
    from = cyc + 4;
    for (int i = 0; i < 160; i++)
      ids.push_back(store_at(0, line_of(page, 16), from + i));
    ids.push_back(store_at(0, line_of(page, 17), from + 160));
    ids.push_back(store_at(0, line_of(page, 18), from + 161));
    wait_until(from + 30);
    seq_only_written = 1'b1;
    apb_write(A_CTRL, ctrl_word(cfg_written));
    written = cyc;
    while (config_crossing)
      tick();
    settled = cyc;
    settle_requests();
    expect_back_to_back(ids, what);
    if (store_accepted[ids[0]] >= written || store_accepted[ids[159]] <= settled + 20)
      fail($sformatf("%s: the stores on line 16 ran from cycle %0d to %0d, not from before the write at %0d to well after the crossing at %0d",
                     what, store_accepted[ids[0]], store_accepted[ids[159]], written, settled));
    if (crossing_stores == 0)
      fail($sformatf("%s: no store was trained while the new value crossed", what));
    else
      $display("%s: %0d stores trained in the crossing window", what, crossing_stores);
    expected = '{28, 31, 34, 37, 40, 17, 18, 19, 20, 21, 22, 23, 24, 25, 26};
    expect_page_requests(page, mark, expected, what);
  endtask

  // Stores on the last line under seq_only: 8-byte streams, restarts of stride-3 streams, pairs
  // across the halves and a crossing of the bit with a store every cycle
  task automatic test_repeated_line();
    store_traffic = 1'b0;
    snoop_traffic = 1'b0;
    wait_stores_idle(4);
    wait_snoops_idle();
    l2_mode = L2_AUTO;
    l2_latency_min = 20;
    l2_latency_max = 20;
    l2_status_pct = '{100, 0, 0, 0};
    l2_reorder = 1'b0;
    l2_replay_pct = 0;
    l2_stray_pct = 0;
    store_gap_pct = 0;
    req_ready_pct = 100;
    rsp_ready_pct = 100;
    repeated_line_streams();
    repeated_line_restarts();
    repeated_line_crossing();
    finish_test();
  endtask

  // Runs one memory test with traffic offered throughout, and checks its result
  task automatic run_mbist(string what, bit inject = 1'b0, int macro = 0, int row = 0, bit apb_reset_during = 1'b0);
    logic [31:0] rdata;
    logic [31:0] start_word;
    logic [31:0] expected;
    int polls = 0;
    start_word = 32'h1 | (32'(inject) << 1) | (32'(macro) << 2) | (32'(row) << 8);
    if (inject && !(macro < 4 && row > 63))
      expected = 32'h1 | (32'h1 << (8 + macro)) | (32'(macro) << 16) | (32'(row) << 24);
    else
      expected = 32'h3;
    mbist_window = 1'b1;
    mbist_resumed = 1'b0;
    mbist_empty_cycle = -1;
    mbist_old_pending.delete();
    apb_write(A_MBIST_CTRL, start_word);

    // Edges are counted from the pclk edge that completed the write. A clk edge at the same instant
    // samples the request before it rises, so it is not the first.
    mbist_start_cycle = last_edge_time > apb_done_time ? cyc - 1 : cyc;
    mbist_lane_deadline = mbist_start_cycle + crossing_cycles();
    mbist_tracker_busy = model.inflight.size() != 0;
    mbist_tracker_emptied = mbist_start_cycle;
    mbist_snoop_ready_last = mbist_start_cycle;
    mbist_answer_last = -1;
    mbist_answers_held = 1'b0;
    mbist_last_store = -1;
    mbist_last_snoop = -1;
    mbist_started = 1'b1;
    apb_read(A_MBIST_CTRL, rdata);
    if (rdata != start_word)
      fail($sformatf("%s: MBIST_CTRL reads %h right after the start %h, expected busy and the fields as started", what, rdata, start_word));

    // a grant while the test runs is stray
    fork
      begin
        while (cyc - last_input_accept < 200 && mbist_window)
          tick();
        if (mbist_window)
          grant_at(rng.below(64), FOREIGN | 64'h5a5a5, 0, cyc + 1, 1'b0);
      end
    join_none

    // an APB reset in the middle of the test lets it run to its end
    if (apb_reset_during) begin
      while (cyc - last_input_accept < 300)
        tick();
      apb_reset(3);
      model.cfg = CFG_DEFAULT;
      model.seq_only = 1'b0;
      apb_read(A_MBIST_CTRL, rdata);
      if (!rdata[0])
        fail($sformatf("%s: MBIST_CTRL not busy after an APB reset in the middle of the test", what));
    end

    do begin
      wait_cycles(100);
      apb_read(A_MBIST_CTRL, rdata);
      if (++polls > 100) begin
        fail($sformatf("%s: memory BIST never finished", what));
        break;
      end
    end while (rdata[0]);
    apb_read(A_MBIST_STATUS, rdata);
    if (rdata != expected)
      fail($sformatf("%s: MBIST_STATUS %h, expected %h", what, rdata, expected));

    // The readies rise when the result is posted, before the APB side can read it
    if (!mbist_resumed)
      fail($sformatf("%s: done read at cycle %0d, and the readies had not risen after the test", what, cyc));
    else
      $display("%s: last store %0d and last snoop %0d edges after the start write, tracker empty at %0d, test started at %0d, readies high at %0d%s, %0d pending lines snooped again",
               what, mbist_last_store < 0 ? -1 : mbist_last_store - mbist_start_cycle,
               mbist_last_snoop < 0 ? -1 : mbist_last_snoop - mbist_start_cycle,
               mbist_tracker_emptied - mbist_start_cycle, mbist_test_start - mbist_start_cycle,
               mbist_resume_cycle - mbist_start_cycle, mbist_answers_held ? " (snp_rsp_ready low at times, so at the earliest)" : "",
               mbist_old_pending.size());
    mbist_started = 1'b0;
    mbist_window = 1'b0;

    // The model expects lines pending before the test to miss now, unless they were requested again
    foreach (mbist_old_pending[i])
      void'(snoop_at(mbist_old_pending[i], cyc + 1 + i));
  endtask

  task automatic test_mbist();
    spf_cfg_t c = CFG_DEFAULT;
    int id;
    c.threshold = 1;
    c.degree2 = 1'b1;
    apply_config(c);
    l2_latency_min = 10;
    l2_latency_max = 60;
    snoop_rate_pct = 100;
    new_streams();
    store_traffic = 1'b1;
    snoop_traffic = 1'b1;
    wait_cycles(1500);
    run_mbist("memory BIST under traffic");
    new_streams();
    wait_cycles(1000);

    // a fault injected in every macro, and at a stream-bank row that does not exist
    for (int macro = 0; macro < 9; macro++) begin
      int row = macro == 8 ? 70 : macro < 4 ? (37 * macro + 5) % 64 : (37 * macro + 5) % 128;
      run_mbist($sformatf("memory BIST with macro %0d row %0d injected", macro % 8, row), 1'b1, macro % 8, row);
      new_streams();
      wait_cycles(300);
    end
    run_mbist("memory BIST across an APB reset", 1'b0, 0, 0, 1'b1);
    new_streams();
    wait_cycles(600);

    // the L2 holds its grants until the block answers a snoop to another line
    store_traffic = 1'b0;
    snoop_traffic = 1'b0;
    wait_stores_idle(4);
    wait_snoops_idle();
    apply_config(burst_config());
    l2_mode = L2_HOLD;
    make_requests(6, 0, 1000);
    fork
      run_mbist("memory BIST with a grant held");
      begin
        wait_cycles(150);
        id = snoop_at(FOREIGN | 64'h777, 0);
        release_on_answer = id;
        wait (release_on_answer < 0);
        l2_mode = L2_AUTO;
        wait_cycles(300);
        traffic_half = 1;
        new_streams();
        store_traffic = 1'b1;
        snoop_traffic = 1'b1;
      end
    join

    // The posted result holds while stores retrain half 1 only, which leaves stream banks 0 and 1 at
    // the zeros that the test wrote
    for (int i = 0; i < 4; i++) begin
      wait_cycles(250);
      apb_expect(A_MBIST_STATUS, 32'h3, "MBIST_STATUS while the tables train again");
    end
    traffic_half = -1;

    // a core reset alone keeps the result, and one during a test cancels it
    store_traffic = 1'b0;
    snoop_traffic = 1'b0;
    wait_stores_idle(4);
    wait_snoops_idle();
    core_reset(5, 1'b0);
    apb_expect(A_MBIST_STATUS, 32'h3, "MBIST_STATUS after a core reset alone");
    foreach (l2_stale[i])
      grant_at(l2_stale[i].tag, l2_stale[i].line, rng.below(4), cyc + 2 + i, 1'b0);
    l2_stale.delete();
    mbist_started_in_reset();
    mbist_cancelled();
    mbist_cancelled_in_quiesce();
    new_streams();
    store_traffic = 1'b1;
    snoop_traffic = 1'b1;
    wait_cycles(600);
    finish_test();
  endtask

  // A core reset during a memory test cancels it. The test injects a fault at pending bank 2 row
  // 40, which the reads of the second March element find, and rst_n falls about 400 cycles after
  // the start, in the third element. The controller must read idle soon after, MBIST_STATUS must
  // read 0 and not the failures found so far, and a store and a snoop offered at once are taken.
  task automatic mbist_cancelled();
    string what = "memory BIST cancelled by a core reset";
    logic [31:0] rdata;
    int polls = 0;
    int first_st;
    int first_snp;
    drain();
    mbist_window = 1'b1;
    apb_write(A_MBIST_CTRL, 32'h1 | (32'h1 << 1) | (32'd6 << 2) | (32'd40 << 8));
    wait_cycles(400);
    apb_read(A_MBIST_CTRL, rdata);
    if (!rdata[0])
      fail($sformatf("%s: MBIST_CTRL reads %h before the reset, expected busy", what, rdata));
    core_reset(5, 1'b0);
    mbist_window = 1'b0;
    first_st = store_at(0, line_of(fresh_page(0), 7), 0);
    first_snp = snoop_at(FOREIGN | 64'h2468, 0);
    do begin
      apb_read(A_MBIST_CTRL, rdata);
      if (++polls > 20) begin
        fail($sformatf("%s: MBIST_CTRL still busy %0d reads after the reset", what, polls));
        break;
      end
    end while (rdata[0]);
    apb_expect(A_MBIST_STATUS, 32'h0, what);
    if (!store_accepted.exists(first_st) || !snoop_accepted.exists(first_snp) ||
        store_accepted[first_st] - last_reset_edge > 16 || snoop_accepted[first_snp] - last_reset_edge > 16)
      fail($sformatf("%s: the store and the snoop offered after the reset were not taken within 16 edges", what));
    l2_stale.delete();
  endtask

  // A start written while rst_n is low never runs. The result of the last test reads 3 before it,
  // and afterwards MBIST_CTRL must read idle, MBIST_STATUS 0, and the lanes and the snoop port take
  // what they are offered at once.
  task automatic mbist_started_in_reset();
    string what = "memory BIST start written during a core reset";
    logic [31:0] rdata;
    int first_st;
    int first_snp;
    drain();
    apb_expect(A_MBIST_STATUS, 32'h3, {what, ", before it"});
    mbist_window = 1'b1;
    fork
      core_reset(60, 1'b0);
      begin
        wait (rst_n == 1'b0);
        apb_write(A_MBIST_CTRL, 32'h1);
        if (rst_n !== 1'b0)
          fail($sformatf("%s: the write completed after the reset", what));
      end
    join
    mbist_window = 1'b0;
    wait_cycles(20);
    apb_read(A_MBIST_CTRL, rdata);
    if (rdata[0])
      fail($sformatf("%s: MBIST_CTRL reads %h after the reset, expected idle", what, rdata));
    apb_expect(A_MBIST_STATUS, 32'h0, what);
    first_st = store_at(1, line_of(fresh_page(1), 9), 0);
    first_snp = snoop_at(FOREIGN | 64'h1357, 0);
    wait_cycles(16);
    if (!store_accepted.exists(first_st) || !snoop_accepted.exists(first_snp))
      fail($sformatf("%s: a store and a snoop offered after it were not taken within 16 cycles", what));
    foreach (l2_stale[i])
      grant_at(l2_stale[i].tag, l2_stale[i].line, rng.below(4), cyc + 2 + i, 1'b0);
    l2_stale.delete();
  endtask

  // A core reset in the quiesce, while the L2 owes grants, cancels the test before its first
  // March element. MBIST_CTRL must read idle soon after and MBIST_STATUS 0.
  task automatic mbist_cancelled_in_quiesce();
    string what = "memory BIST cancelled in its quiesce by a core reset";
    logic [31:0] rdata;
    int polls = 0;
    drain();
    l2_mode = L2_MANUAL;
    make_requests(2, 0, 500);
    mbist_window = 1'b1;
    apb_write(A_MBIST_CTRL, 32'h1);
    wait_cycles(40);
    apb_read(A_MBIST_CTRL, rdata);
    if (!rdata[0])
      fail($sformatf("%s: MBIST_CTRL reads %h with %0d grants owed, expected busy", what, rdata, l2_open.size()));
    core_reset(5, 1'b0);
    mbist_window = 1'b0;
    do begin
      apb_read(A_MBIST_CTRL, rdata);
      if (++polls > 20) begin
        fail($sformatf("%s: MBIST_CTRL still busy %0d reads after the reset", what, polls));
        break;
      end
    end while (rdata[0]);
    apb_expect(A_MBIST_STATUS, 32'h0, what);
    l2_mode = L2_AUTO;
    foreach (l2_stale[i])
      grant_at(l2_stale[i].tag, l2_stale[i].line, rng.below(4), cyc + 2 + i, 1'b0);
    l2_stale.delete();
    wait_cycles(20);
  endtask

  // DR-9: the table rates at the macros' enables against those from the port events. The window's
  // edges cut a few pipelined accesses either way, and the sweep takes the pending-table read cycles
  // that no snoop or store lookup wants, which the ports do not show.
  function automatic void check_macro_rates(longint window_cycles);
    real cycles = real'(window_cycles);
    real stream_reads = real'(stream_macro_reads) / (4.0 * cycles);
    real stream_writes = real'(stream_macro_writes) / (4.0 * cycles);
    real pending_reads = real'(pending_macro_reads) / (4.0 * cycles);
    real pending_writes = real'(pending_macro_writes) / (4.0 * cycles);
    real port_stream = real'(2 * window_trained) / (4.0 * cycles);
    real port_pending_reads = real'(window_pending_reads) / cycles;
    real port_pending_writes = real'(window_requests) / (4.0 * cycles);

    // The monitors reach inside the register files, so they stand in a file of
    // their own that only the project's macro-rate run compiles in.
    if (macro_monitors == 0) begin
      $display("note: no macro monitor in this run, so the macro rates are not measured");
      return;
    end
    if (macro_monitors != 8)
      fail($sformatf("%0d register files found for the macro rates, expected 8", macro_monitors));
    $display("FIGURE stream_macro_reads_per_cycle %0.3f", stream_reads);
    $display("FIGURE stream_macro_writes_per_cycle %0.3f", stream_writes);
    $display("FIGURE pending_macro_reads_per_cycle %0.3f", pending_reads);
    $display("FIGURE pending_macro_writes_per_cycle %0.3f", pending_writes);
    $display("window accesses at the macros: stream %0d reads and %0d writes, pending %0d reads and %0d writes; from the ports: %0d trained stores, %0d pending lookups, %0d requests",
             stream_macro_reads, stream_macro_writes, pending_macro_reads, pending_macro_writes, window_trained,
             window_pending_reads, window_requests);
    if (stream_reads < port_stream - MACRO_RATE_SLACK || stream_reads > port_stream + MACRO_RATE_SLACK)
      fail($sformatf("stream banks read %0.4f times a cycle at the macros, %0.4f from the trained stores", stream_reads, port_stream));
    if (stream_writes < port_stream - MACRO_RATE_SLACK || stream_writes > port_stream + MACRO_RATE_SLACK)
      fail($sformatf("stream banks written %0.4f times a cycle at the macros, %0.4f from the trained stores", stream_writes, port_stream));
    if (pending_reads < port_pending_reads - MACRO_RATE_SLACK || pending_reads > 1.0)
      fail($sformatf("pending banks read %0.4f times a cycle at the macros, %0.4f from the lookups seen at the ports",
                     pending_reads, port_pending_reads));
    if (pending_writes < port_pending_writes - MACRO_RATE_SLACK || pending_writes > port_pending_writes + MACRO_RATE_SLACK)
      fail($sformatf("pending banks written %0.4f times a cycle at the macros, %0.4f from the requests", pending_writes,
                     port_pending_writes));
  endfunction

  // Test mode: traffic with test_mode high, then scan_en for a while, which loses the state of both
  // domains. The neighbours offer nothing from the first scan_en cycle, scan_en falls, then
  // test_mode, and both resets follow. Round 0 asserts rst_n first and ends the APB reset last, and
  // an access comes in the first cycle after it. Round 1 asserts preset_n first and ends the core
  // reset last, and the counters must read zero before any traffic.
  task automatic test_test_mode();
    spf_cfg_t c = CFG_DEFAULT;
    longint value[20];
    c.threshold = 0;
    c.distance = 4;
    c.degree2 = 1'b1;
    c.throttle_interval = 1;
    c.throttle_burst = 3;
    for (int round = 0; round < 2; round++) begin
      apply_config(c);
      l2_mode = L2_AUTO;
      l2_latency_min = 20;
      l2_latency_max = 160;
      l2_status_pct = '{85, 5, 5, 5};
      store_gap_pct = 20;
      req_ready_pct = 85;
      rsp_ready_pct = 90;
      snoop_rate_pct = 30;
      new_streams();
      store_traffic = 1'b1;
      snoop_traffic = 1'b1;
      wait_cycles(400);

      // test mode with scan_en low changes nothing at the ports
      #(period_ns * (0.2 + 0.6 * real'(rng.below(100)) / 100.0));
      test_mode = 1'b1;
      write_seq_only(1'b1);
      wait_cycles(800);
      if (round == 0) begin
        run_mbist("memory BIST in test mode", 1'b1, 5, 17);
        new_streams();
      end else begin
        c.distance = 6;
        apply_config(c);
      end
      wait_cycles(600);

      // a snapshot of the traffic, which both resets must clear
      read_counters(value);
      if (value[C_STORES] == 0)
        fail($sformatf("test mode round %0d: no store counted before scan_en", round));
      scan_and_leave(round);
      c.distance = 4;

      // A memory test after both resets leaves every COUNTER word at 0 until the next snapshot
      if (round == 0) begin
        run_mbist("memory BIST after leaving test mode");
        expect_snapshot("after a memory test that followed both resets, before any snapshot");
      end
    end
    finish_test();
  endtask

  function automatic void offer_now();
    if (lane0_queue.size() > 0) begin
      st0_valid = 1'b1;
      st0_data = lane0_queue[0].data;
    end
    if (lane1_queue.size() > 0) begin
      st1_valid = 1'b1;
      st1_data = lane1_queue[0].data;
    end
    if (snoop_queue.size() > 0) begin
      snp_req_valid = 1'b1;
      snp_req_data = snoop_queue[0].data;
    end
  endfunction

  // Both resets together leave the registers as at power-up, the snapshots included
  task automatic expect_reset_registers(string what);
    apb_expect(A_ID, ID_VALUE, what);
    expect_config(CFG_DEFAULT, what);
    apb_expect(A_MBIST_CTRL, 32'h0, what);
    apb_expect(A_MBIST_STATUS, 32'h0, what);
    apb_expect(A_SNAPSHOT, 32'h0, what);
    last_snapshot = '{default: 0};
    expect_snapshot(what);
  endtask

  task automatic scan_and_leave(int round);
    longint value[20];
    int in_flight = model.inflight.size();
    int held_lines = 0;
    int owed = 0;
    int first_st;
    int first_snp;
    longint offered;
    request_t stale[$];

    // lines in flight, lines pending and grants that the L2 still owes
    foreach (model.pending[line])
      if (model.is_pending(line))
        held_lines++;
    foreach (grant_queue[i])
      if (grant_queue[i].own)
        owed++;
    if (in_flight == 0 || held_lines == 0 || owed == 0)
      fail($sformatf("test mode round %0d: %0d lines in flight, %0d pending and %0d grants owed when scan_en rises, expected some of each",
                     round, in_flight, held_lines, owed));

    // The first scan_en cycle: every offer is withdrawn at once, and the state is lost
    tick();
    #(period_ns * 0.3);
    scan_en = 1'b1;
    test_hold = 1'b1;
    store_traffic = 1'b0;
    snoop_traffic = 1'b0;
    lane0_queue.delete();
    lane1_queue.delete();
    snoop_queue.delete();
    st0_valid = 1'b0;
    st1_valid = 1'b0;
    snp_req_valid = 1'b0;
    if (l2_fill_valid && grant_shown.own)
      grant_queue.push_back(grant_shown);
    l2_fill_valid = 1'b0;
    req_ready_pct = 0;
    rsp_ready_pct = 0;
    req_ready_drive = 1'b0;
    rsp_ready_drive = 1'b0;
    cancel_core();
    for (int i = 0; i < 40; i++) begin
      scan_in = 8'(rng.below(256));
      tick();
    end
    scan_en = 1'b0;
    scan_in = '0;
    wait_cycles(3);
    #(period_ns * 0.4);
    test_mode = 1'b0;
    wait_cycles(3);

    // both resets, in the round's order
    if (round == 0) begin
      // The resets overlap by the interface's minimum: rst_n rises a third of a period after the
      // fourth clk edge that follows the fall of preset_n.
      clear_of_clk_edge();
      rst_n = 1'b0;
      #(pclk_ns * 1.3);
      @(posedge clk);
      #(clk_rise_period * 0.3);
      preset_n = 1'b0;
      repeat (4) @(posedge clk);
      #(clk_rise_period * 0.3);
      rst_n = 1'b1;
      #(pclk_ns * 2.7);
      preset_n = 1'b1;
    end else begin
      @(posedge pclk);
      #(pclk_ns * 0.4);
      preset_n = 1'b0;
      #(pclk_ns * 1.6);
      clear_of_clk_edge();
      rst_n = 1'b0;
      #(pclk_ns * 3.1);
      preset_n = 1'b1;
      #(pclk_ns * 2.4);
      clear_of_clk_edge();
      rst_n = 1'b1;
    end

    // The block leaves test mode as after power-up, with the defaults in place at once
    if (config_crossing)
      end_crossing();
    cfg_written = CFG_DEFAULT;
    seq_only_written = 1'b0;
    model.cfg = CFG_DEFAULT;
    model.seq_only = 1'b0;
    throttle_free = 1'b1;
    req_ready_pct = 100;
    rsp_ready_pct = 100;
    stale = l2_stale;
    l2_stale.delete();

    if (round == 0) begin
      // a store on each lane and a snoop in the first cycle after the later reset, and an APB
      // access in its first pclk cycle
      first_st = store_at(0, line_of(fresh_page(0), 9), 0);
      void'(store_at(1, line_of(fresh_page(1), 9), 0));
      first_snp = snoop_at(FOREIGN | 64'h4321, 0);
      offered = cyc;
      offer_now();
      test_hold = 1'b0;
      expect_reset_registers("after test mode, the core reset ending first");
      if (store_accepted[first_st] != offered + 1 || snoop_accepted[first_snp] != offered + 1)
        fail($sformatf("the store and snoop offered in the first cycle after test mode were accepted at edges %0d and %0d after it, expected the first",
                       store_accepted[first_st] - offered, snoop_accepted[first_snp] - offered));
      foreach (stale[i])
        grant_at(stale[i].tag, stale[i].line, rng.below(4), cyc + rng.range(1, 300), 1'b0);
      expect_default_training("after test mode, the core reset ending first");
    end else begin
      // nothing offered yet: defaults, zero counters, then the stale grants, all stray
      wait_cycles(4);
      test_hold = 1'b0;
      expect_reset_registers("after test mode, the APB reset ending first");
      read_counters(value);
      foreach (value[i])
        if (value[i] != 0)
          fail($sformatf("counter %0d (%s) reads %0d after test mode and both resets, expected 0", i, counter_name(i), value[i]));
      foreach (stale[i])
        grant_at(stale[i].tag, stale[i].line, rng.below(4), cyc + 2 + i, 1'b0);
      wait_cycles(stale.size() + 20);
      read_counters(value);
      if (value[C_GRANTS] != stale.size() || value[C_STRAY] != stale.size())
        fail($sformatf("%0d grants and %0d stray after %0d stale grants following test mode", value[C_GRANTS],
                       value[C_STRAY], stale.size()));
      expect_default_training("after test mode, the APB reset ending first");
    end
    $display("test mode round %0d: %0d requests in flight, %0d lines pending and %0d grants owed when scan_en rose, %0d stale grants sent",
             round, in_flight, held_lines, owed, stale.size());

    // traffic on the defaults, then the configuration written again
    new_streams();
    store_traffic = 1'b1;
    snoop_traffic = 1'b1;
    wait_cycles(800);
  endtask

  // The power virus: a new stream on both lanes every cycle and a snoop every cycle
  task automatic test_workload();
    spf_cfg_t c = CFG_DEFAULT;
    longint window_start;
    longint window_cycles = 4000;
    longint start;
    real issue;
    c.threshold = 0;
    // ageing with an epoch of 2^21 cycles keeps the sweep reading without dropping a line
    c.max_age = 1;
    c.epoch_shift = 15;
    apply_config(c);
    l2_latency_min = 64;
    l2_latency_max = 64;
    req_ready_pct = 100;
    rsp_ready_pct = 100;
    page_base = longint'(rng.next() & 64'h3ff) << 23;
    collect_targets = 1'b1;
    start = cyc + 2;
    fork
      begin
        // The line steps through the pending sets every cycle and the partial tag every 32 cycles,
        // so no two candidates within 512 cycles share a set and partial tag
        for (longint n = 0; n < 4400; n++) begin
          longint page0 = page_base + (n << 5) + (((n / 32) % 16) << 1);
          int x = 2 * int'(n % 32);
          void'(store_at(0, line_of(page0, x), start + n));
          void'(store_at(1, line_of(page0 + 1, x), start + n));
          tick();
        end
      end
      begin
        for (longint n = 0; n < 4400; n++) begin
          longint line = -1;
          while (snoop_targets.size() > 0 && line < 0) begin
            line = snoop_targets.pop_front();
            if (!model.is_pending(line))
              line = -1;
          end
          if (line < 0) begin
            line = model.pick_pending(rng.below(1000));
            if (line >= 0)
              line = line ^ FOREIGN;
          end
          if (line < 0) begin
            line = model.pick_inflight(rng.below(1000));
            line = line < 0 ? FOREIGN | longint'(rng.next() & 64'hfffffff) : line ^ FOREIGN;
          end
          void'(snoop_at(line, start + n + 1));
          tick();
        end
      end
      begin
        wait_until(start + 300);
        window_start = cyc;
        window_on = 1'b1;
        window_requests = 0;
        window_trained = 0;
        window_pending_reads = 0;
        window_snoops = 0;
        window_max_outstanding = 0;
        macro_window = 1'b1;
        wait_until(window_start + window_cycles);
        window_on = 1'b0;
        macro_window = 1'b0;
      end
    join
    finish_test();
    issue = real'(window_requests) * 1000.0 / real'(window_cycles);
    $display("FIGURE issue_per_kcycle %0.1f", issue);
    $display("FIGURE tracker_entries %0d", window_max_outstanding);
    // each trained store reads and writes both ways of its half, two banks of four
    $display("FIGURE stream_bank_reads_per_cycle %0.3f", real'(2 * window_trained) / real'(4 * window_cycles));
    $display("FIGURE stream_bank_writes_per_cycle %0.3f", real'(2 * window_trained) / real'(4 * window_cycles));
    // a filter hit reads all four pending banks, and a request writes the bank of its way
    $display("FIGURE pending_bank_reads_per_cycle %0.3f", real'(window_pending_reads) / real'(window_cycles));
    $display("FIGURE pending_bank_writes_per_cycle %0.3f", real'(window_requests) / real'(4 * window_cycles));
    $display("FIGURE snoops_per_cycle %0.3f", real'(window_snoops) / real'(window_cycles));
    check_macro_rates(window_cycles);
    $display("FIGURE window_start_ns %0.1f", real'(window_start) * period_ns);
    $display("FIGURE window_end_ns %0.1f", real'(window_start + window_cycles) * period_ns);
    $display("FIGURE cycles %0d", cyc);
    if (window_max_outstanding > 0)
      $display("issue rate against depth over 64 cycles: %0.1f %%", issue * 6.4 / real'(window_max_outstanding));
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_cycles=%d", max_cycles));
    rng = new(longint'(seed));
    model = new();
    page_base = longint'(rng.next() & 64'h3ff_ffff) << 6;
    new_streams();
    fork
      traffic_process();
    join_none
    first_reset();
    $display("test %s, seed %0d, clk %0.4f ns, pclk %0.3f ns at phase %0.4f", test_name, seed, period_ns, pclk_ns, pclk_phase);

    // a run may chain tests, with commas between their names
    begin
      automatic int from = 0;
      for (int i = 0; i <= test_name.len(); i++)
        if (i == test_name.len() || test_name[i] == ",") begin
          run_test(test_name.substr(from, i - 1));
          from = i + 1;
        end
    end
    verdict();
  end

  task automatic run_test(string name);
    case (name)
      "random": test_random();
      "ordering": test_ordering();
      "lane_order": test_lane_order();
      "retrain": test_retrain();
      "snoop_pressure": test_snoop_pressure();
      "resets": begin
        test_apb_reset();
        test_stale_free_entries();
        test_core_reset();
        resets_one_after_other();
        finish_test();
      end
      "config": test_config();
      "seq_only": test_seq_only();
      "seq_only_live": test_seq_only_live();
      "repeated_line": test_repeated_line();
      "mbist": test_mbist();
      "workload": test_workload();
      "test_mode": test_test_mode();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

endmodule
