// Pulse-catching reset synchronizer

module reset_catch (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic in_reset
);

  logic caught;
  logic stage2;
  logic stage3;

  // Catch even a short pulse in the first stage, but let the output change
  // only on clock edges, so that logic reset from it stays synchronous.
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      caught <= 1'b1;
    end else begin
      caught <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    stage2 <= caught;
    stage3 <= stage2;
  end

  assign in_reset = test_mode ? !arst_n : stage3;

endmodule
