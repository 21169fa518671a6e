// Correlator, capture reads and estimates, core clock domain

module correlator (
  input  logic        clk_core,
  input  logic        rst_n,          // core reset caught on clk_core
  input  logic        scan_en,

  // schedule and settings, band b in bits [w*b +: w]
  input  logic        corr_run,
  input  logic        corr_hold,
  input  logic [3:0]  noise_k,
  input  logic [5:0]  avg_search,     // A_s
  input  logic [5:0]  avg_track,      // A_t
  input  logic [5:0]  avg_guard,      // G_t
  input  logic [15:0] lowest_lag,     // F_l as written
  input  logic [1:0]  band_running,   // status_state == running
  input  logic [1:0]  band_muted,     // fe_mute or the detector's mute
  input  logic [1:0]  gain_update,    // pulse: the band's gain code changed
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
  output logic [1:0]  est_confirm,    // one-cycle pulse on each confirmed estimate

  // status
  output logic [53:0] corr_status,    // CORR_STATUS [26:0], 27 bits per band
  output logic        corr_held,
  output logic        last_band       // band of the capture added last
);

  localparam logic [1:0] CAP_EMPTY = 2'd0;
  localparam logic [1:0] CAP_ARMED = 2'd1;
  localparam logic [1:0] CAP_DONE  = 2'd2;

  localparam logic [7:0]  FIRST_LAG     = 8'd4;
  localparam logic [7:0]  LAST_START    = 8'd240;
  localparam logic [7:0]  HALF_WINDOW   = 8'd8;
  localparam logic [8:0]  FILL_READS    = 9'd15;
  localparam logic [8:0]  ALL_READS     = 9'd271;
  localparam logic [6:0]  LAST_STEP     = 7'd127;
  localparam logic [4:0]  LAST_PHASE    = 5'd16;
  localparam logic [3:0]  LAST_WINDOW   = 4'd15;
  localparam logic [1:0]  LAST_MISS     = 2'd3;
  localparam logic [14:0] ARM_CYCLES    = 15'd15;
  localparam logic [14:0] DONE_CYCLES   = 15'h7FFF;
  localparam logic [5:0]  ENERGY_TOP    = 6'd37;
  localparam logic [5:0]  MAGNITUDE_TOP = 6'd38;

  // Read destinations
  localparam logic [1:0] TO_FILL = 2'd0;
  localparam logic [1:0] TO_TX   = 2'd1;
  localparam logic [1:0] TO_RX   = 2'd2;

  typedef enum logic [3:0] {
    IDLE,
    ARMING,
    FILL,
    STEP,
    DRAIN,
    ABS,
    ORDER,
    MAGNITUDE,
    PEAK,
    SCALE_INIT,
    SCALE,
    CHECK,
    NORMALIZE,
    PUBLISH,
    GUARD
  } state_t;

  state_t      state;
  logic        band;
  logic        window_open;
  logic        prefer_zero;
  logic [7:0]  added;
  logic [7:0]  window_l0;
  logic [14:0] arm_timer;
  logic        seen_armed;
  logic        drop;

  // per band search or tracking state
  logic [1:0]       tracking;
  logic [1:0][3:0]  sweep_window;
  logic [1:0][1:0]  misses;
  logic [1:0]       last_valid;
  logic [1:0]       chain;
  logic [1:0][7:0]  lowest_held;
  logic [1:0][2:0]  log_held;
  logic [1:0]       peak_set;
  logic [1:0][7:0]  peak_lag;
  logic [1:0][38:0] best;
  logic [1:0][37:0] energy_best;
  logic [1:0][46:0] mag_sum;

  // capture walk
  logic [8:0]  fetch_count;
  logic        in_flight;
  logic [1:0]  fetch_dest;
  logic        tx_full;
  logic        rx_full;
  logic [6:0]  step;
  logic [4:0]  phase;

  // sums and operands, no reset
  logic [15:0][23:0] sent;
  logic [23:0]       rx_word;
  logic [23:0]       rx_next;
  logic [23:0]       tx_next;
  logic [15:0][38:0] lag_i;
  logic [15:0][38:0] lag_q;
  logic [37:0]       energy;

  // multiply pipeline
  logic        energy_slot;
  logic        operand_lag;
  logic        operand_energy;
  logic        operand_clear;
  logic [23:0] operand_a;
  logic [23:0] operand_b;
  logic        mul_lag;
  logic        mul_energy;
  logic        mul_clear;
  logic        pair_lag;
  logic        pair_energy;
  logic        pair_clear;
  logic [23:0] product_ii;
  logic [23:0] product_qq;
  logic [23:0] product_qi;
  logic [23:0] product_iq;
  logic [24:0] pair_i;
  logic [24:0] pair_q;

  // result
  logic [3:0]  k_held;
  logic [2:0]  guard_held;
  logic        guard_primed;
  logic        guard_hit;
  logic [51:0] excess;
  logic        result_valid;
  logic [5:0]  exp_energy;
  logic [5:0]  exp_magnitude;

  // capture read tracking
  logic        corr_read_en;
  logic        corr_read_pend;
  logic        corr_read_second;
  logic        corr_read_valid;

  logic        reg_pending;
  logic        reg_band;
  logic [8:0]  reg_word;
  logic        reg_read_en;
  logic        reg_read_pend;
  logic        reg_read_second;
  logic        reg_read_valid;

  // Find the bands that can be served
  logic [1:0] servable;
  logic [1:0] band_cap_state;
  logic       next_band;
  logic       arm_band;
  logic       start_arm;
  logic       processing;

  assign servable       = band_running & ~band_muted;
  assign band_cap_state = band ? cap_state[3:2] : cap_state[1:0];
  assign processing     = (state == FILL) || (state == STEP) || (state == DRAIN);

  // Turn to the other band, or to band 0 after a spell with none to serve
  always_comb begin
    if (prefer_zero) begin
      next_band = !servable[0];
    end else if (servable[!band]) begin
      next_band = !band;
    end else begin
      next_band = band;
    end
    arm_band  = window_open ? band : next_band;
    start_arm = (state == IDLE) && corr_run && !corr_hold && servable[arm_band];
  end

  // Place each band's next window
  logic [1:0][7:0] lowest_setting;
  logic [1:0][7:0] lowest_clamped;
  logic [1:0][8:0] centred;
  logic [1:0][7:0] next_l0;

  assign lowest_setting = lowest_lag;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      if (lowest_setting[b] < FIRST_LAG) begin
        lowest_clamped[b] = FIRST_LAG;
      end else if (lowest_setting[b] > LAST_START) begin
        lowest_clamped[b] = LAST_START;
      end else begin
        lowest_clamped[b] = lowest_setting[b];
      end
      centred[b] = {1'b0, est_delay[8*b +: 8]} - {1'b0, HALF_WINDOW};
      if (!tracking[b]) begin
        next_l0[b] = {sweep_window[b], 4'd4};
      end else if (centred[b][8] || centred[b][7:0] < lowest_clamped[b]) begin
        next_l0[b] = lowest_clamped[b];
      end else if (centred[b][7:0] > LAST_START) begin
        next_l0[b] = LAST_START;
      end else begin
        next_l0[b] = centred[b][7:0];
      end
    end
  end

  // Watch the capture in flight
  logic capture_done;
  logic capture_failed;
  logic capture_spoiled;

  assign capture_done    = cap_done_pulse[band] || (seen_armed && band_cap_state == CAP_DONE);
  assign capture_spoiled = drop || gain_update[band] || band_muted[band];

  always_comb begin
    capture_failed = !band_running[band] || arm_timer == DONE_CYCLES;
    if (seen_armed) begin
      capture_failed = capture_failed || band_cap_state == CAP_EMPTY;
    end else if (arm_timer >= ARM_CYCLES) begin
      capture_failed = capture_failed || band_cap_state != CAP_ARMED;
    end
  end

  // Abandon a band's window when it can't be served, or when a capture that
  // it holds is armed again or emptied. The band in process is spared a mute
  // while its capture is in flight, because that capture is dropped instead,
  // and while its result is made. A capture armed again or emptied during the
  // result is still not done when the window closes, so it acts then.
  logic [1:0] abandon;
  logic       capture_kept;
  logic       finish_window;
  logic       window_end;

  assign capture_kept  = band_cap_state == CAP_DONE;
  assign finish_window = tracking[band] || sweep_window[band] == LAST_WINDOW;
  assign window_end    = (state == PUBLISH) || (state == PEAK && phase[3:0] == 4'd15 && !finish_window);

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      if (band != b[0]) begin
        abandon[b] = !servable[b];
      end else if (state == IDLE) begin
        abandon[b] = !servable[b] || (window_open && !capture_kept);
      end else if (state == ARMING) begin
        abandon[b] = !capture_done && capture_failed;
      end else if (processing) begin
        abandon[b] = !servable[b] || !capture_kept;
      end else if (window_end) begin
        abandon[b] = !capture_kept;
      end else begin
        abandon[b] = 1'b0;
      end
    end
  end

  // Walk the capture: 15 fill words, then an x and an r word per step
  logic [8:0] fetch_pair;
  logic       fetch_fill;
  logic       fetch_tx;
  logic       fetch_zero;
  logic       fetch_room;
  logic       corr_want;
  logic [8:0] corr_addr;
  logic [1:0] corr_dest;
  logic       zero_load;

  assign fetch_pair = fetch_count - FILL_READS;
  assign fetch_fill = fetch_count < FILL_READS;
  assign fetch_tx   = !fetch_pair[0];
  assign fetch_zero = fetch_fill && ({1'b0, window_l0} + fetch_count >= 9'd255);
  assign fetch_room = fetch_fill || (fetch_tx ? !tx_full : !rx_full);
  assign corr_want  = (state == FILL || state == STEP) && fetch_count != ALL_READS &&
                      !in_flight && fetch_room && !fetch_zero;
  assign zero_load  = (state == FILL) && fetch_zero && !in_flight;

  // Word 0 serves only lag 256 of the last search window, so it is never read
  always_comb begin
    if (fetch_fill) begin
      corr_addr = 9'd255 - {1'b0, window_l0} - fetch_count;
      corr_dest = TO_FILL;
    end else if (fetch_tx) begin
      corr_addr = 9'd256 + {1'b0, fetch_pair[8:1]} - {1'b0, window_l0};
      corr_dest = TO_TX;
    end else begin
      corr_addr = 9'd384 + {1'b0, fetch_pair[8:1]};
      corr_dest = TO_RX;
    end
  end

  // Issue reads, a register read first
  logic [1:0] reg_issue;
  logic [1:0] corr_issue;
  logic       corr_issued;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      reg_issue[b]  = reg_pending && (reg_band == b[0]) && !cap_read_en[b];
      corr_issue[b] = corr_want && (band == b[0]) && !cap_read_en[b] &&
                      !(reg_pending && (reg_band == b[0]));
    end
  end

  assign corr_issued = |corr_issue;

  // Take the low 12 bits of each half from the band in process
  logic [23:0] read_word;
  logic        arrival;

  assign read_word = band ? {cap_read_data[59:48], cap_read_data[43:32]}
                          : {cap_read_data[27:16], cap_read_data[11:0]};
  assign arrival   = corr_read_valid && (state == FILL || state == STEP);

  // Issue one operation a cycle: the centre energy at phase 0, then lags
  // l0 to l0+15. Phase 16 waits for the next step's words.
  logic ready;
  logic op_energy;
  logic op_lag;
  logic op_clear;
  logic boundary;
  logic rotate;
  logic fill_shift;

  assign ready      = tx_full && rx_full;
  assign op_energy  = (state == STEP) && energy_slot;
  assign op_lag     = (state == STEP) && phase != 5'd0 &&
                      (phase != LAST_PHASE || step == LAST_STEP || ready);
  assign op_clear   = added == 8'd0 && step == 7'd0;
  assign boundary   = ((state == FILL) && ready) ||
                      ((state == STEP) && phase == LAST_PHASE && step != LAST_STEP && ready);
  assign rotate     = op_lag && phase != LAST_PHASE;
  assign fill_shift = zero_load || (arrival && fetch_dest == TO_FILL);

  // Multiply r by conj(x), or x by itself for the energy. The operands are
  // registered, and selected by a register set at each step boundary, so
  // that the multiplier starts from flops.
  logic clk_operands;
  logic clk_products;
  logic clk_pairs;

  // Gate each multiply stage by the operation it carries. The adders read a
  // pair only under pair_lag or pair_energy, so a stage that holds between
  // operations is never read.
  clock_gate u_gate_operands (
    .clk         (clk_core),
    .enable      (op_lag || op_energy),
    .test_enable (scan_en),
    .gated_clk   (clk_operands)
  );

  clock_gate u_gate_products (
    .clk         (clk_core),
    .enable      (operand_lag || operand_energy),
    .test_enable (scan_en),
    .gated_clk   (clk_products)
  );

  clock_gate u_gate_pairs (
    .clk         (clk_core),
    .enable      (mul_lag || mul_energy),
    .test_enable (scan_en),
    .gated_clk   (clk_pairs)
  );

  always_ff @(posedge clk_operands) begin
    operand_a <= energy_slot ? sent[8] : rx_word;
    operand_b <= energy_slot ? sent[8] : sent[0];
  end

  always_ff @(posedge clk_products) begin
    product_ii <= $signed(operand_a[23:12]) * $signed(operand_b[23:12]);
    product_qq <= $signed(operand_a[11:0]) * $signed(operand_b[11:0]);
    product_qi <= $signed(operand_a[11:0]) * $signed(operand_b[23:12]);
    product_iq <= $signed(operand_a[23:12]) * $signed(operand_b[11:0]);
  end

  always_ff @(posedge clk_pairs) begin
    pair_i <= {product_ii[23], product_ii} + {product_qq[23], product_qq};
    pair_q <= {product_qi[23], product_qi} - {product_iq[23], product_iq};
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      energy_slot    <= 1'b0;
      operand_lag    <= 1'b0;
      operand_energy <= 1'b0;
      operand_clear  <= 1'b0;
      mul_lag        <= 1'b0;
      mul_energy     <= 1'b0;
      mul_clear      <= 1'b0;
      pair_lag       <= 1'b0;
      pair_energy    <= 1'b0;
      pair_clear     <= 1'b0;
    end else begin
      energy_slot    <= boundary;
      operand_lag    <= op_lag;
      operand_energy <= op_energy;
      operand_clear  <= op_clear;
      mul_lag        <= operand_lag;
      mul_energy     <= operand_energy;
      mul_clear      <= operand_clear;
      pair_lag       <= mul_lag;
      pair_energy    <= mul_energy;
      pair_clear     <= mul_clear;
    end
  end

  // Accumulate, and in the result passes take absolute values, order the
  // components, form the magnitude and compare it with the peak
  logic [38:0] head_i;
  logic [38:0] head_q;
  logic [38:0] band_best;
  logic [38:0] add_i_a;
  logic [38:0] add_i_b;
  logic        add_i_sub;
  logic [39:0] add_i_sum;
  logic [38:0] add_q_a;
  logic [38:0] add_q_b;
  logic        add_q_sub;
  logic [38:0] add_q_sum;
  logic        i_larger;
  logic        magnitude_larger;

  assign head_i    = lag_i[0];
  assign head_q    = lag_q[0];
  assign band_best = best[band];

  always_comb begin
    add_i_a   = '0;
    add_i_b   = '0;
    add_i_sub = 1'b0;
    add_q_a   = '0;
    add_q_b   = '0;
    add_q_sub = 1'b0;
    if (pair_lag) begin
      add_i_a = pair_clear ? '0 : head_i;
      add_i_b = {{14{pair_i[24]}}, pair_i};
      add_q_a = pair_clear ? '0 : head_q;
      add_q_b = {{14{pair_q[24]}}, pair_q};
    end else if (pair_energy) begin
      add_i_a = pair_clear ? '0 : {1'b0, energy};
      add_i_b = {{14{pair_i[24]}}, pair_i};
    end else begin
      case (state)
        ABS: begin
          add_i_b   = head_i;
          add_i_sub = head_i[38];
          add_q_b   = head_q;
          add_q_sub = head_q[38];
        end
        ORDER: begin
          add_i_a   = head_i;
          add_i_b   = head_q;
          add_i_sub = 1'b1;
        end
        MAGNITUDE: begin
          add_i_a = head_i;
          add_i_b = {1'b0, head_q[38:1]};
        end
        PEAK: begin
          add_i_a   = band_best;
          add_i_b   = head_i;
          add_i_sub = 1'b1;
        end
        default: begin
        end
      endcase
    end
  end

  assign add_i_sum = {add_i_a[38], add_i_a} + ({add_i_b[38], add_i_b} ^ {40{add_i_sub}}) + {39'd0, add_i_sub};
  assign add_q_sum = add_q_a + (add_q_b ^ {39{add_q_sub}}) + {38'd0, add_q_sub};
  assign i_larger         = !add_i_sum[39];
  assign magnitude_larger = add_i_sum[39];

  // Rotate the 16 sums through the adders, lag l0 first
  logic        bank_shift;
  logic [38:0] tail_i;
  logic [38:0] tail_q;

  assign bank_shift = pair_lag || state == ABS || state == ORDER || state == MAGNITUDE || state == PEAK
                      || (state == GUARD && guard_primed);

  always_comb begin
    tail_i = add_i_sum[38:0];
    tail_q = add_q_sum;
    if (state == ORDER) begin
      tail_i = i_larger ? head_i : head_q;
      tail_q = i_larger ? head_q : head_i;
    end else if (state == MAGNITUDE) begin
      tail_q = head_q;
    end else if (state == PEAK) begin
      tail_i = head_i;
      tail_q = head_q;
    end
  end

  // Gate the lag sums and the energy
  logic clk_lags;
  logic clk_energy;

  clock_gate u_gate_lags (
    .clk         (clk_core),
    .enable      (bank_shift),
    .test_enable (scan_en),
    .gated_clk   (clk_lags)
  );

  clock_gate u_gate_energy (
    .clk         (clk_core),
    .enable      (pair_energy),
    .test_enable (scan_en),
    .gated_clk   (clk_energy)
  );

  always_ff @(posedge clk_lags) begin
    for (int k = 0; k < 15; k++) begin
      lag_i[k] <= lag_i[k+1];
      lag_q[k] <= lag_q[k+1];
    end
    lag_i[15] <= tail_i;
    lag_q[15] <= tail_q;
  end

  always_ff @(posedge clk_energy) begin
    energy <= add_i_sum[37:0];
  end

  // Gate the transmitted words and the words of the next step
  logic clk_sent;
  logic clk_rx_word;
  logic clk_tx_next;
  logic clk_rx_next;

  clock_gate u_gate_sent (
    .clk         (clk_core),
    .enable      (fill_shift || rotate || boundary),
    .test_enable (scan_en),
    .gated_clk   (clk_sent)
  );

  clock_gate u_gate_rx_word (
    .clk         (clk_core),
    .enable      (boundary),
    .test_enable (scan_en),
    .gated_clk   (clk_rx_word)
  );

  clock_gate u_gate_tx_next (
    .clk         (clk_core),
    .enable      (arrival && fetch_dest == TO_TX),
    .test_enable (scan_en),
    .gated_clk   (clk_tx_next)
  );

  clock_gate u_gate_rx_next (
    .clk         (clk_core),
    .enable      (arrival && fetch_dest == TO_RX),
    .test_enable (scan_en),
    .gated_clk   (clk_rx_next)
  );

  // Shift the transmitted words: fill at the top, rotate for each lag, and
  // replace the newest word at each step. A boundary never meets a shift, and
  // words 1 to 15 hold on its edge.
  always_ff @(posedge clk_sent) begin
    if (fill_shift || rotate) begin
      for (int k = 0; k < 15; k++) begin
        sent[k] <= sent[k+1];
      end
      if (rotate) begin
        sent[15] <= sent[0];
      end else if (zero_load) begin
        sent[15] <= '0;
      end else begin
        sent[15] <= read_word;
      end
    end else begin
      sent[0] <= tx_next;
    end
  end

  always_ff @(posedge clk_rx_word) begin
    rx_word <= rx_next;
  end

  always_ff @(posedge clk_tx_next) begin
    tx_next <= read_word;
  end

  always_ff @(posedge clk_rx_next) begin
    rx_next <= read_word;
  end

  // Compare the peak and sum the magnitudes of the eligible lags
  logic [8:0]  pass_lag;
  logic        eligible;
  logic        peak_update;
  logic [51:0] add_s_a;
  logic [51:0] add_s_b;
  logic        add_s_sub;
  logic [51:0] add_s_sum;
  logic [1:0]  scale_bit;
  logic [7:0]  guard_lag;
  logic [8:0]  peak_distance;
  logic [7:0]  peak_offset;
  logic        guard_next;

  assign pass_lag    = {1'b0, window_l0} + {5'd0, phase[3:0]};
  assign eligible    = !pass_lag[8] && pass_lag[7:0] >= lowest_held[band];
  assign peak_update = (state == PEAK) && eligible && (!peak_set[band] || magnitude_larger);
  assign scale_bit   = phase[1:0];

  // Leave the peak's neighbours out of the tracking sum. The guard pass
  // spends its first cycle on the first lag's decision, and each decision is
  // registered a cycle ahead of its subtraction, so that the peak's compare
  // stays off the adder's path.
  assign guard_lag     = window_l0 + (guard_primed ? {4'd0, phase[3:0] + 4'd1} : 8'd0);
  assign peak_distance = {1'b0, guard_lag} - {1'b0, peak_lag[band]};
  assign peak_offset   = peak_distance[8] ? 8'd0 - peak_distance[7:0] : peak_distance[7:0];
  assign guard_next    = peak_offset != 8'd0 && peak_offset <= {5'd0, guard_held};

  always_ff @(posedge clk_core) begin
    guard_primed <= state == GUARD;
    guard_hit    <= guard_next;
  end

  always_comb begin
    add_s_a   = {5'd0, mag_sum[band]};
    add_s_b   = '0;
    add_s_sub = 1'b0;
    case (state)
      PEAK: begin
        add_s_b = eligible ? {13'd0, head_i} : '0;
      end
      SCALE_INIT: begin
        add_s_b   = {13'd0, band_best};
        add_s_sub = 1'b1;
      end
      GUARD: begin
        add_s_b   = (guard_primed && guard_hit) ? {13'd0, head_i} : '0;
        add_s_sub = 1'b1;
      end
      SCALE: begin
        add_s_a   = excess;
        add_s_b   = {5'd0, mag_sum[band]} << scale_bit;
        add_s_sub = 1'b1;
      end
      default: begin
      end
    endcase
  end

  assign add_s_sum = add_s_a + (add_s_b ^ {52{add_s_sub}}) + {51'd0, add_s_sub};

  // Take the logarithms from the normalized values
  logic [4:0]  energy_top;
  logic        energy_normalized;
  logic        magnitude_normalized;
  logic [9:0]  log_energy;
  logic [9:0]  log_magnitude;
  logic [10:0] log_difference;
  logic [9:0]  iso_next;
  logic        confirmed;

  assign energy_top           = energy_best[band][37:33];
  assign energy_normalized    = energy_top[4] || exp_energy == 6'd0;
  assign magnitude_normalized = band_best[38] || exp_magnitude == 6'd0;
  assign log_energy           = {exp_energy, energy_top[3:0]};
  assign log_magnitude        = {exp_magnitude, band_best[37:34]};
  assign log_difference       = {1'b0, log_energy} - {1'b0, log_magnitude};
  assign iso_next             = log_difference[10] ? 10'd0 : log_difference[9:0];
  assign confirmed            = result_valid && chain[band] && peak_lag[band] == est_delay[8*band +: 8];

  // Release 1.5, one-lag rule: with the tracking guard on, a tracking window
  // is valid only when its peak lies within one lag of the band's published
  // estimate. A band with the guard off, or in search, is not affected.
  logic [8:0] est_gap;
  logic       near_estimate;
  logic       lag_rule;

  assign est_gap       = {1'b0, peak_lag[band]} - {1'b0, est_delay[8*band +: 8]};
  assign near_estimate = est_gap == 9'd0 || est_gap == 9'd1 || est_gap == 9'h1FF;
  assign lag_rule      = tracking[band] && guard_held != 3'd0;

  // Open a window, and with it a search sweep or a tracking window
  logic window_start;
  logic sweep_start;

  assign window_start = start_arm && !window_open;
  assign sweep_start  = window_start && (tracking[arm_band] || sweep_window[arm_band] == 4'd0);

  // Gate the peak, its energy, the sum of magnitudes and the excess. Each
  // gated edge writes the band in process, and the other band holds.
  logic clk_mag_sum;
  logic clk_best;
  logic clk_energy_best;
  logic clk_peak_lag;
  logic clk_excess;

  clock_gate u_gate_mag_sum (
    .clk         (clk_core),
    .enable      (sweep_start || state == PEAK || state == GUARD || (state == SCALE_INIT && tracking[band])),
    .test_enable (scan_en),
    .gated_clk   (clk_mag_sum)
  );

  clock_gate u_gate_best (
    .clk         (clk_core),
    .enable      (peak_update || (state == NORMALIZE && !magnitude_normalized)),
    .test_enable (scan_en),
    .gated_clk   (clk_best)
  );

  clock_gate u_gate_energy_best (
    .clk         (clk_core),
    .enable      (peak_update || (state == NORMALIZE && !energy_normalized)),
    .test_enable (scan_en),
    .gated_clk   (clk_energy_best)
  );

  clock_gate u_gate_peak_lag (
    .clk         (clk_core),
    .enable      (peak_update),
    .test_enable (scan_en),
    .gated_clk   (clk_peak_lag)
  );

  clock_gate u_gate_excess (
    .clk         (clk_core),
    .enable      (state == SCALE_INIT || (state == SCALE && k_held[scale_bit])),
    .test_enable (scan_en),
    .gated_clk   (clk_excess)
  );

  // Keep each band's peak, its window's energy and the sum of magnitudes
  always_ff @(posedge clk_mag_sum) begin
    if (sweep_start) begin
      mag_sum[arm_band] <= '0;
    end else begin
      mag_sum[band] <= add_s_sum[46:0];
    end
  end

  always_ff @(posedge clk_best) begin
    if (peak_update) begin
      best[band] <= head_i;
    end else begin
      best[band] <= {band_best[37:0], 1'b0};
    end
  end

  always_ff @(posedge clk_energy_best) begin
    if (peak_update) begin
      energy_best[band] <= energy;
    end else begin
      energy_best[band] <= {energy_best[band][36:0], 1'b0};
    end
  end

  always_ff @(posedge clk_peak_lag) begin
    peak_lag[band] <= pass_lag[7:0];
  end

  always_ff @(posedge clk_excess) begin
    if (state == SCALE_INIT) begin
      excess <= tracking[band] ? {11'd0, band_best, 2'd0} : {7'd0, band_best, 6'd0};
    end else begin
      excess <= add_s_sum;
    end
  end

  always_ff @(posedge clk_core) begin
    if (state == DRAIN) begin
      k_held <= noise_k;
    end
  end

  always_ff @(posedge clk_core) begin
    if (state == DRAIN) begin
      guard_held <= avg_guard[3*band +: 3];
    end
  end

  // Gate the window's start and the sweep's settings
  // Each gate of a register with a reset is also open in reset, because
  // simulation applies a reset that starts asserted only at a clock edge
  logic clk_window;
  logic clk_sweep;

  clock_gate u_gate_window (
    .clk         (clk_core),
    .enable      (window_start || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_window)
  );

  clock_gate u_gate_sweep (
    .clk         (clk_core),
    .enable      (sweep_start || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_sweep)
  );

  always_ff @(posedge clk_window or negedge rst_n) begin
    if (!rst_n) begin
      window_l0 <= FIRST_LAG;
    end else begin
      window_l0 <= next_l0[arm_band];
    end
  end

  always_ff @(posedge clk_sweep or negedge rst_n) begin
    if (!rst_n) begin
      lowest_held <= {2{FIRST_LAG}};
      log_held    <= '0;
    end else begin
      lowest_held[arm_band] <= lowest_clamped[arm_band];
      log_held[arm_band]    <= tracking[arm_band] ? avg_track[3*arm_band +: 3]
                                                  : avg_search[3*arm_band +: 3];
    end
  end

  // Gate the published estimates
  logic clk_estimates;

  clock_gate u_gate_estimates (
    .clk         (clk_core),
    .enable      ((state == PUBLISH && result_valid) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_estimates)
  );

  always_ff @(posedge clk_estimates or negedge rst_n) begin
    if (!rst_n) begin
      est_delay <= '0;
      est_iso   <= '0;
      est_seen  <= '0;
    end else begin
      est_seen[band] <= 1'b1;
      // Write each band's fields at constant positions. A variable part-select
      // here comes out of synthesis as one that starts below bit 0 for band 1,
      // which a simulator of that text reads wrongly.
      if (band) begin
        est_delay[15:8] <= peak_lag[1];
        est_iso[19:10]  <= iso_next;
      end else begin
        est_delay[7:0] <= peak_lag[0];
        est_iso[9:0]   <= iso_next;
      end
    end
  end

  // Gate the capture walk's count and the outcome of each result
  logic walk_start;
  logic clk_fetch_count;
  logic clk_outcome;

  assign walk_start = (state == ARMING) && capture_done && !capture_spoiled;

  clock_gate u_gate_fetch_count (
    .clk         (clk_core),
    .enable      (corr_issued || zero_load || walk_start || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_fetch_count)
  );

  clock_gate u_gate_outcome (
    .clk         (clk_core),
    .enable      ((state == PUBLISH) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_outcome)
  );

  always_ff @(posedge clk_fetch_count or negedge rst_n) begin
    if (!rst_n) begin
      fetch_count <= '0;
    end else if (walk_start) begin
      fetch_count <= '0;
    end else begin
      fetch_count <= fetch_count + 9'd1;
    end
  end

  // Track after a valid result, and search again after a fourth miss
  always_ff @(posedge clk_outcome or negedge rst_n) begin
    if (!rst_n) begin
      tracking   <= '0;
      misses     <= '0;
      last_valid <= '0;
    end else begin
      last_valid[band] <= result_valid;
      if (result_valid) begin
        tracking[band] <= 1'b1;
        misses[band]   <= '0;
      end else if (tracking[band] && misses[band] != LAST_MISS) begin
        tracking[band] <= 1'b1;
        misses[band]   <= misses[band] + 2'd1;
      end else begin
        tracking[band] <= 1'b0;
        misses[band]   <= '0;
      end
    end
  end

  // Step the schedule, the capture walk and the result
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      state         <= IDLE;
      band          <= 1'b0;
      window_open   <= 1'b0;
      prefer_zero   <= 1'b1;
      added         <= '0;
      arm_timer     <= '0;
      seen_armed    <= 1'b0;
      drop          <= 1'b0;
      arm_request   <= '0;
      in_flight     <= 1'b0;
      fetch_dest    <= TO_FILL;
      tx_full       <= 1'b0;
      rx_full       <= 1'b0;
      step          <= '0;
      phase         <= '0;
      result_valid  <= 1'b0;
      exp_energy    <= '0;
      exp_magnitude <= '0;
      last_band     <= 1'b0;
      sweep_window  <= '0;
      chain         <= '0;
      peak_set      <= '0;
      est_confirm   <= '0;
    end else begin
      arm_request <= '0;
      est_confirm <= '0;

      // Remember a spell with no band to serve
      if (state == IDLE && !window_open && servable == 2'b00) begin
        prefer_zero <= 1'b1;
      end

      // Track reads and the words they bring
      if (corr_issued) begin
        in_flight  <= 1'b1;
        fetch_dest <= corr_dest;
      end
      if (arrival) begin
        in_flight <= 1'b0;
        if (fetch_dest == TO_TX) begin
          tx_full <= 1'b1;
        end
        if (fetch_dest == TO_RX) begin
          rx_full <= 1'b1;
        end
      end
      if (boundary) begin
        tx_full <= 1'b0;
        rx_full <= 1'b0;
      end

      case (state)
        IDLE: begin
          if (start_arm) begin
            band                  <= arm_band;
            arm_request[arm_band] <= 1'b1;
            arm_timer             <= '0;
            seen_armed            <= 1'b0;
            drop                  <= 1'b0;
            state                 <= ARMING;
            if (!window_open) begin
              window_open <= 1'b1;
              prefer_zero <= 1'b0;
              added       <= '0;
              if (tracking[arm_band] || sweep_window[arm_band] == 4'd0) begin
                peak_set[arm_band] <= 1'b0;
              end
            end
          end
        end

        ARMING: begin
          if (arm_timer != DONE_CYCLES) begin
            arm_timer <= arm_timer + 15'd1;
          end
          seen_armed <= seen_armed || band_cap_state == CAP_ARMED;
          drop       <= capture_spoiled;
          if (capture_done && capture_spoiled) begin
            state <= IDLE;
          end else if (capture_done) begin
            in_flight   <= 1'b0;
            tx_full     <= 1'b0;
            rx_full     <= 1'b0;
            step        <= '0;
            phase       <= '0;
            state       <= FILL;
          end
        end

        FILL: begin
          if (ready) begin
            state <= STEP;
          end
        end

        STEP: begin
          if (op_energy || rotate) begin
            phase <= phase + 5'd1;
          end else if (op_lag && step == LAST_STEP) begin
            state <= DRAIN;
          end else if (op_lag) begin
            phase <= '0;
            step  <= step + 7'd1;
          end
        end

        DRAIN: begin
          if (!operand_lag && !operand_energy && !mul_lag && !mul_energy && !pair_lag && !pair_energy) begin
            last_band <= band;
            added     <= added + 8'd1;
            phase     <= '0;
            if (added + 8'd1 == (8'd1 << log_held[band])) begin
              state <= ABS;
            end else begin
              state <= IDLE;
            end
          end
        end

        ABS, ORDER, MAGNITUDE: begin
          phase <= {1'b0, phase[3:0] + 4'd1};
          if (phase[3:0] == 4'd15) begin
            state <= (state == ABS) ? ORDER : (state == ORDER) ? MAGNITUDE : PEAK;
          end
        end

        PEAK: begin
          phase <= {1'b0, phase[3:0] + 4'd1};
          if (peak_update) begin
            peak_set[band] <= 1'b1;
          end
          if (phase[3:0] == 4'd15 && finish_window && tracking[band] && guard_held != 3'd0) begin
            state <= GUARD;
          end else if (phase[3:0] == 4'd15 && finish_window) begin
            state <= SCALE_INIT;
          end else if (phase[3:0] == 4'd15) begin
            sweep_window[band] <= sweep_window[band] + 4'd1;
            window_open        <= 1'b0;
            added              <= '0;
            state              <= IDLE;
          end
        end

        GUARD: begin
          if (guard_primed) begin
            phase <= {1'b0, phase[3:0] + 4'd1};
          end
          if (guard_primed && phase[3:0] == 4'd15) begin
            state <= SCALE_INIT;
          end
        end

        SCALE_INIT: begin
          phase <= 5'd3;
          state <= SCALE;
        end

        SCALE: begin
          phase <= phase - 5'd1;
          if (scale_bit == 2'd0) begin
            state <= CHECK;
          end
        end

        CHECK: begin
          result_valid  <= peak_set[band] && band_best != '0 && !excess[51]
                           && (!lag_rule || near_estimate);
          exp_energy    <= ENERGY_TOP;
          exp_magnitude <= MAGNITUDE_TOP;
          state         <= NORMALIZE;
        end

        NORMALIZE: begin
          if (!energy_normalized) begin
            exp_energy <= exp_energy - 6'd1;
          end
          if (!magnitude_normalized) begin
            exp_magnitude <= exp_magnitude - 6'd1;
          end
          if (energy_normalized && magnitude_normalized) begin
            state <= PUBLISH;
          end
        end

        PUBLISH: begin
          chain[band] <= result_valid;
          window_open <= 1'b0;
          added       <= '0;
          state       <= IDLE;
          if (result_valid) begin
            est_confirm[band] <= confirmed;
          end
          if (!tracking[band] || (!result_valid && misses[band] == LAST_MISS)) begin
            sweep_window[band] <= '0;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase

      // Abandon windows; a search starts its sweep again
      for (int b = 0; b < 2; b++) begin
        if (abandon[b]) begin
          chain[b] <= 1'b0;
          if (!tracking[b]) begin
            sweep_window[b] <= '0;
          end
          if (band == b[0] && window_open) begin
            window_open <= 1'b0;
            added       <= '0;
            state       <= IDLE;
          end
        end
      end
    end
  end

  // Report the schedule
  logic [1:0] in_progress;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      in_progress[b]          = window_open && band == b[0];
      corr_status[27*b +: 27] = {1'b0,
                                 misses[b],
                                 in_progress[b] ? added : 8'd0,
                                 in_progress[b] ? window_l0 : next_l0[b],
                                 6'd0,
                                 last_valid[b],
                                 tracking[b]};
    end
  end

  assign corr_held = (corr_hold || !corr_run) && state == IDLE;

  // Track reads in flight to the correlator
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      corr_read_en     <= 1'b0;
      corr_read_pend   <= 1'b0;
      corr_read_second <= 1'b0;
      corr_read_valid  <= 1'b0;
    end else begin
      corr_read_en     <= corr_issued;
      corr_read_pend   <= corr_read_en;
      corr_read_second <= corr_read_pend;
      corr_read_valid  <= corr_read_second;
    end
  end

  // Serve register reads of a capture
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      reg_pending     <= 1'b0;
      reg_read_en     <= 1'b0;
      reg_read_pend   <= 1'b0;
      reg_read_second <= 1'b0;
      reg_read_valid  <= 1'b0;
      reg_cap_ack     <= 1'b0;
    end else begin
      if (reg_cap_req) begin
        reg_pending <= 1'b1;
      end else if (|reg_issue) begin
        reg_pending <= 1'b0;
      end
      reg_read_en     <= |reg_issue;
      reg_read_pend   <= reg_read_en;
      reg_read_second <= reg_read_pend;
      reg_read_valid  <= reg_read_second;
      reg_cap_ack     <= reg_read_valid;
    end
  end

  // Gate the request and the data of a register read
  logic clk_read_request;
  logic clk_read_data;

  clock_gate u_gate_read_request (
    .clk         (clk_core),
    .enable      (reg_cap_req),
    .test_enable (scan_en),
    .gated_clk   (clk_read_request)
  );

  clock_gate u_gate_read_data (
    .clk         (clk_core),
    .enable      (reg_read_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_read_data)
  );

  always_ff @(posedge clk_read_request) begin
    reg_band <= reg_cap_band;
    reg_word <= reg_cap_word;
  end

  always_ff @(posedge clk_read_data) begin
    reg_cap_data <= reg_band ? cap_read_data[63:32] : cap_read_data[31:0];
  end

  // Drive the read ports, each address held until the next read
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      cap_read_en <= '0;
    end else begin
      cap_read_en <= reg_issue | corr_issue;
    end
  end

  // Gate the read addresses
  // Both ports share the gate, and a port that issues no read holds its
  // address.
  logic clk_read_address;

  clock_gate u_gate_read_address (
    .clk         (clk_core),
    .enable      (|(reg_issue | corr_issue)),
    .test_enable (scan_en),
    .gated_clk   (clk_read_address)
  );

  always_ff @(posedge clk_read_address) begin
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

  // Check only once a reset has acted, so that a start from any state, in
  // four or two states, stays quiet. The flag's initial value exists only in
  // simulation, and only these checks read it.
  bit   reset_seen = 1'b0;
  logic checks_on;

  always @(posedge clk_core) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      checks_on <= 1'b0;
    end else begin
      checks_on <= 1'b1;
    end
  end

  // Hold each read's address for the cycle after it, which the two-cycle
  // path into the capture memories' read registers assumes
  logic [17:0] port_addr;

  always_ff @(posedge clk_core) begin
    port_addr <= cap_read_addr;
  end

  always_ff @(posedge clk_core) begin
    if (reset_seen && checks_on) begin
      for (int b = 0; b < 2; b++) begin
        if (port_pend[b]) begin
          assert (!cap_read_en[b] && cap_read_addr[9*b +: 9] == port_addr[9*b +: 9])
            else $error("capture read: address not held for two cycles");
        end
      end
      assert (cap_read_valid == port_valid)
        else $error("capture read: read_valid out of step with the issued reads");
      assert (!(reg_cap_req && (reg_pending || reg_read_en || reg_read_pend || reg_read_second || reg_read_valid)))
        else $error("capture read: register request while one is outstanding");
      assert (!(fill_shift && (rotate || boundary)))
        else $error("correlator: a fill word arrived while the lags rotate");
    end
  end

endmodule
