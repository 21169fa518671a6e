// Status crossing with a caught reset

module reach_top (
  input  logic clk_a,
  input  logic clk_b,
  input  logic rst_n,
  input  logic test_mode,
  input  logic d,
  output logic q
);

  logic in_reset;
  logic status;

  reset_catch u_catch (
    .clk       (clk_a),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .in_reset  (in_reset)
  );

  always_ff @(posedge clk_a or posedge in_reset) begin
    if (in_reset) begin
      status <= 1'b0;
    end else begin
      status <= d;
    end
  end

  // Take the status on clk_b without a synchronizer, as a level that the
  // reset changes only on clk_a edges
  always_ff @(posedge clk_b) begin
    q <= status;
  end

endmodule
