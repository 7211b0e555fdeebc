// Laatzen-SPF store-miss ownership prefetcher, top level
module spf
  import spf_pkg::*;
#(
  parameter int TRACKER_DEPTH = 40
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

endmodule
