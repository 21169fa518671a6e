// Oscillation detector

module osc_detector (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               clearing,

  // unmuted output sample
  input  logic               sample_valid,
  input  logic signed [11:0] sample_i,
  input  logic signed [11:0] sample_q,
  input  logic [14:0]        sample_index,

  // settings in force
  input  logic [23:0]        osc_thresh,
  input  logic               det_enable,
  input  logic               stop_on_osc,
  input  logic [3:0]         ckpt_log2,
  input  logic               unmute_apply,

  // status and requests
  output logic               det_muted,
  output logic               osc_trip,
  output logic               sample_checked,
  output logic               restore_req,
  output logic               checkpoint_req,
  output logic               stop_req
);

  logic [5:0] stage_valid;

  logic signed [11:0] operand;
  logic signed [18:0] operand_wide;
  logic signed [18:0] operand_low;
  logic signed [18:0] operand_high;
  logic signed [18:0] part_low;
  logic signed [18:0] part_high;
  logic [22:0]        square;
  logic [22:0]        square_i;
  logic [23:0]        power;
  logic signed [24:0] difference;
  logic [23:0]        average;

  logic [3:0]  checkpoint_log2;
  logic [14:0] checkpoint_mask;
  logic        checkpoint_due;
  logic        trip;

  logic clk_part;
  logic clk_square;
  logic clk_square_i;
  logic clk_power;
  logic clk_difference;
  logic clk_average;

  // Track the sample through the stages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[4:0], sample_valid};
    end
  end

  // Square I, then Q in the next cycle
  // One squarer serves both components, because the cancel path holds its
  // output for the whole sample.
  assign operand = stage_valid[0] ? sample_q : sample_i;

  always_comb begin
    operand_wide = 19'(operand);
    operand_low  = 19'({1'b0, operand[5:0]});
    operand_high = 19'(signed'(operand[11:6]));
  end

  // Each stage below loads only in the cycles that carry its sample, because
  // its result is used in no other cycle.
  clock_gate u_gate_part (
    .clk         (clk),
    .enable      (sample_valid | stage_valid[0]),
    .test_enable (scan_en),
    .gated_clk   (clk_part)
  );

  always_ff @(posedge clk_part) begin
    part_low  <= operand_wide * operand_low;
    part_high <= operand_wide * operand_high;
  end

  clock_gate u_gate_square (
    .clk         (clk),
    .enable      (stage_valid[0] | stage_valid[1]),
    .test_enable (scan_en),
    .gated_clk   (clk_square)
  );

  always_ff @(posedge clk_square) begin
    square <= 23'((24'(part_high) <<< 6) + 24'(part_low));
  end

  clock_gate u_gate_square_i (
    .clk         (clk),
    .enable      (stage_valid[1]),
    .test_enable (scan_en),
    .gated_clk   (clk_square_i)
  );

  always_ff @(posedge clk_square_i) begin
    square_i <= square;
  end

  // Sum the power
  clock_gate u_gate_power (
    .clk         (clk),
    .enable      (stage_valid[2]),
    .test_enable (scan_en),
    .gated_clk   (clk_power)
  );

  always_ff @(posedge clk_power) begin
    power <= 24'(square_i) + 24'(square);
  end

  // Update the average
  clock_gate u_gate_difference (
    .clk         (clk),
    .enable      (stage_valid[3]),
    .test_enable (scan_en),
    .gated_clk   (clk_difference)
  );

  always_ff @(posedge clk_difference) begin
    difference <= signed'(25'(power)) - signed'(25'(average));
  end

  clock_gate u_gate_average (
    .clk         (clk),
    .enable      (clearing | stage_valid[4]),
    .test_enable (scan_en),
    .gated_clk   (clk_average)
  );

  always_ff @(posedge clk_average) begin
    if (clearing) begin
      average <= '0;
    end else begin
      average <= 24'(signed'(25'(average)) + (difference >>> 4));
    end
  end

  // Decide on a trip and a checkpoint
  assign checkpoint_log2 = (ckpt_log2 != 4'd0 && ckpt_log2 < 4'd4) ? 4'd4 : ckpt_log2;
  assign checkpoint_mask = ~(15'h7fff << checkpoint_log2);
  assign checkpoint_due  = (checkpoint_log2 != 4'd0) && ((sample_index & checkpoint_mask) == checkpoint_mask);
  assign trip            = stage_valid[5] && det_enable && !det_muted && (average > osc_thresh);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_checked <= 1'b0;
      restore_req    <= 1'b0;
      checkpoint_req <= 1'b0;
      stop_req       <= 1'b0;
    end else begin
      sample_checked <= stage_valid[5];
      restore_req    <= trip;
      checkpoint_req <= stage_valid[5] && checkpoint_due && !det_muted && !trip;
      stop_req       <= trip && stop_on_osc;
    end
  end

  // Mute until an unmute command or a reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      det_muted <= 1'b0;
      osc_trip  <= 1'b0;
    end else begin
      if (unmute_apply) begin
        det_muted <= 1'b0;
      end
      if (trip) begin
        det_muted <= 1'b1;
        osc_trip  <= ~osc_trip;
      end
    end
  end

endmodule
