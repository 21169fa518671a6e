// Two-port 256x32 SRAM wrapper

module sram_2p_256x32 (
  // read port
  input  logic        clk_a,
  input  logic        read_en,
  input  logic [7:0]  read_addr,
  output logic [31:0] read_data,

  // write port
  input  logic        clk_b,
  input  logic        write_en,
  input  logic [7:0]  write_addr,
  input  logic [31:0] write_data
);

  logic [31:0] macro_dout_a;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] macro_dout_b;  // write-only port
  /* verilator lint_on UNUSEDSIGNAL */

  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk_a),
    .A_MEN       (read_en),
    .A_WEN       (1'b0),
    .A_REN       (read_en),
    .A_ADDR      (read_addr),
    .A_DIN       (32'h0),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout_a),
    .A_BM        (32'hffff_ffff),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'h0),
    .A_BIST_DIN  (32'h0),
    .A_BIST_BM   (32'h0),
    .B_CLK       (clk_b),
    .B_MEN       (write_en),
    .B_WEN       (write_en),
    .B_REN       (1'b0),
    .B_ADDR      (write_addr),
    .B_DIN       (write_data),
    .B_DLY       (1'b1),
    .B_DOUT      (macro_dout_b),
    .B_BM        (32'hffff_ffff),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (8'h0),
    .B_BIST_DIN  (32'h0),
    .B_BIST_BM   (32'h0)
  );

  // Register read data at the macro pins, with no logic in between
  always_ff @(posedge clk_a) begin
    read_data <= macro_dout_a;
  end

endmodule
