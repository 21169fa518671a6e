// Register clock divider

module reg_clock (
  input  logic clk_core,
  input  logic reg_rst_n,
  input  logic test_mode,
  output logic clk_reg,
  output logic reg_phase
);

  logic divider_rst_n;
  logic enable;

  // Reset the divider from its own synchronizer on clk_core. The register
  // domain's synchronizer needs clk_reg edges to release, so clk_reg stops
  // during the reset and restarts with a full period.
  reset_sync u_reset (
    .clk       (clk_core),
    .arst_n    (reg_rst_n),
    .test_mode (test_mode),
    .rst_n     (divider_rst_n)
  );

  // Toggle the gate enable every core cycle
  always_ff @(posedge clk_core or negedge divider_rst_n) begin
    if (!divider_rst_n) begin
      enable <= 1'b0;
    end else begin
      enable <= !enable;
    end
  end

  clock_gate u_gate (
    .clk         (clk_core),
    .enable      (enable),
    .test_enable (test_mode),
    .gated_clk   (clk_reg)
  );

  // The core edge that ends a cycle with the enable high is a clk_reg edge
  assign reg_phase = enable;

endmodule
