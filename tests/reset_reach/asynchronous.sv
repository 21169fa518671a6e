// Status crossing with an asynchronous reset

module reach_top (
  input  logic clk_a,
  input  logic clk_b,
  input  logic rst_n,
  input  logic test_mode,
  input  logic d,
  output logic q
);

  logic rst_sync_n;
  logic status;

  reset_sync u_reset (
    .clk       (clk_a),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst_n     (rst_sync_n)
  );

  always_ff @(posedge clk_a or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      status <= 1'b0;
    end else begin
      status <= d;
    end
  end

  always_ff @(posedge clk_b) begin
    q <= status;
  end

endmodule
