// Albiorix-AFC top level

module afc_top #(
  parameter int LANES = 2
) (
  // core clock and resets
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        reg_rst_n,

  // band 0 converter interface
  input  logic        clk_band0,
  input  logic        band0_rst_n,
  input  logic        band0_rx_valid,
  input  logic [11:0] band0_rx_i,
  input  logic [11:0] band0_rx_q,
  output logic        band0_tx_valid,
  output logic [11:0] band0_tx_i,
  output logic [11:0] band0_tx_q,

  // band 1 converter interface
  input  logic        clk_band1,
  input  logic        band1_rst_n,
  input  logic        band1_rx_valid,
  input  logic [11:0] band1_rx_i,
  input  logic [11:0] band1_rx_q,
  output logic        band1_tx_valid,
  output logic [11:0] band1_tx_i,
  output logic [11:0] band1_tx_q,

  // register port, AXI4-Lite on clk_reg
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [15:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        reg_phase,

  // front-end controller
  output logic [7:0]  fe_gain0,
  output logic [7:0]  fe_gain1,
  output logic [1:0]  fe_mute,
  input  logic        fe_mute_req,

  // test
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

endmodule
