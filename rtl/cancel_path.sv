// Band cancel path

module cancel_path #(
  parameter int LANES    = 2,
  parameter int ACC_BITS = 34
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  // converter streams
  input  logic                           rx_valid,
  input  logic [11:0]                    rx_i,
  input  logic [11:0]                    rx_q,
  output logic                           tx_valid,
  output logic [11:0]                    tx_i,
  output logic [11:0]                    tx_q,

  // sequencing
  output logic                           rx_valid_q,
  input  logic                           sample_start,
  input  logic                           estimate_select,
  input  logic                           clearing,
  input  logic [7:0]                     gain,
  input  logic                           sample_mute,
  input  logic                           det_muted,

  // lane sums
  input  logic [LANES-1:0][ACC_BITS-1:0] acc_i,
  input  logic [LANES-1:0][ACC_BITS-1:0] acc_q,
  input  logic                           acc_done,

  // error signs, received sample and output sample
  output logic                           error_neg_i,
  output logic                           error_neg_q,
  output logic signed [11:0]             sample_i,
  output logic signed [11:0]             sample_q,
  output logic                           out_valid,
  output logic signed [11:0]             out_i,
  output logic signed [11:0]             out_q,
  output logic signed [11:0]             x_i,
  output logic signed [11:0]             x_q
);

  localparam int SUM_BITS = ACC_BITS + $clog2(LANES);

  logic signed [SUM_BITS-1:0]  lane_sum_i;
  logic signed [SUM_BITS-1:0]  lane_sum_q;
  logic signed [SUM_BITS-1:0]  sum_i;
  logic signed [SUM_BITS-1:0]  sum_q;
  logic                        sum_valid;
  logic signed [SUM_BITS-15:0] scaled_sum_i;
  logic signed [SUM_BITS-15:0] scaled_sum_q;
  logic signed [13:0]          rounded_sum_i;
  logic signed [13:0]          rounded_sum_q;
  logic                        write_select;
  logic signed [13:0]          estimate_i [2];
  logic signed [13:0]          estimate_q [2];

  logic signed [14:0] difference_i;
  logic signed [14:0] difference_q;
  logic signed [11:0] error_i;
  logic signed [11:0] error_q;
  logic               error_valid;

  logic signed [5:0]  mantissa;
  logic signed [16:0] product_i;
  logic signed [16:0] product_q;
  logic               product_valid;
  logic signed [20:0] scaled_i;
  logic signed [20:0] scaled_q;
  logic               scaled_valid;
  logic signed [20:0] rounded_i;
  logic signed [20:0] rounded_q;
  logic               out_muted;

  logic clk_sum;
  logic clk_estimate;
  logic clk_error;
  logic clk_product;
  logic clk_scaled;
  logic clk_output;

  // Input register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_valid_q <= 1'b0;
    end else begin
      rx_valid_q <= rx_valid;
    end
  end

  // Take the received sample on the free clock, since it comes from a port
  always_ff @(posedge clk) begin
    if (rx_valid) begin
      sample_i <= rx_i;
      sample_q <= rx_q;
    end
  end

  // Add the lane sums
  always_comb begin
    lane_sum_i = '0;
    lane_sum_q = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_sum_i = lane_sum_i + SUM_BITS'(signed'(acc_i[lane]));
      lane_sum_q = lane_sum_q + SUM_BITS'(signed'(acc_q[lane]));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= acc_done;
    end
  end

  // Gate the sum
  clock_gate u_gate_sum (
    .clk         (clk),
    .enable      (acc_done),
    .test_enable (scan_en),
    .gated_clk   (clk_sum)
  );

  always_ff @(posedge clk_sum) begin
    sum_i <= lane_sum_i;
    sum_q <= lane_sum_q;
  end

  // Scale and saturate the estimate
  // The rounding constant is already in lane 0's sum.
  always_comb begin
    scaled_sum_i = (SUM_BITS-14)'(sum_i >>> 14);
    scaled_sum_q = (SUM_BITS-14)'(sum_q >>> 14);

    if (scaled_sum_i > 8191) begin
      rounded_sum_i = 14'sd8191;
    end else if (scaled_sum_i < -8192) begin
      rounded_sum_i = -14'sd8192;
    end else begin
      rounded_sum_i = scaled_sum_i[13:0];
    end

    if (scaled_sum_q > 8191) begin
      rounded_sum_q = 14'sd8191;
    end else if (scaled_sum_q < -8192) begin
      rounded_sum_q = -14'sd8192;
    end else begin
      rounded_sum_q = scaled_sum_q[13:0];
    end
  end

  // Store the estimate by pass parity
  // Pass n+2 finishes after sample n+1 has taken its estimate. Each pass
  // therefore writes the buffer of its own parity, and sample n reads that
  // of n.
  clock_gate u_gate_estimate (
    .clk         (clk),
    .enable      (clearing | sum_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_estimate)
  );

  // Clearing holds the gate open in reset, so write_select also takes its
  // reset on a clock edge where simulation starts with the reset low.
  always_ff @(posedge clk_estimate or negedge rst_n) begin
    if (!rst_n) begin
      write_select <= 1'b0;
    end else if (clearing) begin
      write_select <= 1'b0;
    end else begin
      write_select <= ~write_select;
    end
  end

  always_ff @(posedge clk_estimate) begin
    if (clearing) begin
      estimate_i[0] <= '0;
      estimate_i[1] <= '0;
      estimate_q[0] <= '0;
      estimate_q[1] <= '0;
    end else begin
      estimate_i[write_select] <= rounded_sum_i;
      estimate_q[write_select] <= rounded_sum_q;
    end
  end

  // Subtract the estimate
  always_comb begin
    difference_i = 15'(sample_i) - 15'(estimate_i[estimate_select]);
    difference_q = 15'(sample_q) - 15'(estimate_q[estimate_select]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_valid <= 1'b0;
    end else begin
      error_valid <= sample_start;
    end
  end

  // Hold the error for the whole sample, since the update takes its signs
  // five cycles later.
  clock_gate u_gate_error (
    .clk         (clk),
    .enable      (sample_start),
    .test_enable (scan_en),
    .gated_clk   (clk_error)
  );

  always_ff @(posedge clk_error) begin
    if (difference_i > 2047) begin
      error_i <= 12'sd2047;
    end else if (difference_i < -2048) begin
      error_i <= -12'sd2048;
    end else begin
      error_i <= difference_i[11:0];
    end

    if (difference_q > 2047) begin
      error_q <= 12'sd2047;
    end else if (difference_q < -2048) begin
      error_q <= -12'sd2048;
    end else begin
      error_q <= difference_q[11:0];
    end
  end

  assign error_neg_i = error_i[11];
  assign error_neg_q = error_q[11];

  // Multiply by the gain mantissa
  assign mantissa = {2'b01, gain[3:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= error_valid;
    end
  end

  // Load the product in the cycle after the error
  // The error and the gain change only at a sample start, so the product
  // needs no other load.
  clock_gate u_gate_product (
    .clk         (clk),
    .enable      (error_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_product)
  );

  always_ff @(posedge clk_product) begin
    product_i <= 17'(error_i) * 17'(mantissa);
    product_q <= 17'(error_q) * 17'(mantissa);
  end

  // Shift by the gain exponent, keeping one bit below the rounding point

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scaled_valid <= 1'b0;
    end else begin
      scaled_valid <= product_valid;
    end
  end

  clock_gate u_gate_scaled (
    .clk         (clk),
    .enable      (product_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_scaled)
  );

  always_ff @(posedge clk_scaled) begin
    scaled_i <= 21'((32'(product_i) <<< gain[7:4]) >>> 11);
    scaled_q <= 21'((32'(product_q) <<< gain[7:4]) >>> 11);
  end

  // Round, saturate and mute
  assign rounded_i = (scaled_i + 21'sd1) >>> 1;
  assign rounded_q = (scaled_q + 21'sd1) >>> 1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_muted <= 1'b0;
    end else begin
      out_valid <= scaled_valid;
      out_muted <= sample_mute | det_muted;
    end
  end

  // Hold the unmuted output until the next sample, for the detector
  clock_gate u_gate_output (
    .clk         (clk),
    .enable      (scaled_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_output)
  );

  always_ff @(posedge clk_output) begin
    if (rounded_i > 2047) begin
      out_i <= 12'sd2047;
    end else if (rounded_i < -2048) begin
      out_i <= -12'sd2048;
    end else begin
      out_i <= rounded_i[11:0];
    end

    if (rounded_q > 2047) begin
      out_q <= 12'sd2047;
    end else if (rounded_q < -2048) begin
      out_q <= -12'sd2048;
    end else begin
      out_q <= rounded_q[11:0];
    end
  end

  assign x_i = out_muted ? 12'sd0 : out_i;
  assign x_q = out_muted ? 12'sd0 : out_q;

  // Output register
  // It takes the reset too, because the data pins must read 0 whenever
  // valid is low, in reset as well.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_valid <= 1'b0;
      tx_i     <= 12'h0;
      tx_q     <= 12'h0;
    end else begin
      tx_valid <= out_valid;
      tx_i     <= out_valid ? x_i : 12'sd0;
      tx_q     <= out_valid ? x_q : 12'sd0;
    end
  end

endmodule
