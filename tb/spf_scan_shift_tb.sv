// Scan shift through every chain of a placed or routed netlist
module spf_scan_shift_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 8;
  localparam real PERIOD_NS = 10.0;

  // Beyond the longest expected chain, so a longer chain is still measured
  localparam int MARGIN = 64;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  logic        st0_ready;
  logic        st1_ready;
  logic        l2_req_valid;
  logic [63:0] l2_req_data;
  logic        l2_fill_ready;
  logic        snp_req_ready;
  logic        snp_rsp_valid;
  logic [15:0] snp_rsp_data;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  // Shift mode, with both resets held high and every other input at 0
  spf dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .pclk          (pclk),
    .preset_n      (1'b1),
    .st0_valid     (1'b0),
    .st0_ready     (st0_ready),
    .st0_data      (60'd0),
    .st1_valid     (1'b0),
    .st1_ready     (st1_ready),
    .st1_data      (60'd0),
    .l2_req_valid  (l2_req_valid),
    .l2_req_ready  (1'b0),
    .l2_req_data   (l2_req_data),
    .l2_fill_valid (1'b0),
    .l2_fill_ready (l2_fill_ready),
    .l2_fill_data  (48'd0),
    .snp_req_valid (1'b0),
    .snp_req_ready (snp_req_ready),
    .snp_req_data  (56'd0),
    .snp_rsp_valid (snp_rsp_valid),
    .snp_rsp_ready (1'b0),
    .snp_rsp_data  (snp_rsp_data),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_paddr     (12'd0),
    .apb_pwdata    (32'd0),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // The tester runs both clocks at 100 MHz in shift.
  always #(PERIOD_NS / 2) clk = ~clk;
  always #(PERIOD_NS / 2) pclk = ~pclk;

  int expected [CHAINS];
  int measured [CHAINS];
  int scan_flops;
  int failures = 0;

  task automatic fail(string message);
    $display("SCAN FAIL %s", message);
    failures++;
  endtask

  // Pseudo-random sequence per chain, each from its own seed
  function automatic logic [31:0] lfsr_step(logic [31:0] state);
    return {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
  endfunction

  initial begin
    int longest;
    int flush;
    int cycles;
    int sum;
    logic [31:0] lfsr [CHAINS];
    logic pattern [CHAINS][$];
    logic observed [CHAINS][$];

    // Expected lengths and the netlist's scan flop count
    if (!$value$plusargs("scan_flops=%d", scan_flops)) begin
      $display("SCAN FAIL no +scan_flops");
      $fatal(1);
    end
    longest = 0;
    sum = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length%0d=%%d", chain), expected[chain])) begin
        $display("SCAN FAIL no +chain_length%0d", chain);
        $fatal(1);
      end
      if (expected[chain] > longest) longest = expected[chain];
      sum += expected[chain];
    end
    if (sum != scan_flops)
      fail($sformatf("the stitching log lists %0d registers on its chains, the netlist has %0d scan flops",
                     sum, scan_flops));

    // Zeros flush every chain, then a single 1 marks the start of the pattern.
    flush = longest + MARGIN;
    cycles = flush + 2 * (longest + MARGIN);
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 32'h1 + 32'h9e3779b9 * (chain + 1);
      for (int cycle = 0; cycle < cycles; cycle++) begin
        if (cycle < flush) begin
          pattern[chain].push_back(1'b0);
        end else if (cycle == flush) begin
          pattern[chain].push_back(1'b1);
        end else begin
          lfsr[chain] = lfsr_step(lfsr[chain]);
          pattern[chain].push_back(lfsr[chain][0]);
        end
      end
    end

    // Sample the outputs and drive the inputs at the falling edge, half a
    // period away from the shift.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain].push_back(scan_out[chain]);
        scan_in[chain] = pattern[chain][cycle];
      end
    end

    // A bit driven at cycle k leaves a chain of n flops at cycle k + n,
    // inverted when n is odd.
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic parity;
      int first_bad;
      int unknown;

      measured[chain] = -1;
      unknown = 0;
      for (int cycle = flush; cycle < cycles; cycle++) begin
        if ($isunknown(observed[chain][cycle])) unknown++;
      end
      if (unknown > 0) begin
        fail($sformatf("chain %0d: scan_out[%0d] unknown in %0d cycles after the flush",
                       chain, chain, unknown));
        continue;
      end

      for (int cycle = flush + 1; cycle < cycles && measured[chain] < 0; cycle++) begin
        if (observed[chain][cycle] !== observed[chain][flush]) measured[chain] = cycle - flush;
      end
      if (measured[chain] < 0) begin
        fail($sformatf("chain %0d: marker not seen within %0d cycles", chain, cycles - flush));
        continue;
      end

      // The flush's zeros come first, so the marker's edge has the chain's parity.
      parity = measured[chain][0];
      first_bad = -1;
      for (int cycle = flush; cycle < cycles && first_bad < 0; cycle++) begin
        if (cycle < measured[chain]) first_bad = cycle;
        else if (observed[chain][cycle] !== (pattern[chain][cycle - measured[chain]] ^ parity)) first_bad = cycle;
      end
      if (first_bad >= 0)
        fail($sformatf("chain %0d: scan_out[%0d] differs from the pattern delayed by %0d at cycle %0d",
                       chain, chain, measured[chain], first_bad));

      if (measured[chain] != expected[chain])
        fail($sformatf("chain %0d: %0d flops measured, %0d expected", chain, measured[chain],
                       expected[chain]));
    end

    sum = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (measured[chain] < 0) begin
        $display("SCAN chain %0d: not measured, %0d expected", chain, expected[chain]);
      end else begin
        $display("SCAN chain %0d: %0d flops measured, %0d expected", chain, measured[chain], expected[chain]);
        sum += measured[chain];
      end
    end
    if (sum != scan_flops)
      fail($sformatf("the chains hold %0d flops, the netlist has %0d scan flops", sum, scan_flops));

    if (failures == 0) begin
      $display("SCAN PASS %0d flops on %0d chains, %0d shift cycles", sum, CHAINS, cycles);
      $finish;
    end
    $display("SCAN FAIL %0d checks failed", failures);
    $fatal(1);
  end

endmodule
