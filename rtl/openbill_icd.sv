module openbill_icd #(
  parameter int BLOCKS_PER_CYCLE = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        axi_clk,
  input  logic        axi_rst_n,

  input  logic        fe_valid,
  input  logic        fe_cw_start,
  input  logic [15:0] fe_eq,
  input  logic [15:0] fe_ffe,

  input  logic        tx_valid,
  input  logic [3:0]  tx_symbol,

  output logic        pcs_valid,
  output logic [31:0] pcs_data,
  output logic        pcs_first,
  output logic        pcs_last,
  output logic [7:0]  pcs_status,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // Chains are stitched after placement
  assign scan_out = '0;

endmodule
