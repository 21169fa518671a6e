// Correlator, capture reads and estimates, core clock domain

module correlator (
  input  logic        clk_core,
  input  logic        rst_n,          // synchronized core reset

  // schedule and settings
  input  logic        corr_run,
  input  logic        corr_hold,
  input  logic [3:0]  noise_k,
  input  logic [1:0]  band_running,   // status_state == running, per band
  input  logic [3:0]  cap_state,      // per band, 2 bits each
  input  logic [1:0]  cap_done_pulse,
  output logic [1:0]  arm_request,    // one-cycle pulse to a supervisor

  // capture read ports, port B of each 512x32 wrapper
  output logic [1:0]  cap_read_en,
  output logic [17:0] cap_read_addr,  // 9 bits per band
  input  logic [63:0] cap_read_data,  // 32 bits per band
  input  logic [1:0]  cap_read_valid,

  // register reads of a capture, core clock
  input  logic        reg_cap_req,    // one-cycle pulse
  input  logic        reg_cap_band,
  input  logic [8:0]  reg_cap_word,
  output logic        reg_cap_ack,    // one-cycle pulse with data
  output logic [31:0] reg_cap_data,

  // estimates, per band
  output logic [15:0] est_delay,      // 8 bits per band
  output logic [19:0] est_iso,        // 10 bits per band
  output logic [1:0]  est_seen,       // a valid estimate since reset
  output logic [1:0]  est_update      // one-cycle pulse on each valid estimate
);

  localparam logic [1:0] CAP_ARMED = 2'd1;
  localparam logic [1:0] CAP_DONE  = 2'd2;
  localparam logic [7:0] FIRST_LAG = 8'd4;
  localparam logic [7:0] LAST_LAG  = 8'd255;
  localparam logic [6:0] LAST_TERM = 7'd127;
  localparam logic [4:0] TOP_BIT   = 5'd30;

  typedef enum logic [3:0] {
    IDLE,
    WAIT,
    READ,
    ABS_I,
    ABS_Q,
    ORDER,
    MAGNITUDE,
    PEAK,
    SCALE,
    CHECK,
    NORMALIZE,
    PUBLISH
  } state_t;

  state_t      state;
  logic        band;
  logic [3:0]  arm_timer;
  logic        seen_armed;
  logic        seen_done;

  logic [7:0]  lag;
  logic        ex_pass;
  logic [6:0]  term;
  logic        read_x;
  logic        all_issued;
  logic        first_term;

  logic        corr_read_en;
  logic        corr_read_pend;
  logic        corr_read_second;
  logic        corr_read_valid;
  logic        kind_en;
  logic        kind_pend;
  logic        kind_second;
  logic        kind_valid;
  logic        r_load;

  logic        slot_busy;
  logic [1:0]  slot;
  logic        s1_valid;
  logic        s1_dest_q;
  logic        s1_sub;
  logic        s1_clear;
  logic [17:0] pp_low;
  logic [17:0] pp_high;
  logic        s2_valid;
  logic        s2_dest_q;
  logic        s2_sub;
  logic        s2_clear;
  logic [23:0] product;

  logic [23:0] r_word;
  logic [23:0] x_word;
  logic [31:0] acc_i;
  logic [31:0] acc_q;
  logic        q_larger;
  logic [30:0] best;
  logic [7:0]  peak_lag;
  logic [42:0] scaled_sum;
  logic [3:0]  noise_factor;
  logic [3:0]  scale_left;
  logic        estimate_valid;
  logic [4:0]  ex_exponent;
  logic [4:0]  peak_exponent;

  logic        reg_pending;
  logic        reg_band;
  logic [8:0]  reg_word;
  logic        reg_read_en;
  logic        reg_read_pend;
  logic        reg_read_second;
  logic        reg_read_valid;

  // Select the band in process and its capture state
  logic [1:0]  band_cap_state;
  logic        band_done_pulse;
  logic        start_arm;
  logic        arm_band;
  logic        capture_ready;
  logic        capture_dropped;
  logic        capture_lost;
  logic        processing;

  assign band_cap_state  = band ? cap_state[3:2] : cap_state[1:0];
  assign band_done_pulse = cap_done_pulse[band];
  assign processing      = (state != IDLE) && (state != WAIT);

  // Offer the other band first so that running bands take turns
  always_comb begin
    start_arm = 1'b0;
    arm_band  = band;
    if (corr_run && !corr_hold) begin
      if (band_running[!band]) begin
        start_arm = 1'b1;
        arm_band  = !band;
      end else if (band_running[band]) begin
        start_arm = 1'b1;
      end
    end
  end

  // Leave the wait on a done capture, or when the capture is dropped or the
  // arm is not taken within the timer
  assign capture_ready = band_done_pulse || (seen_armed && band_cap_state == CAP_DONE);

  always_comb begin
    if (seen_armed) begin
      capture_dropped = (band_cap_state != CAP_ARMED);
    end else begin
      capture_dropped = (band_cap_state != CAP_ARMED) && (arm_timer == 4'd0);
    end
  end

  // Give up a capture that is rearmed, ended or reset while it is processed
  assign capture_lost = processing && seen_done && (band_cap_state != CAP_DONE);

  // Take the low 12 bits of each half from the band in process
  logic [11:0] data_i;
  logic [11:0] data_q;

  assign data_i = band ? cap_read_data[59:48] : cap_read_data[27:16];
  assign data_q = band ? cap_read_data[43:32] : cap_read_data[11:0];

  // Issue reads, a register read first
  logic [8:0]  x_addr;
  logic [8:0]  corr_addr;
  logic        corr_want;
  logic [1:0]  reg_issue;
  logic [1:0]  corr_issue;
  logic        corr_issued;

  assign x_addr    = {2'b10, term} - {1'b0, (ex_pass ? peak_lag : lag)};
  assign corr_addr = (read_x || ex_pass) ? x_addr : {2'b11, term};
  assign corr_want = (state == READ) && !all_issued;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      reg_issue[b]  = reg_pending && (reg_band == b[0]) && !cap_read_en[b];
      corr_issue[b] = corr_want && (band == b[0]) && !cap_read_en[b] &&
                      !(reg_pending && (reg_band == b[0]));
    end
  end

  assign corr_issued = |corr_issue;

  // Detect the end of a pass, every read issued and every product added
  logic pass_drained;

  assign pass_drained = all_issued && !corr_read_en && !corr_read_pend && !corr_read_second &&
                        !corr_read_valid &&
                        !r_load && !slot_busy && !s1_valid && !s2_valid;

  // Select the operands of one real product per cycle in four slots, which
  // add r.i*x.i and r.q*x.q into acc_i and r.q*x.i and -r.i*x.q into acc_q.
  // Slot 0 takes x from the read register, because x_word loads at its end.
  logic        x_arrival;
  logic        mul_launch;
  logic [1:0]  mul_slot;
  logic [11:0] mul_a;
  logic [11:0] mul_b;
  logic [17:0] pp_low_next;
  logic [17:0] pp_high_next;

  assign x_arrival  = corr_read_valid && kind_valid;
  assign mul_launch = x_arrival || slot_busy;
  assign mul_slot   = slot_busy ? slot : 2'd0;

  always_comb begin
    mul_a = (mul_slot == 2'd1 || mul_slot == 2'd2) ? r_word[11:0] : r_word[23:12];
    case (mul_slot)
      2'd0:    mul_b = data_i;
      2'd2:    mul_b = x_word[23:12];
      default: mul_b = x_word[11:0];
    endcase
  end

  // Split the 12x12 product at bit 6 of mul_b to fit two stages
  assign pp_low_next  = $signed(mul_a) * $signed({1'b0, mul_b[5:0]});
  assign pp_high_next = $signed(mul_a) * $signed(mul_b[11:6]);

  // Add or compare for every step in one unit of 33 bits, so the sign is exact
  logic [31:0] alu_a;
  logic [31:0] alu_b;
  logic        alu_sub;
  logic [32:0] alu_sum;

  always_comb begin
    alu_a   = '0;
    alu_b   = '0;
    alu_sub = 1'b0;
    if (s2_valid) begin
      alu_a   = s2_clear ? '0 : (s2_dest_q ? acc_q : acc_i);
      alu_b   = {{8{product[23]}}, product};
      alu_sub = s2_sub;
    end else begin
      case (state)
        ABS_I: begin
          alu_b   = acc_i;
          alu_sub = acc_i[31];
        end
        ABS_Q: begin
          alu_b   = acc_q;
          alu_sub = acc_q[31];
        end
        ORDER: begin
          alu_a   = acc_i;
          alu_b   = acc_q;
          alu_sub = 1'b1;
        end
        MAGNITUDE: begin
          alu_a = q_larger ? acc_q : acc_i;
          alu_b = q_larger ? {1'b0, acc_i[31:1]} : {1'b0, acc_q[31:1]};
        end
        PEAK: begin
          alu_a   = {1'b0, best};
          alu_b   = acc_i;
          alu_sub = 1'b1;
        end
        default: begin
        end
      endcase
    end
  end

  assign alu_sum = {alu_a[31], alu_a} + ({alu_b[31], alu_b} ^ {33{alu_sub}}) + {32'd0, alu_sub};

  // Take the logarithms from the normalized values. Both are at most
  // 16*30+15, so only the lower clamp of the difference can act.
  logic [8:0]  log_ex;
  logic [8:0]  log_peak;
  logic [10:0] log_difference;
  logic [9:0]  iso_next;
  logic        ex_normalized;
  logic        peak_normalized;

  assign ex_normalized   = acc_i[30] || (ex_exponent == 5'd0);
  assign peak_normalized = best[30] || (peak_exponent == 5'd0);
  assign log_ex          = {ex_exponent, acc_i[29:26]};
  assign log_peak        = {peak_exponent, best[29:26]};
  assign log_difference  = {2'b00, log_ex} - {2'b00, log_peak};
  assign iso_next        = log_difference[10] ? 10'd0 : log_difference[9:0];

  // Step the schedule and the passes
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      state          <= IDLE;
      band           <= 1'b1;
      arm_request    <= '0;
      arm_timer      <= '0;
      seen_armed     <= 1'b0;
      seen_done      <= 1'b0;
      lag            <= FIRST_LAG;
      ex_pass        <= 1'b0;
      term           <= '0;
      read_x         <= 1'b0;
      all_issued     <= 1'b1;
      first_term     <= 1'b0;
      scale_left     <= '0;
      estimate_valid <= 1'b0;
      ex_exponent    <= '0;
      peak_exponent  <= '0;
    end else begin
      arm_request <= '0;
      seen_done   <= seen_done || (band_cap_state == CAP_DONE);

      // Count the reads of a pass, r then x for each term. The energy pass
      // reads its x word twice and so squares it.
      if (corr_issued) begin
        read_x <= !read_x;
        if (read_x) begin
          term <= term + 7'd1;
          if (term == LAST_TERM) begin
            all_issued <= 1'b1;
          end
        end
      end

      // Clear each accumulator on the first term of a pass
      if (mul_launch && mul_slot == 2'd3) begin
        first_term <= 1'b0;
      end

      case (state)
        IDLE: begin
          if (start_arm) begin
            band                  <= arm_band;
            arm_request[arm_band] <= 1'b1;
            arm_timer             <= 4'd15;
            seen_armed            <= 1'b0;
            state                 <= WAIT;
          end
        end

        WAIT: begin
          seen_armed <= seen_armed || (band_cap_state == CAP_ARMED);
          if (arm_timer != 4'd0) begin
            arm_timer <= arm_timer - 4'd1;
          end
          if (capture_ready) begin
            seen_done  <= (band_cap_state == CAP_DONE);
            lag        <= FIRST_LAG;
            ex_pass    <= 1'b0;
            term       <= '0;
            read_x     <= 1'b0;
            all_issued <= 1'b0;
            first_term <= 1'b1;
            state      <= READ;
          end else if (capture_dropped) begin
            state <= IDLE;
          end
        end

        READ: begin
          if (pass_drained) begin
            state <= ex_pass ? CHECK : ABS_I;
          end
        end

        ABS_I: begin
          state <= ABS_Q;
        end

        ABS_Q: begin
          state <= ORDER;
        end

        ORDER: begin
          state <= MAGNITUDE;
        end

        MAGNITUDE: begin
          state <= PEAK;
        end

        PEAK: begin
          scale_left <= noise_factor;
          state      <= SCALE;
        end

        SCALE: begin
          if (scale_left != 4'd0) begin
            scale_left <= scale_left - 4'd1;
          end else begin
            if (lag == LAST_LAG) begin
              ex_pass <= 1'b1;
            end else begin
              lag <= lag + 8'd1;
            end
            term       <= '0;
            read_x     <= 1'b0;
            all_issued <= 1'b0;
            first_term <= 1'b1;
            state      <= READ;
          end
        end

        CHECK: begin
          estimate_valid <= (best != '0) && ({6'd0, best, 6'd0} >= scaled_sum);
          ex_exponent    <= TOP_BIT;
          peak_exponent  <= TOP_BIT;
          state          <= NORMALIZE;
        end

        NORMALIZE: begin
          if (!ex_normalized) begin
            ex_exponent <= ex_exponent - 5'd1;
          end
          if (!peak_normalized) begin
            peak_exponent <= peak_exponent - 5'd1;
          end
          if (ex_normalized && peak_normalized) begin
            state <= PUBLISH;
          end
        end

        PUBLISH: begin
          state <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase

      if (capture_lost) begin
        all_issued <= 1'b1;
        state      <= IDLE;
      end
    end
  end

  // Track reads in flight, multiplier slots and stage valids
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      corr_read_en    <= 1'b0;
      corr_read_pend  <= 1'b0;
      corr_read_second <= 1'b0;
      corr_read_valid <= 1'b0;
      kind_en         <= 1'b0;
      kind_pend       <= 1'b0;
      kind_second     <= 1'b0;
      kind_valid      <= 1'b0;
      r_load          <= 1'b0;
      slot_busy       <= 1'b0;
      slot            <= '0;
      s1_valid        <= 1'b0;
      s2_valid        <= 1'b0;
    end else begin
      corr_read_en    <= corr_issued;
      corr_read_pend  <= corr_read_en;
      corr_read_second <= corr_read_pend;
      corr_read_valid <= corr_read_second;
      kind_en         <= read_x;
      kind_pend       <= kind_en;
      kind_second     <= kind_pend;
      kind_valid      <= kind_second;
      r_load          <= corr_read_valid && !kind_valid;

      if (x_arrival) begin
        slot_busy <= 1'b1;
        slot      <= 2'd1;
      end else if (slot_busy) begin
        slot_busy <= (slot != 2'd3);
        slot      <= slot + 2'd1;
      end

      s1_valid <= mul_launch;
      s2_valid <= s1_valid;
    end
  end

  // Load the operand words. r_word loads one cycle late to keep the previous
  // term's r for its last slots, and the read register still holds it then.
  always_ff @(posedge clk_core) begin
    if (r_load) begin
      r_word <= {data_i, data_q};
    end
    if (x_arrival) begin
      x_word <= {data_i, data_q};
    end
  end

  // Multiply in two stages
  always_ff @(posedge clk_core) begin
    pp_low    <= pp_low_next;
    pp_high   <= pp_high_next;
    s1_dest_q <= mul_slot[1];
    s1_sub    <= (mul_slot == 2'd3);
    s1_clear  <= first_term && !mul_slot[0];

    product   <= {pp_high, 6'd0} + {{6{pp_low[17]}}, pp_low};
    s2_dest_q <= s1_dest_q;
    s2_sub    <= s1_sub;
    s2_clear  <= s1_clear;
  end

  // Accumulate, track the peak and normalize
  always_ff @(posedge clk_core) begin
    if ((s2_valid && !s2_dest_q) || (!s2_valid && (state == ABS_I || state == MAGNITUDE))) begin
      acc_i <= alu_sum[31:0];
    end else if (state == NORMALIZE && !ex_normalized) begin
      acc_i <= {acc_i[30:0], 1'b0};
    end

    if ((s2_valid && s2_dest_q) || (!s2_valid && state == ABS_Q)) begin
      acc_q <= alu_sum[31:0];
    end

    if (state == ORDER) begin
      q_larger <= alu_sum[32];
    end

    if (state == WAIT) begin
      best         <= '0;
      peak_lag     <= FIRST_LAG;
      scaled_sum   <= '0;
      noise_factor <= noise_k;
    end else if (state == PEAK && alu_sum[32]) begin
      best     <= acc_i[30:0];
      peak_lag <= lag;
    end else if (state == SCALE && scale_left != 4'd0) begin
      scaled_sum <= scaled_sum + {12'd0, acc_i[30:0]};
    end else if (state == NORMALIZE && !peak_normalized) begin
      best <= {best[29:0], 1'b0};
    end
  end

  // Publish a valid estimate
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      est_delay  <= '0;
      est_iso    <= '0;
      est_seen   <= '0;
      est_update <= '0;
    end else begin
      est_update <= '0;
      if (state == PUBLISH && estimate_valid && !capture_lost) begin
        est_seen[band]   <= 1'b1;
        est_update[band] <= 1'b1;
        if (band) begin
          est_delay[15:8] <= peak_lag;
          est_iso[19:10]  <= iso_next;
        end else begin
          est_delay[7:0] <= peak_lag;
          est_iso[9:0]   <= iso_next;
        end
      end
    end
  end

  // Serve register reads of a capture
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      reg_pending    <= 1'b0;
      reg_read_en    <= 1'b0;
      reg_read_pend  <= 1'b0;
      reg_read_second <= 1'b0;
      reg_read_valid <= 1'b0;
      reg_cap_ack    <= 1'b0;
    end else begin
      if (reg_cap_req) begin
        reg_pending <= 1'b1;
      end else if (|reg_issue) begin
        reg_pending <= 1'b0;
      end
      reg_read_en    <= |reg_issue;
      reg_read_pend  <= reg_read_en;
      reg_read_second <= reg_read_pend;
      reg_read_valid <= reg_read_second;
      reg_cap_ack    <= reg_read_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    if (reg_cap_req) begin
      reg_band <= reg_cap_band;
      reg_word <= reg_cap_word;
    end
    if (reg_read_valid) begin
      reg_cap_data <= reg_band ? cap_read_data[63:32] : cap_read_data[31:0];
    end
  end

  // Drive the read ports, each address held until the next read
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      cap_read_en <= '0;
    end else begin
      cap_read_en <= reg_issue | corr_issue;
    end
  end

  always_ff @(posedge clk_core) begin
    for (int b = 0; b < 2; b++) begin
      if (reg_issue[b]) begin
        cap_read_addr[9*b +: 9] <= reg_word;
      end else if (corr_issue[b]) begin
        cap_read_addr[9*b +: 9] <= corr_addr;
      end
    end
  end

  // Check the read timing that the tracking above assumes, and that the
  // register side keeps one capture read outstanding
  logic [1:0] port_pend;
  logic [1:0] port_second;
  logic [1:0] port_valid;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      port_pend   <= '0;
      port_second <= '0;
      port_valid  <= '0;
    end else begin
      port_pend   <= cap_read_en;
      port_second <= port_pend;
      port_valid  <= port_second;
    end
  end

  // Check only out of reset, so that a four-state start stays quiet
  logic checks_on;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      checks_on <= 1'b0;
    end else begin
      checks_on <= 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (checks_on) begin
      assert (cap_read_valid == port_valid)
        else $error("capture read: read_valid out of step with the issued reads");
      assert (!(reg_cap_req && (reg_pending || reg_read_en || reg_read_pend || reg_read_second || reg_read_valid)))
        else $error("capture read: register request while one is outstanding");
      assert (!(x_arrival && slot_busy))
        else $error("correlator: x word arrived before the previous term's products");
    end
  end

endmodule
