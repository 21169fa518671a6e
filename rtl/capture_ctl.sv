// Capture write control

module capture_ctl (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               write_rst_n,   // band reset caught on clk
  input  logic               scan_en,

  // arm toggle seen and sample boundary
  input  logic               arm_pulse,
  input  logic               sample_start,

  // transmitted and received sample
  input  logic               x_valid,
  input  logic signed [11:0] x_i,
  input  logic signed [11:0] x_q,
  input  logic signed [11:0] sample_i,
  input  logic signed [11:0] sample_q,

  // capture write port and done toggle
  output logic               cap_we,
  output logic [8:0]         cap_addr,
  output logic [23:0]        cap_word,
  output logic               cap_done
);

  localparam logic [8:0] LAST_WORD     = 9'd383;
  localparam logic [8:0] RECEIVE_FIRST = 9'd256;
  localparam logic [8:0] RECEIVE_SHIFT = 9'd128;

  logic       armed;
  logic       active;
  logic       word_write;
  logic       receive_write;
  logic       finished;
  logic [8:0] count;
  logic       clk_word;

  // Arm, start at the next sample and step through the words
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed         <= 1'b0;
      active        <= 1'b0;
      receive_write <= 1'b0;
      finished      <= 1'b0;
      count         <= '0;
      cap_done      <= 1'b0;
    end else begin
      finished <= 1'b0;

      if (arm_pulse && !armed && !active) begin
        armed <= 1'b1;
      end

      if (sample_start && armed) begin
        armed  <= 1'b0;
        active <= 1'b1;
        count  <= '0;
      end

      if (active && x_valid) begin
        if (count >= RECEIVE_FIRST) begin
          receive_write <= 1'b1;
        end else begin
          count <= count + 9'd1;
        end
      end

      if (receive_write) begin
        receive_write <= 1'b0;
        if (count == LAST_WORD) begin
          active   <= 1'b0;
          finished <= 1'b1;
        end else begin
          count <= count + 9'd1;
        end
      end

      // Report done once the last write has reached the macro
      if (finished) begin
        cap_done <= ~cap_done;
      end
    end
  end

  // Drive the macro's write enable from the caught reset, so that it changes
  // only on a clock edge
  assign word_write = (active & x_valid) | receive_write;

  always_ff @(posedge clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      cap_we <= 1'b0;
    end else begin
      cap_we <= word_write;
    end
  end

  // Word address and data
  // They load only with a write, which is the only cycle the macro takes them.
  clock_gate u_gate_word (
    .clk         (clk),
    .enable      (word_write),
    .test_enable (scan_en),
    .gated_clk   (clk_word)
  );

  always_ff @(posedge clk_word) begin
    if (receive_write) begin
      cap_addr  <= count + RECEIVE_SHIFT;
      cap_word  <= {sample_i, sample_q};
    end else begin
      cap_addr  <= count;
      cap_word  <= {x_i, x_q};
    end
  end

endmodule
