// Four-state reset of a placed or routed netlist, from an unknown start
module spf_reset_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real CLK_NS = 1.1111;
  localparam real PCLK_NS = 10.0;
  localparam logic [11:0] A_ID = 12'h000;
  localparam logic [31:0] ID_VALUE = 32'h53504601;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic preset_n = 1'b0;

  logic        st0_ready;
  logic        st1_ready;
  logic        l2_req_valid;
  logic [63:0] l2_req_data;
  logic        l2_fill_ready;
  logic        snp_req_ready;
  logic        snp_rsp_valid;
  logic [15:0] snp_rsp_data;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [7:0]  scan_out;

  // Functional mode, idle inputs, and sinks that take every output at once
  spf dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .preset_n      (preset_n),
    .st0_valid     (1'b0),
    .st0_ready     (st0_ready),
    .st0_data      (60'd0),
    .st1_valid     (1'b0),
    .st1_ready     (st1_ready),
    .st1_data      (60'd0),
    .l2_req_valid  (l2_req_valid),
    .l2_req_ready  (1'b1),
    .l2_req_data   (l2_req_data),
    .l2_fill_valid (1'b0),
    .l2_fill_ready (l2_fill_ready),
    .l2_fill_data  (48'd0),
    .snp_req_valid (1'b0),
    .snp_req_ready (snp_req_ready),
    .snp_req_data  (56'd0),
    .snp_rsp_valid (snp_rsp_valid),
    .snp_rsp_ready (1'b1),
    .snp_rsp_data  (snp_rsp_data),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (1'b0),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (32'd0),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  // Clocks at the func periods, pclk out of phase with clk
  always #(CLK_NS / 2) clk = ~clk;
  initial begin
    #3.3;
    forever #(PCLK_NS / 2) pclk = ~pclk;
  end

  int failures = 0;

  task automatic fail(string message);
    if (failures < 20) $display("RESET FAIL at %.3f ns: %s", $realtime, message);
    failures++;
  endtask

  // Core outputs
  // In reset every ready and valid is low. Out of it they must be known, and
  // no ready may rise before the third clk edge after rst_n.
  bit core_in_reset = 1'b1;
  bit core_out = 1'b0;
  int core_edges = 0;

  wire [5:0] core_controls = {st0_ready, st1_ready, l2_fill_ready, snp_req_ready, l2_req_valid, snp_rsp_valid};
  wire [3:0] core_readies = {st0_ready, st1_ready, l2_fill_ready, snp_req_ready};

  always @(posedge clk) if (core_out) core_edges++;

  always @(negedge clk) begin
    if (core_in_reset && core_controls !== '0)
      fail($sformatf("core controls %b in reset", core_controls));
    if (core_out && $isunknown(core_controls))
      fail($sformatf("core controls %b after reset", core_controls));
    if (core_out && core_edges < 3 && core_readies !== '0)
      fail($sformatf("readies %b at edge %0d after rst_n rose", core_readies, core_edges));
    if (core_out && l2_req_valid === 1'b1 && $isunknown(l2_req_data))
      fail("l2_req_data unknown while valid");
    if (core_out && snp_rsp_valid === 1'b1 && $isunknown(snp_rsp_data))
      fail("snp_rsp_data unknown while valid");
  end

  // APB outputs
  // pslverr comes from a flop that the synchronized reset clears at the
  // first pclk edge, so it is checked from then on.
  bit apb_in_reset = 1'b1;
  bit apb_out = 1'b0;
  int apb_reset_edges = 0;

  always @(posedge pclk) if (apb_in_reset) apb_reset_edges++;

  always @(negedge pclk) begin
    if (apb_in_reset && apb_pready !== 1'b0)
      fail($sformatf("apb_pready %b in reset", apb_pready));
    if (apb_in_reset && apb_reset_edges > 0 && $isunknown(apb_pslverr))
      fail($sformatf("apb_pslverr %b in reset", apb_pslverr));
    if (apb_out && $isunknown({apb_pready, apb_pslverr}))
      fail($sformatf("apb_pready %b, apb_pslverr %b after reset", apb_pready, apb_pslverr));
  end

  task automatic release_resets();
    #0.37 rst_n = 1'b1;
    core_in_reset = 1'b0;
    core_out = 1'b1;
    core_edges = 0;
    @(posedge pclk);
    #2.1 preset_n = 1'b1;
    apb_in_reset = 1'b0;
    apb_out = 1'b1;
  endtask

  // A core reset in mid-cycle must take the readies and valids down at once.
  task automatic assert_resets();
    @(posedge clk);
    #0.2 rst_n = 1'b0;
    preset_n = 1'b0;
    core_out = 1'b0;
    apb_out = 1'b0;
    #0.01;
    if (core_controls !== '0) fail($sformatf("core controls %b 10 ps into a core reset", core_controls));
    if (apb_pready !== 1'b0) fail($sformatf("apb_pready %b 10 ps into an APB reset", apb_pready));
    core_in_reset = 1'b1;
    apb_in_reset = 1'b1;
    apb_reset_edges = 0;
  endtask

  // The read's outputs are sampled at the falling edge, half a cycle away
  // from the edges that change them.
  task automatic read_id();
    int waits;
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_paddr <= A_ID;
    @(posedge pclk);
    apb_penable <= 1'b1;
    waits = 0;
    do begin
      @(negedge pclk);
      waits++;
    end while (apb_pready !== 1'b1 && waits < 16);
    if (apb_pready !== 1'b1) fail("no apb_pready within 16 pclk cycles of a read of ID");
    else if (apb_prdata !== ID_VALUE || apb_pslverr !== 1'b0)
      fail($sformatf("ID read %h, pslverr %b", apb_prdata, apb_pslverr));
    @(posedge pclk);
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic check_idle();
    if (core_readies !== '1) fail($sformatf("readies %b in an idle core out of reset", core_readies));
    if (core_controls[1:0] !== '0) fail($sformatf("valids %b in an idle core", core_controls[1:0]));
  endtask

  initial begin
    // Reset from time 0
    #40;
    release_resets();
    repeat (200) @(posedge clk);
    read_id();
    repeat (20) @(posedge clk);
    check_idle();

    // A second reset in mid-cycle, this time from a known state
    assert_resets();
    #30;
    release_resets();
    repeat (200) @(posedge clk);
    read_id();
    check_idle();

    if (failures == 0) begin
      $display("RESET PASS two resets, %0d ns", $rtoi($realtime));
      $finish;
    end
    $display("RESET FAIL %0d checks failed", failures);
    $fatal(1);
  end

endmodule
