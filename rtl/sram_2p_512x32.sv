// Two-port 512x32 SRAM wrapper

module sram_2p_512x32 (
  // write port
  input  logic        clk_a,
  input  logic        write_en,
  input  logic [8:0]  write_addr,
  input  logic [31:0] write_data,

  // read port, two-cycle read
  input  logic        clk_b,
  input  logic        read_en,
  input  logic [8:0]  read_addr,
  output logic [31:0] read_data,
  output logic        read_valid,

  // test
  input  logic        scan_en
);

  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] macro_dout_a;  // write-only port
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0] macro_dout_b;
  logic        read_pending;
  logic        read_second;
  logic        clk_read_data;

  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk_a),
    .A_MEN       (write_en),
    .A_WEN       (write_en),
    .A_REN       (1'b0),
    .A_ADDR      (write_addr),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout_a),
    .A_BM        (32'hffff_ffff),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'h0),
    .A_BIST_DIN  (32'h0),
    .A_BIST_BM   (32'h0),
    .B_CLK       (clk_b),
    .B_MEN       (read_en),
    .B_WEN       (1'b0),
    .B_REN       (read_en),
    .B_ADDR      (read_addr),
    .B_DIN       (32'h0),
    .B_DLY       (1'b1),
    .B_DOUT      (macro_dout_b),
    .B_BM        (32'hffff_ffff),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (9'h0),
    .B_BIST_DIN  (32'h0),
    .B_BIST_BM   (32'h0)
  );

  always_ff @(posedge clk_b) begin
    read_pending   <= read_en;
    read_second    <= read_pending;
    read_valid     <= read_second;
  end

  // Load the read register on the second edge after the read; the
  // constraints time the path from the macro over two core cycles, and the
  // gate's enable from read_second over one.
  clock_gate u_gate_read_data (
    .clk         (clk_b),
    .enable      (read_second),
    .test_enable (scan_en),
    .gated_clk   (clk_read_data)
  );

  always_ff @(posedge clk_read_data) begin
    read_data <= macro_dout_b;
  end

endmodule
