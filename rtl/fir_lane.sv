// Filter lane

module fir_lane #(
  parameter int LANE      = 0,
  parameter int TAPS      = 32,
  parameter int TAP_BITS  = $clog2(TAPS),
  parameter int COEF_BITS = TAP_BITS + 1,
  parameter int ACC_BITS  = 29 + TAP_BITS
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       write_rst_n,   // band reset caught on clk
  input  logic                       scan_en,

  // filter reads
  input  logic                       read_valid,
  input  logic [TAP_BITS-1:0]        read_tap,
  input  logic [7:0]                 read_base,
  input  logic                       read_half,

  // coefficient updates
  input  logic                       update_valid,
  input  logic [TAP_BITS-1:0]        update_tap,
  input  logic                       update_half,
  input  logic                       update_in_place,
  input  logic [3:0]                 update_mu,
  input  logic                       update_adapt,
  input  logic                       update_neg_i,
  input  logic                       update_neg_q,

  // initialization
  input  logic                       clearing,
  input  logic [7:0]                 clear_addr,
  input  logic                       coef_clearing,
  input  logic [COEF_BITS-1:0]       coef_clear_addr,

  // transmitted samples
  input  logic                       x_valid,
  input  logic signed [11:0]         x_i,
  input  logic signed [11:0]         x_q,
  input  logic [7:0]                 x_addr,

  // lane sum of the pass
  output logic signed [ACC_BITS-1:0] acc_i,
  output logic signed [ACC_BITS-1:0] acc_q,
  output logic                       acc_done
);

  localparam logic [TAP_BITS-1:0] LAST_TAP   = TAP_BITS'(TAPS - 1);
  localparam logic [TAP_BITS-1:0] CARRY_TAP  = TAP_BITS'(TAPS - 2);
  localparam logic [7:0]          LANE_START = 8'(LANE * TAPS);

  // Lane 0 starts its sum at the rounding constant of the estimate
  localparam logic signed [ACC_BITS-1:0] ACC_START = (LANE == 0) ? ACC_BITS'(1 << 13) : '0;

  logic                 read_en;
  logic [7:0]           hist_read_addr;
  logic [COEF_BITS-1:0] coef_read_addr;
  logic [31:0]          hist_data;
  logic [11:0]          hist_word_i;
  logic [11:0]          hist_word_q;
  logic [31:0]          coef_data;

  logic                 hist_write_en;
  logic [7:0]           hist_write_addr;
  logic [23:0]          hist_write_data;
  logic                 coef_write_en;
  logic [COEF_BITS-1:0] coef_write_addr;
  logic [31:0]          coef_write_data;

  logic [4:0] tag_valid;
  logic [4:0] tag_first;
  logic [4:0] tag_last;

  logic signed [21:0]         coef_i;
  logic signed [21:0]         coef_q;
  logic signed [21:0]         hist_i_low;
  logic signed [21:0]         hist_i_high;
  logic signed [21:0]         hist_q_low;
  logic signed [21:0]         hist_q_high;
  logic signed [21:0]         part_ii_low;
  logic signed [21:0]         part_ii_high;
  logic signed [21:0]         part_qq_low;
  logic signed [21:0]         part_qq_high;
  logic signed [21:0]         part_iq_low;
  logic signed [21:0]         part_iq_high;
  logic signed [21:0]         part_qi_low;
  logic signed [21:0]         part_qi_high;
  logic signed [28:0]         product_i;
  logic signed [28:0]         product_q;
  logic signed [ACC_BITS-1:0] acc_base_i;
  logic signed [ACC_BITS-1:0] acc_base_q;

  logic [31:0] coef_delay1;
  logic [31:0] coef_delay2;
  logic [23:0] last_read;
  logic [23:0] carry_a;
  logic [23:0] carry_b;
  logic [23:0] update_hist;
  logic        last_load;
  logic        carry_load;

  logic clk_history;
  logic clk_last;
  logic clk_carry;

  // Register the read addresses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_en <= 1'b0;
    end else begin
      read_en <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    hist_read_addr <= read_base - LANE_START - 8'(read_tap);
    coef_read_addr <= {read_half, read_tap};
  end

  // Transmit history
  sram_2p_256x32 u_history (
    .clk_a      (clk),
    .read_en    (read_en),
    .read_addr  (hist_read_addr),
    .read_data  (hist_data),
    .clk_b      (clk),
    .write_en   (hist_write_en),
    .write_addr (hist_write_addr),
    .write_data ({16'(signed'(hist_write_data[23:12])), 16'(signed'(hist_write_data[11:0]))})
  );

  // Coefficient halves
  sram_2p_256x32 u_coefficients (
    .clk_a      (clk),
    .read_en    (read_en),
    .read_addr  (8'(coef_read_addr)),
    .read_data  (coef_data),
    .clk_b      (clk),
    .write_en   (coef_write_en),
    .write_addr (8'(coef_write_addr)),
    .write_data (coef_write_data)
  );

  // Write the transmitted samples, or clear after reset
  // The enable takes the caught reset, so that the macro's enable changes only
  // on a clock edge. It resets to 1, the value that clearing gives it, so the
  // clear starts at word 0 although the caught reset can end after rst_n.
  always_ff @(posedge clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      hist_write_en <= 1'b1;
    end else begin
      hist_write_en <= clearing | x_valid;
    end
  end

  // Load the write word only with a write
  clock_gate u_gate_history (
    .clk         (clk),
    .enable      (clearing | x_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_history)
  );

  always_ff @(posedge clk_history) begin
    if (clearing) begin
      hist_write_addr <= clear_addr;
      hist_write_data <= 24'h0;
    end else begin
      hist_write_addr <= x_addr;
      hist_write_data <= {x_i, x_q};
    end
  end

  // Track each tap through the macro and the multiplier
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= '0;
      tag_first <= '0;
      tag_last  <= '0;
    end else begin
      tag_valid <= {tag_valid[3:0], read_valid};
      tag_first <= {tag_first[3:0], read_valid && read_tap == '0};
      tag_last  <= {tag_last[3:0], read_valid && read_tap == LAST_TAP};
    end
  end

  // Split the words for the first multiplier stage
  assign hist_word_i = 12'(hist_data[31:16]);
  assign hist_word_q = 12'(hist_data[15:0]);

  always_comb begin
    coef_i      = 22'(signed'(coef_data[31:16]));
    coef_q      = 22'(signed'(coef_data[15:0]));
    hist_i_low  = 22'({1'b0, hist_word_i[5:0]});
    hist_i_high = 22'(signed'(hist_word_i[11:6]));
    hist_q_low  = 22'({1'b0, hist_word_q[5:0]});
    hist_q_high = 22'(signed'(hist_word_q[11:6]));
  end

  // Form the partial products
  always_ff @(posedge clk) begin
    part_ii_low  <= coef_i * hist_i_low;
    part_ii_high <= coef_i * hist_i_high;
    part_qq_low  <= coef_q * hist_q_low;
    part_qq_high <= coef_q * hist_q_high;
    part_iq_low  <= coef_i * hist_q_low;
    part_iq_high <= coef_i * hist_q_high;
    part_qi_low  <= coef_q * hist_i_low;
    part_qi_high <= coef_q * hist_i_high;
  end

  // Add them into the complex product
  always_ff @(posedge clk) begin
    product_i <= ((29'(part_ii_high) - 29'(part_qq_high)) <<< 6) + 29'(part_ii_low) - 29'(part_qq_low);
    product_q <= ((29'(part_iq_high) + 29'(part_qi_high)) <<< 6) + 29'(part_iq_low) + 29'(part_qi_low);
  end

  // Accumulate the pass
  assign acc_base_i = tag_first[4] ? ACC_START : acc_i;
  assign acc_base_q = tag_first[4] ? ACC_START : acc_q;

  always_ff @(posedge clk) begin
    if (tag_valid[4]) begin
      acc_i <= acc_base_i + ACC_BITS'(product_i);
      acc_q <= acc_base_q + ACC_BITS'(product_q);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_done <= 1'b0;
    end else begin
      acc_done <= tag_valid[4] & tag_last[4];
    end
  end

  // Keep the last two coefficient reads for the update
  always_ff @(posedge clk) begin
    coef_delay1 <= coef_data;
    coef_delay2 <= coef_delay1;
  end

  // Keep the oldest tap's history word of the two previous passes
  assign last_load  = tag_valid[2] & tag_last[2];
  assign carry_load = update_valid & (update_tap == LAST_TAP);

  clock_gate u_gate_last (
    .clk         (clk),
    .enable      (clearing | last_load),
    .test_enable (scan_en),
    .gated_clk   (clk_last)
  );

  always_ff @(posedge clk_last) begin
    if (clearing) begin
      last_read <= '0;
    end else begin
      last_read <= {hist_word_i, hist_word_q};
    end
  end

  clock_gate u_gate_carry (
    .clk         (clk),
    .enable      (clearing | carry_load),
    .test_enable (scan_en),
    .gated_clk   (clk_carry)
  );

  always_ff @(posedge clk_carry) begin
    if (clearing) begin
      carry_a <= '0;
      carry_b <= '0;
    end else begin
      carry_a <= last_read;
      carry_b <= carry_a;
    end
  end

  // Take the history word two taps on, or a carry for the last two taps
  always_comb begin
    if (update_tap == CARRY_TAP) begin
      update_hist = carry_a;
    end else if (update_tap == LAST_TAP) begin
      update_hist = carry_b;
    end else begin
      update_hist = {hist_word_i, hist_word_q};
    end
  end

  lms_update #(
    .TAPS (TAPS)
  ) u_update (
    .clk           (clk),
    .rst_n         (rst_n),
    .write_rst_n   (write_rst_n),
    .update_valid  (update_valid),
    .update_tap    (update_tap),
    .update_half   (update_half),
    .update_in_place (update_in_place),
    .update_mu     (update_mu),
    .update_adapt  (update_adapt),
    .update_neg_i  (update_neg_i),
    .update_neg_q  (update_neg_q),
    .coef          (coef_delay2),
    .hist_i        (update_hist[23:12]),
    .hist_q        (update_hist[11:0]),
    .coef_clearing (coef_clearing),
    .clear_addr    (coef_clear_addr),
    .write_en      (coef_write_en),
    .write_addr    (coef_write_addr),
    .write_data    (coef_write_data)
  );

endmodule
