// Sign-error LMS update of one lane

module lms_update #(
  parameter int TAPS      = 32,
  parameter int TAP_BITS  = $clog2(TAPS),
  parameter int COEF_BITS = TAP_BITS + 1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 write_rst_n,   // band reset caught on clk

  // update command
  input  logic                 update_valid,
  input  logic [TAP_BITS-1:0]  update_tap,
  input  logic                 update_half,
  input  logic                 update_in_place,
  input  logic [3:0]           update_mu,
  input  logic                 update_adapt,
  input  logic                 update_neg_i,
  input  logic                 update_neg_q,

  // tap and history word of the update
  input  logic [31:0]          coef,
  input  logic signed [11:0]   hist_i,
  input  logic signed [11:0]   hist_q,

  // initialization
  input  logic                 coef_clearing,
  input  logic [COEF_BITS-1:0] clear_addr,

  // coefficient write port
  output logic                 write_en,
  output logic [COEF_BITS-1:0] write_addr,
  output logic [31:0]          write_data
);

  logic signed [12:0] term_ii;
  logic signed [12:0] term_qq;
  logic signed [12:0] term_qi;
  logic signed [12:0] term_iq;

  logic                 stage_valid;
  logic [COEF_BITS-1:0] stage_addr;
  logic                 stage_in_place;
  logic [3:0]           stage_mu;
  logic                 stage_adapt;
  logic signed [15:0]   stage_coef_i;
  logic signed [15:0]   stage_coef_q;
  logic signed [15:0]   rounding;
  logic signed [15:0]   gradient_i;
  logic signed [15:0]   gradient_q;
  logic                 clear_valid;
  logic                 clear_select;
  logic [COEF_BITS-1:0] clear_word;

  logic signed [15:0] step_i;
  logic signed [15:0] step_q;
  logic signed [16:0] sum_i;
  logic signed [16:0] sum_q;
  logic signed [15:0] new_i;
  logic signed [15:0] new_q;

  // Multiply the history word by the error signs
  always_comb begin
    term_ii = update_neg_i ? -13'(hist_i) : 13'(hist_i);
    term_qq = update_neg_q ? -13'(hist_q) : 13'(hist_q);
    term_qi = update_neg_q ? -13'(hist_i) : 13'(hist_i);
    term_iq = update_neg_i ? -13'(hist_q) : 13'(hist_q);
  end

  // Round the step to nearest by adding half of its last bit
  assign rounding = (update_mu == 4'd0) ? 16'sd0 : (16'sd1 <<< (update_mu - 4'd1));

  // Register the gradient with its tap
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= update_valid;
    end
  end

  always_ff @(posedge clk) begin
    gradient_i   <= 16'(term_ii) + 16'(term_qq) + rounding;
    gradient_q   <= 16'(term_qi) - 16'(term_iq) + rounding;
    stage_coef_i <= coef[31:16];
    stage_coef_q <= coef[15:0];
    stage_addr   <= {update_half, update_tap};
    stage_in_place <= update_in_place;
    stage_mu     <= update_mu;
    stage_adapt  <= update_adapt;
  end

  // Scale the step and saturate the new tap
  always_comb begin
    step_i = stage_adapt ? (gradient_i >>> stage_mu) : 16'sd0;
    step_q = stage_adapt ? (gradient_q >>> stage_mu) : 16'sd0;
    sum_i  = 17'(stage_coef_i) + 17'(step_i);
    sum_q  = 17'(stage_coef_q) + 17'(step_q);

    if (sum_i[16] != sum_i[15]) begin
      new_i = {sum_i[16], {15{~sum_i[16]}}};
    end else begin
      new_i = sum_i[15:0];
    end

    if (sum_q[16] != sum_q[15]) begin
      new_q = {sum_q[16], {15{~sum_q[16]}}};
    end else begin
      new_q = sum_q[15:0];
    end
  end

  // Register the clear beside the gradient. A copy without reset selects the
  // word, so that a reset between edges can cancel a write but not change it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_valid <= 1'b0;
    end else begin
      clear_valid <= coef_clearing;
    end
  end

  always_ff @(posedge clk) begin
    clear_select <= coef_clearing;
    clear_word   <= clear_addr;
  end

  // Write back, or clear on a cold start. A pass that writes the half it
  // read skips a word that the update leaves as it is, because the memory
  // already holds it.
  // The enable takes the caught reset, so the write port changes only on
  // clock edges. A reset between edges reaches the enable's input only
  // through stage_valid and clear_valid, whose drop cancels the write, and
  // the address and data come from registers without reset, so the write on
  // the reset's first edge is made whole or not at all.
  always_ff @(posedge clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_en <= 1'b0;
    end else begin
      write_en <= (stage_valid && !(stage_in_place && new_i == stage_coef_i && new_q == stage_coef_q))
                  || clear_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (clear_select) begin
      write_addr <= clear_word;
      write_data <= 32'h0;
    end else begin
      write_addr <= stage_addr;
      write_data <= {new_i, new_q};
    end
  end

endmodule
