// Four-state check of the clk and pclk crossings, with unsettled sources
//
// Every change of a crossing's source register turns the bits that change to
// X for one clk period, and the core's configuration register and the APB read
// data must never take X once both resets have ended after power-up.
module spf_crossing_tb;
  timeunit 1ps;
  timeprecision 1ps;

  import spf_pkg::*;

  localparam logic [11:0] A_ID = 12'h000;
  localparam logic [11:0] A_CTRL = 12'h004;
  localparam logic [11:0] A_DETECT = 12'h008;
  localparam logic [11:0] A_THROTTLE = 12'h00C;
  localparam logic [11:0] A_AGE = 12'h010;
  localparam logic [11:0] A_MBIST_CTRL = 12'h020;
  localparam logic [11:0] A_MBIST_STATUS = 12'h024;
  localparam logic [11:0] A_SNAPSHOT = 12'h030;
  localparam logic [11:0] A_COUNTER0 = 12'h100;
  localparam logic [31:0] ID_VALUE = 32'h53504601;

  // clocks
  // clk rises at every multiple of its period and pclk at its phase plus every
  // multiple of 10 ns, so the bench can place each event against both.
  real    period_ns = 1.1111;
  real    pclk_phase = 0.37;
  string  cases = "all";
  longint clk_ps;
  longint pclk_ps = 10000;
  longint pclk_first_ps;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic preset_n = 1'b0;
  bit   clocks_set = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("pclk_phase=%f", pclk_phase));
    void'($value$plusargs("cases=%s", cases));
    if (pclk_phase < 0.0 || pclk_phase >= 1.0)
      $fatal(1, "pclk_phase %f lies outside [0, 1)", pclk_phase);
    clk_ps = longint'($floor(period_ns * 1000.0 + 0.5));
    pclk_first_ps = longint'($floor(pclk_phase * real'(pclk_ps) + 0.5));
    if (pclk_first_ps == 0) pclk_first_ps = pclk_ps;
    clocks_set = 1'b1;
    fork
      for (longint n = 1; ; n++) begin
        #(n * clk_ps - $time) clk = 1'b1;
        #(clk_ps / 2) clk = 1'b0;
      end
      for (longint n = 0; ; n++) begin
        #(pclk_first_ps + n * pclk_ps - $time) pclk = 1'b1;
        #(pclk_ps / 2) pclk = 1'b0;
      end
    join_none
  end

  // edge arithmetic
  function automatic longint clk_time(longint index);
    return index * clk_ps;
  endfunction

  function automatic longint clk_after(longint t);
    return t / clk_ps + 1;
  endfunction

  function automatic longint pclk_time(longint index);
    return pclk_first_ps + index * pclk_ps;
  endfunction

  function automatic longint pclk_after(longint t);
    if (t < pclk_first_ps) return 0;
    return (t - pclk_first_ps) / pclk_ps + 1;
  endfunction

  function automatic string ns(longint t);
    return $sformatf("%0.3f ns", real'(t) / 1000.0);
  endfunction

  // The first time from t on that keeps a fifth of a clk period from every
  // rising edge of either clock, for the resets' asynchronous edges.
  function automatic longint clear_of_edges(longint t);
    longint margin = clk_ps / 5;
    longint to_clk;
    longint to_pclk;
    forever begin
      to_clk = t % clk_ps;
      to_pclk = (t - pclk_first_ps + 1000 * pclk_ps) % pclk_ps;
      if (to_clk >= margin && clk_ps - to_clk >= margin && to_pclk >= margin && pclk_ps - to_pclk >= margin)
        return t;
      t += 10;
    end
  endfunction

  task automatic wait_until(longint t);
    if (t < $time) $fatal(1, "bench schedule: %s lies in the past at %s", ns(t), ns($time));
    #(t - $time);
  endtask

  // design
  logic                   st0_valid = 1'b0;
  logic [ST_DATA_W-1:0]   st0_data = '0;
  logic                   st0_ready;
  logic                   st1_ready;
  logic                   l2_req_valid;
  logic [REQ_DATA_W-1:0]  l2_req_data;
  logic                   l2_fill_ready;
  logic                   snp_req_ready;
  logic                   snp_rsp_valid;
  logic [SNP_RSP_W-1:0]   snp_rsp_data;
  logic                   apb_psel = 1'b0;
  logic                   apb_penable = 1'b0;
  logic                   apb_pwrite = 1'b0;
  logic [11:0]            apb_paddr = '0;
  logic [31:0]            apb_pwdata = '0;
  logic [31:0]            apb_prdata;
  logic                   apb_pready;
  logic                   apb_pslverr;
  logic [7:0]             scan_out;

  spf dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .preset_n      (preset_n),
    .st0_valid     (st0_valid),
    .st0_ready     (st0_ready),
    .st0_data      (st0_data),
    .st1_valid     (1'b0),
    .st1_ready     (st1_ready),
    .st1_data      ('0),
    .l2_req_valid  (l2_req_valid),
    .l2_req_ready  (1'b1),
    .l2_req_data   (l2_req_data),
    .l2_fill_valid (1'b0),
    .l2_fill_ready (l2_fill_ready),
    .l2_fill_data  ('0),
    .snp_req_valid (1'b0),
    .snp_req_ready (snp_req_ready),
    .snp_req_data  ('0),
    .snp_rsp_valid (snp_rsp_valid),
    .snp_rsp_ready (1'b1),
    .snp_rsp_data  (snp_rsp_data),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  // verdict
  string case_name = "power-up";
  int    cases_run = 0;
  int    windows = 0;

  task automatic fail(string message);
    $error("crossing check failed");
    $display("CROSSING FAIL %s at %s in case %s", message, ns($time), case_name);
    $finish;
  endtask

  // unsettled sources
  // The bits that change go to X at once and get their new value back 1 ps
  // before the next clk edge, so the source's own clk-side logic reads it
  // settled as its timing allows. Releasing keeps the forced value, which is
  // therefore the register's new value.
  `define UNSETTLED(LABEL, PATH, WIDTH) \
    initial begin : LABEL \
      logic [WIDTH-1:0] previous; \
      logic [WIDTH-1:0] settled; \
      logic [WIDTH-1:0] moving; \
      if ($bits(dut.PATH) != WIDTH) $fatal(1, "%s has %0d bits", `"PATH`", $bits(dut.PATH)); \
      wait (clocks_set); \
      previous = dut.PATH; \
      forever begin \
        @(dut.PATH); \
        settled = dut.PATH; \
        moving = settled ^ ((previous ^ settled) & {WIDTH{1'bx}}); \
        force dut.PATH = moving; \
        windows++; \
        #1; \
        if (dut.PATH !== moving) fail($sformatf("bench: %s did not take X", `"PATH`")); \
        #(clk_ps - 2); \
        force dut.PATH = settled; \
        release dut.PATH; \
        previous = settled; \
      end \
    end

  `UNSETTLED(held_seq_only, u_apb.held_seq_only, 1)
  `UNSETTLED(held_enable, u_apb.held_enable, 1)
  `UNSETTLED(held_threshold, u_apb.held_threshold, 3)
  `UNSETTLED(held_distance, u_apb.held_distance, 6)
  `UNSETTLED(held_degree2, u_apb.held_degree2, 1)
  `UNSETTLED(held_throttle_interval, u_apb.held_throttle_interval, 8)
  `UNSETTLED(held_throttle_burst, u_apb.held_throttle_burst, 4)
  `UNSETTLED(held_max_age, u_apb.held_max_age, 4)
  `UNSETTLED(held_epoch_shift, u_apb.held_epoch_shift, 4)
  `UNSETTLED(snapshot, u_counters.snapshot, NUM_COUNTERS * 32)
  `UNSETTLED(snapshot_valid, u_counters.snapshot_valid, 1)
  `UNSETTLED(status_done, u_mbist.status_done, 1)
  `UNSETTLED(status_fail, u_mbist.status_fail, 8)
  `UNSETTLED(status_first_macro, u_mbist.status_first_macro, 3)
  `UNSETTLED(status_first_row, u_mbist.status_first_row, 7)

  // destinations
  bit armed = 1'b0;

  always @(dut.u_apb.cfg)
    if (armed && $isunknown(dut.u_apb.cfg)) fail($sformatf("cfg took X (%h)", dut.u_apb.cfg));

  always @(apb_prdata)
    if (armed && $isunknown(apb_prdata)) fail($sformatf("apb_prdata took X (%h)", apb_prdata));

  // APB master
  // Signals change after a pclk edge and are sampled at the falling edge. A
  // transfer's setup phase ends at the edge after its start, where the read
  // data is captured unless the block waits, and a write completes one edge
  // later.
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, input longint start_edge = -1);
    int waits = 0;
    if (start_edge >= 0) wait_until(pclk_time(start_edge) - 1);
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= data;
    @(posedge pclk);
    apb_penable <= 1'b1;
    do begin
      @(negedge pclk);
      waits++;
    end while (apb_pready !== 1'b1 && waits < 64);
    if (apb_pready !== 1'b1) fail($sformatf("no apb_pready within 64 pclk cycles at %h", address));
    if (apb_pslverr !== 1'b0) fail($sformatf("apb_pslverr at %h", address));
    read_data = apb_prdata;
    @(posedge pclk);
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data, longint start_edge = -1);
    logic [31:0] unused;
    apb_transfer(1'b1, address, data, unused, start_edge);
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, input longint start_edge = -1);
    apb_transfer(1'b0, address, 32'd0, data, start_edge);
  endtask

  task automatic expect_read(logic [11:0] address, logic [31:0] expected);
    logic [31:0] data;
    apb_read(address, data);
    if (data !== expected) fail($sformatf("read of %h gave %h, expected %h", address, data, expected));
  endtask

  // configuration registers as the APB side holds them
  function automatic logic [31:0] held_word(logic [11:0] address);
    logic [31:0] word = '0;
    unique case (address)
      A_CTRL: word = {30'd0, dut.u_apb.held_seq_only, dut.u_apb.held_enable};
      A_DETECT: word = {15'd0, dut.u_apb.held_degree2, 2'd0, dut.u_apb.held_distance, 5'd0, dut.u_apb.held_threshold};
      A_THROTTLE: word = {20'd0, dut.u_apb.held_throttle_burst, dut.u_apb.held_throttle_interval};
      default: word = {20'd0, dut.u_apb.held_epoch_shift, 4'd0, dut.u_apb.held_max_age};
    endcase
    return word;
  endfunction

  function automatic logic [31:0] field_mask(logic [11:0] address);
    unique case (address)
      A_CTRL: return 32'h0000_0003;
      A_DETECT: return 32'h0001_3F07;
      A_THROTTLE: return 32'h0000_0FFF;
      default: return 32'h0000_0F0F;
    endcase
  endfunction

  function automatic string register_name(logic [11:0] address);
    unique case (address)
      A_CTRL: return "ctrl";
      A_DETECT: return "detect";
      A_THROTTLE: return "throttle";
      default: return "age";
    endcase
  endfunction

  // The core's register must equal the held registers once a write or a
  // reset has crossed.
  task automatic expect_cfg(spf_cfg_t expected);
    if (dut.u_apb.cfg !== expected) fail($sformatf("cfg %h, expected %h", dut.u_apb.cfg, expected));
  endtask

  task automatic settle();
    repeat (8) @(posedge pclk);
    repeat (4) @(posedge clk);
  endtask

  // resets
  int stores_since_reset = 0;

  task automatic set_core_reset(logic level, longint not_before = 0);
    wait_until(clear_of_edges(not_before > $time ? not_before : $time));
    rst_n = level;
    if (!level) stores_since_reset = 0;
  endtask

  task automatic set_apb_reset(logic level);
    wait_until(clear_of_edges($time));
    preset_n = level;
  endtask

  task automatic core_reset(int cycles);
    set_core_reset(1'b0);
    repeat (cycles) @(posedge clk);
    set_core_reset(1'b1);
  endtask

  task automatic apb_reset(int cycles);
    set_apb_reset(1'b0);
    repeat (cycles) @(posedge pclk);
    set_apb_reset(1'b1);
  endtask

  // stores
  // Uncacheable stores are counted as accepted and train nothing.
  task automatic send_stores(int count);
    for (int index = 0; index < count; index++) begin
      @(negedge clk);
      st0_valid = 1'b1;
      st0_data = '0;
      st0_data[LINE_W-1:0] = LINE_W'(40'h12_3400 + index);
      while (st0_ready !== 1'b1) @(negedge clk);
    end
    @(negedge clk);
    st0_valid = 1'b0;
    stores_since_reset += count;
    repeat (4) @(posedge clk);
  endtask

  // memory test, polled through MBIST_CTRL
  task automatic memory_test(logic [31:0] control, logic [31:0] expected_status);
    logic [31:0] data;
    int polls = 0;
    apb_write(A_MBIST_CTRL, control);
    do begin
      apb_read(A_MBIST_CTRL, data);
      polls++;
    end while (data[0] === 1'b1 && polls < 200);
    if (data[0] !== 1'b0) fail("memory test still busy after 200 polls");
    expect_read(A_MBIST_STATUS, expected_status);
  endtask

  // case selection
  function automatic bit selected(string name);
    string list = {",", cases, ","};
    string key = {",", name, ","};
    if (cases == "all") return 1'b1;
    for (int index = 0; index + key.len() <= list.len(); index++)
      if (list.substr(index, index + key.len() - 1) == key) return 1'b1;
    return 1'b0;
  endfunction

  function automatic void begin_case(string name);
    case_name = name;
    cases_run++;
    $display("CROSSING case %s from %s", name, ns($time));
  endfunction

  function automatic bit start_case(string name);
    if (!selected(name)) return 1'b0;
    begin_case(name);
    return 1'b1;
  endfunction

  // ordinary operation
  task automatic config_writes();
    logic [31:0] words[4] = '{32'h0000_0002, 32'h0001_0C03, 32'h0000_0A05, 32'h0000_0301};
    logic [11:0] addresses[4] = '{A_CTRL, A_DETECT, A_THROTTLE, A_AGE};
    for (int index = 0; index < 4; index++) begin
      apb_write(addresses[index], words[index]);
      settle();
      expect_read(addresses[index], words[index]);
      expect_cfg(dut.u_apb.held);
    end
    apb_write(A_CTRL, 32'h0000_0001);
    apb_write(A_CTRL, 32'h0000_0003);
    settle();
    expect_cfg(dut.u_apb.held);
  endtask

  task automatic apb_reset_alone();
    apb_write(A_CTRL, 32'h0000_0002);
    apb_write(A_AGE, 32'h0000_0100);
    settle();
    apb_reset(5);
    settle();
    expect_read(A_CTRL, 32'h0000_0001);
    expect_cfg(CFG_DEFAULT);
  endtask

  task automatic core_reset_alone();
    apb_write(A_DETECT, 32'h0000_0A01);
    apb_write(A_THROTTLE, 32'h0000_0F20);
    settle();
    core_reset(12);
    settle();
    expect_cfg(dut.u_apb.held);
    expect_read(A_DETECT, 32'h0000_0A01);
  endtask

  // Both resets fall together. In the first pair rst_n rises first, in the
  // second preset_n.
  task automatic both_resets();
    for (int order = 0; order < 2; order++) begin
      apb_write(A_CTRL, 32'h0000_0002);
      apb_write(A_DETECT, 32'h0000_0803);
      settle();
      set_core_reset(1'b0);
      preset_n = 1'b0;
      repeat (4) @(posedge pclk);
      if (order == 0) begin
        set_core_reset(1'b1);
        repeat (2) @(posedge pclk);
        set_apb_reset(1'b1);
      end else begin
        set_apb_reset(1'b1);
        repeat (6) @(posedge clk);
        set_core_reset(1'b1);
      end
      settle();
      expect_cfg(CFG_DEFAULT);
      expect_read(A_CTRL, 32'h0000_0001);
    end
  endtask

  task automatic snapshot_reads();
    logic [31:0] data;
    send_stores(7);
    apb_write(A_SNAPSHOT, 32'h1);
    expect_read(A_COUNTER0, 32'(stores_since_reset));
    do apb_read(A_SNAPSHOT, data); while (data[0] === 1'b1);
    send_stores(3);
    expect_read(A_COUNTER0, 32'(stores_since_reset - 3));
    apb_write(A_SNAPSHOT, 32'h1);
    expect_read(A_COUNTER0, 32'(stores_since_reset));
    expect_read(A_ID, ID_VALUE);
  endtask

  // reads across a core reset
  // The read's setup phase ends at a pclk edge inside the first clk period
  // of a core reset, and the read must return the value from before it.
  task automatic read_in_reset(logic [11:0] address, logic [31:0] expected);
    longint start_edge;
    longint capture;
    longint first_edge;
    logic [31:0] data;

    start_edge = pclk_after($time + 4 * pclk_ps);
    capture = pclk_time(start_edge + 1);
    first_edge = clk_time(clk_after(capture - 1) - 1);
    if (capture - first_edge < 1 || capture - first_edge >= clk_ps)
      fail($sformatf("bench schedule: capture %s is not within a clk period of %s", ns(capture), ns(first_edge)));
    $display("CROSSING   capture at %s, %s after the first clk edge of the reset at %s",
             ns(capture), ns(capture - first_edge), ns(first_edge));
    fork
      begin
        set_core_reset(1'b0, first_edge - clk_ps + clk_ps / 5);
        if ($time >= first_edge - clk_ps / 5) fail("bench schedule: no quiet time for rst_n before the first edge");
        set_core_reset(1'b1, first_edge + 20 * clk_ps);
      end
      apb_read(address, data, start_edge);
    join
    if (data !== expected) fail($sformatf("read of %h in a core reset gave %h, expected %h", address, data, expected));
    settle();
  endtask

  task automatic counter_read_in_reset();
    logic [31:0] kept;
    apb_write(A_SNAPSHOT, 32'h1);
    expect_read(A_COUNTER0, 32'(stores_since_reset));
    send_stores(5);
    kept = dut.u_counters.snapshot[0];
    if (dut.u_counters.count[0] === kept)
      fail("bench: the live count equals the snapshot, so the reset would change nothing");
    read_in_reset(A_COUNTER0, kept);
  endtask

  task automatic mbist_read_in_reset();
    localparam logic [31:0] INJECTED = 32'h0000_1117;
    localparam logic [31:0] FAILED = 32'h1105_2001;
    memory_test(INJECTED, FAILED);
    read_in_reset(A_MBIST_STATUS, FAILED);
  endtask

  // configuration writes against the end of a core reset
  // A write completes at a pclk edge at offset k clk periods plus the pclk
  // edge's distance to the next clk edge before the third clk edge after
  // rst_n rises, so the k = 0 write lands within one clk period before it.
  // k = -1 completes just after it.
  longint nearest_offset[4] = '{default: -1};

  task automatic reload_case(int register_index, int k);
    logic [11:0] addresses[4] = '{A_CTRL, A_DETECT, A_THROTTLE, A_AGE};
    logic [11:0] address = addresses[register_index];
    logic [31:0] flips[5] = '{32'h0001_2D05, 32'h0000_1A72, 32'h0000_0C0B, 32'h0001_07A4, 32'h0000_3F3F};
    logic [31:0] word;
    longint start_edge;
    longint complete;
    longint load_edge;
    longint offset;

    word = held_word(address) ^ (flips[(k + 1) % 5] & field_mask(address));
    if (word === held_word(address)) word = held_word(address) ^ (32'h0000_0101 & field_mask(address));
    start_edge = pclk_after($time + 12 * pclk_ps);
    complete = pclk_time(start_edge + 2);
    load_edge = clk_time(clk_after(complete) + k);
    offset = load_edge - complete;
    if (k == 0 && (offset <= 0 || offset >= clk_ps))
      fail($sformatf("bench schedule: the write completes %s before the load edge", ns(offset)));
    if (k == 0) nearest_offset[register_index] = offset;
    $display("CROSSING   %s write %h completes at %s, %s %s the third clk edge at %s",
             register_name(address), word, ns(complete), ns(offset < 0 ? -offset : offset),
             offset < 0 ? "after" : "before", ns(load_edge));
    fork
      begin
        set_core_reset(1'b0, complete - 8 * pclk_ps);
        set_core_reset(1'b1, load_edge - 3 * clk_ps + clk_ps / 5);
        if ($time >= load_edge - 2 * clk_ps - clk_ps / 5) fail("bench schedule: no quiet time for rst_n before the load edge");
      end
      apb_write(address, word, start_edge);
    join
    settle();
    expect_cfg(dut.u_apb.held);
    if (held_word(address) !== word) fail($sformatf("%s holds %h after writing %h", register_name(address), held_word(address), word));
  endtask

  // sequence
  initial begin
    wait (clocks_set);

    // power-up, both resets from time 0
    set_core_reset(1'b1, 40000);
    @(posedge pclk);
    set_apb_reset(1'b1);
    wait (dut.reset_n === 1'b1 && dut.apb_reset_n === 1'b1);
    repeat (2) @(posedge pclk);
    if ($isunknown(dut.u_apb.cfg)) fail($sformatf("cfg %h after power-up", dut.u_apb.cfg));
    if ($isunknown(apb_prdata)) fail($sformatf("apb_prdata %h after power-up", apb_prdata));
    armed = 1'b1;
    expect_read(A_ID, ID_VALUE);
    expect_cfg(CFG_DEFAULT);

    if (start_case("config_writes")) config_writes();
    if (start_case("apb_reset")) apb_reset_alone();
    if (start_case("core_reset")) core_reset_alone();
    if (start_case("both_resets")) both_resets();
    if (start_case("snapshot")) snapshot_reads();
    if (start_case("mbist")) memory_test(32'h1, 32'h0000_0003);
    if (start_case("counter_read_in_reset")) counter_read_in_reset();
    if (start_case("mbist_read_in_reset")) mbist_read_in_reset();
    for (int register_index = 0; register_index < 4; register_index++) begin
      string name;
      name = {"reload_", register_name(12'(4 + 4 * register_index))};
      if (selected(name)) begin
        for (int k = -1; k <= 3; k++) begin
          begin_case($sformatf("%s k=%0d", name, k));
          reload_case(register_index, k);
        end
        if (nearest_offset[register_index] < 0) fail($sformatf("bench: no %s write within one clk period", name));
      end
    end

    if (cases_run == 0) fail($sformatf("no case matches +cases=%s", cases));
    $display("CROSSING PASS %0d cases, %0d unsettled windows, clk %0d ps, pclk phase %0.2f, %s",
             cases_run, windows, clk_ps, pclk_phase, ns($time));
    $finish;
  end

endmodule
