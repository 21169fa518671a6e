// Register file and the core's copies of the settings

module reg_file (
  // register domain
  input  logic        clk_reg,
  input  logic        rst_n,          // synchronized register reset
  input  logic        write_en,
  input  logic [15:2] write_addr,
  input  logic [23:0] write_data,     // no field lies above bit 23
  input  logic [2:0]  write_strb,
  output logic        write_error,
  input  logic        read_en,
  input  logic [15:2] read_addr,
  output logic        read_ready,
  output logic [31:0] read_data,
  output logic        read_error,

  // core clock and resets
  input  logic        clk_core,
  input  logic        core_in_reset,  // core reset caught on clk_core
  input  logic        reg_rst_n,      // raw register reset, asynchronous
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        reg_phase,      // the next core edge is a clk_reg edge

  // settings in use, core clock, band b in bits [w*b +: w]
  output logic        corr_run,
  output logic        corr_hold,
  output logic [3:0]  noise_k,
  output logic [1:0]  software_mute,
  output logic [15:0] cfg_delay,
  output logic [7:0]  cfg_mu,
  output logic [1:0]  cfg_adapt,
  output logic [47:0] cfg_osc_thresh,
  output logic [7:0]  cfg_ckpt_log2,
  output logic [1:0]  cfg_det_enable,
  output logic [1:0]  cfg_stop_on_osc,
  output logic [1:0]  cfg_update,
  output logic [1:0]  auto_mode,
  output logic [15:0] manual_gain,
  output logic [15:0] margin,
  output logic [15:0] gain_min,
  output logic [15:0] gain_max,
  output logic [15:0] gain_step,
  output logic [5:0]  avg_search,
  output logic [5:0]  avg_track,
  output logic [5:0]  avg_guard,
  output logic [15:0] lowest_lag,

  // band commands, one-cycle pulses on clk_core
  output logic [1:0]  cmd_stop,
  output logic [1:0]  cmd_restart,
  output logic [1:0]  cmd_unmute,
  output logic [1:0]  cmd_arm,

  // status, core clock
  input  logic [5:0]  status_state,
  input  logic [1:0]  status_det_muted,
  input  logic [1:0]  status_base,
  input  logic [1:0]  status_cold,
  input  logic [3:0]  cap_state,
  input  logic [1:0]  osc_trip_pulse,
  input  logic [1:0]  band_in_reset,
  input  logic [1:0]  mute_status,
  input  logic [15:0] gain_code,
  input  logic [15:0] est_delay,
  input  logic [19:0] est_iso,
  input  logic [1:0]  est_seen,
  input  logic [53:0] corr_status,
  input  logic        corr_held,
  input  logic        last_band,

  // capture reads through the correlator, core clock
  output logic        reg_cap_req,
  output logic        reg_cap_band,
  output logic [8:0]  reg_cap_word,
  input  logic        reg_cap_ack,
  input  logic [31:0] reg_cap_data
);

  // Identification: the block's code in the upper three bytes and the
  // revision in the low byte. Each revision bit comes from a tie cell of its
  // own (rev_tie), which a metal-only revision reconnects.
  localparam logic [23:0] ID_CODE  = 24'h41_4643;
  localparam logic [7:0]  REVISION = 8'h02;

  logic [7:0] revision;

  for (genvar i = 0; i < 8; i++) begin : g_rev
    rev_tie #(.VALUE(REVISION[i])) u_rev (.z(revision[i]));
  end

  // Word offsets in the global page (0x0000) and in a band page (0x0100 + 0x100*b)
  localparam logic [5:0] GLOBAL_ID          = 6'h00;
  localparam logic [5:0] GLOBAL_CORR_CTRL   = 6'h01;
  localparam logic [5:0] GLOBAL_MUTE_CTRL   = 6'h02;
  localparam logic [5:0] GLOBAL_STATUS      = 6'h03;
  localparam logic [5:0] BAND_CMD           = 6'h00;
  localparam logic [5:0] BAND_STATUS        = 6'h01;
  localparam logic [5:0] BAND_DELAY         = 6'h02;
  localparam logic [5:0] BAND_ADAPT         = 6'h03;
  localparam logic [5:0] BAND_GAIN_CTRL     = 6'h04;
  localparam logic [5:0] BAND_GAIN_LIMITS   = 6'h05;
  localparam logic [5:0] BAND_OSC_THRESH    = 6'h06;
  localparam logic [5:0] BAND_OSC_CTRL      = 6'h07;
  localparam logic [5:0] BAND_GAIN          = 6'h08;
  localparam logic [5:0] BAND_ESTIMATE      = 6'h09;
  localparam logic [5:0] BAND_CORR_AVG      = 6'h0A;
  localparam logic [5:0] BAND_CORR_STATUS   = 6'h0B;

  // Read-write registers, as carried to the core
  localparam logic [3:0] KIND_DELAY       = 4'd0;
  localparam logic [3:0] KIND_ADAPT       = 4'd1;
  localparam logic [3:0] KIND_GAIN_CTRL   = 4'd2;
  localparam logic [3:0] KIND_GAIN_LIMITS = 4'd3;
  localparam logic [3:0] KIND_OSC_THRESH  = 4'd4;
  localparam logic [3:0] KIND_OSC_CTRL    = 4'd5;
  localparam logic [3:0] KIND_CORR_CTRL   = 4'd6;
  localparam logic [3:0] KIND_MUTE_CTRL   = 4'd7;
  localparam logic [3:0] KIND_CORR_AVG    = 4'd8;

  // Reset values
  localparam logic [7:0]  DEFAULT_DELAY       = 8'h20;
  localparam logic [3:0]  DEFAULT_MU          = 4'hA;
  localparam logic        DEFAULT_ADAPT       = 1'b1;
  localparam logic [7:0]  DEFAULT_MANUAL_GAIN = 8'h80;
  localparam logic [7:0]  DEFAULT_MARGIN      = 8'h1B;
  localparam logic        DEFAULT_AUTO        = 1'b0;
  localparam logic [7:0]  DEFAULT_GAIN_MIN    = 8'h40;
  localparam logic [7:0]  DEFAULT_GAIN_MAX    = 8'hFF;
  localparam logic [7:0]  DEFAULT_GAIN_STEP   = 8'h02;
  localparam logic [23:0] DEFAULT_OSC_THRESH  = 24'h40_0000;
  localparam logic [3:0]  DEFAULT_CKPT_LOG2   = 4'h8;
  localparam logic        DEFAULT_DET_ENABLE  = 1'b0;
  localparam logic        DEFAULT_STOP_ON_OSC = 1'b0;
  localparam logic        DEFAULT_RUN         = 1'b1;
  localparam logic        DEFAULT_HOLD        = 1'b0;
  localparam logic [3:0]  DEFAULT_NOISE_K     = 4'h1;
  localparam logic [1:0]  DEFAULT_MUTE        = 2'b00;
  localparam logic [2:0]  DEFAULT_AVG_SEARCH  = 3'd2;
  localparam logic [2:0]  DEFAULT_AVG_TRACK   = 3'd2;
  localparam logic [2:0]  DEFAULT_AVG_GUARD   = 3'd0;
  localparam logic [7:0]  DEFAULT_LOWEST_LAG  = 8'd4;

  localparam logic [7:0] DELAY_MIN = 8'd4;
  localparam logic [7:0] DELAY_MAX = 8'd192;

  localparam logic [1:0] CAPTURE_DONE = 2'd2;

  // Capture read steps on the core side
  localparam logic [1:0] FETCH_IDLE = 2'd0;
  localparam logic [1:0] FETCH_WAIT = 2'd1;
  localparam logic [1:0] FETCH_DONE = 2'd2;

  typedef struct packed {
    logic       setting;
    logic [3:0] kind;
    logic       band;
    logic       command;
    logic       core_status;
    logic       capture;
  } target_t;

  // Register domain
  // Each band's, and each byte lane's, bits of these settings load on a
  // gated clock of their own.
  /* verilator lint_off MULTIDRIVEN */
  logic [1:0][7:0]  shadow_delay;
  logic [1:0][7:0]  shadow_manual_gain;
  logic [1:0][7:0]  shadow_margin;
  logic [1:0][7:0]  shadow_gain_min;
  logic [1:0][7:0]  shadow_gain_max;
  logic [1:0][7:0]  shadow_gain_step;
  logic [1:0][23:0] shadow_osc_thresh;
  logic [1:0][7:0]  shadow_lowest_lag;
  /* verilator lint_on MULTIDRIVEN */
  logic [1:0][3:0]  shadow_mu;
  logic [1:0]       shadow_adapt;
  logic [1:0]       shadow_auto;
  logic [1:0][3:0]  shadow_ckpt_log2;
  logic [1:0]       shadow_det_enable;
  logic [1:0]       shadow_stop_on_osc;
  logic             shadow_run;
  logic             shadow_hold;
  logic [3:0]       shadow_noise_k;
  logic [1:0]       shadow_mute;
  logic [1:0][2:0]  shadow_avg_search;
  logic [1:0][2:0]  shadow_avg_track;
  logic [1:0][2:0]  shadow_avg_guard;
  logic [1:0]       trip_sticky;

  target_t          write_target;
  target_t          read_target;
  logic             write_setting;
  logic             write_command;
  logic [23:0]      write_bytes;
  logic             read_error_now;
  logic [31:0]      read_value;
  logic             capture_start;
  logic             read_band_status;
  logic [1:0]       status_read;

  logic             settings_strobe;
  logic [1:0][3:0]  command_pulse;
  logic [23:0]      write_value;
  logic [2:0]       write_lanes;
  logic [3:0]       write_kind;
  logic             write_band;
  logic             capture_wait;
  logic             capture_request;
  logic             capture_band;
  logic [8:0]       capture_word;
  logic             capture_finish;

  // Core side
  logic             reg_in_reset;
  logic             core_side_rst_n;
  logic             settings_sync;
  logic [1:0][3:0]  command_sync;
  logic             settings_seen;
  logic [1:0][3:0]  command_seen;
  logic [1:0][3:0]  command_rise;
  logic             settings_rise;
  logic [2:0]       stage_age;
  logic [23:0]      stage_value;
  logic [2:0]       stage_lanes;
  logic [3:0]       stage_kind;
  logic             stage_band;
  logic             reg_was_in_reset;
  logic             reload;
  logic             commit;
  logic [1:0]       trip_pending;
  logic             capture_request_sync;
  logic [1:0]       fetch_step;
  logic             fetch_error;
  logic [31:0]      fetch_data;

  /* verilator lint_off MULTIDRIVEN */
  logic [1:0][7:0]  delay_copy;
  logic [1:0][7:0]  manual_gain_copy;
  logic [1:0][7:0]  margin_copy;
  logic [1:0][7:0]  gain_min_copy;
  logic [1:0][7:0]  gain_max_copy;
  logic [1:0][7:0]  gain_step_copy;
  logic [1:0][23:0] osc_thresh_copy;
  logic [1:0][7:0]  lowest_lag_copy;
  /* verilator lint_on MULTIDRIVEN */
  logic [1:0][3:0]  mu_copy;
  logic [1:0]       adapt_copy;
  logic [1:0]       auto_copy;
  logic [1:0][3:0]  ckpt_log2_copy;
  logic [1:0]       det_enable_copy;
  logic [1:0]       stop_on_osc_copy;
  logic             run_copy;
  logic             hold_copy;
  logic [3:0]       noise_k_copy;
  logic [1:0]       mute_copy;
  logic [1:0][2:0]  avg_search_copy;
  logic [1:0][2:0]  avg_track_copy;
  logic [1:0][2:0]  avg_guard_copy;

  logic [1:0][7:0]  delay_next;
  logic [1:0][3:0]  mu_next;
  logic [1:0]       adapt_next;
  logic [1:0]       auto_next;
  logic [1:0][23:0] osc_thresh_next;
  logic [1:0][3:0]  ckpt_log2_next;
  logic [1:0]       det_enable_next;
  logic [1:0]       stop_on_osc_next;
  logic             run_next;
  logic             hold_next;
  logic [3:0]       noise_k_next;
  logic [1:0]       mute_next;
  logic [1:0][2:0]  avg_search_next;
  logic [1:0][2:0]  avg_track_next;
  logic [1:0][2:0]  avg_guard_next;
  logic [1:0]       band_changed;

  logic             clk_write_value;
  logic             clk_capture_address;
  logic             clk_stage;
  logic             clk_fetch_address;
  logic             clk_fetch_data;

  // Decode a word address
  function automatic target_t decode(input logic [15:2] address);
    target_t target;
    target = '0;
    if (address[15:12] == 4'h1) begin
      target.capture = 1'b1;
      target.band    = address[11];
    end else if (address[15:8] == 8'h00) begin
      case (address[7:2])
        GLOBAL_CORR_CTRL: begin
          target.setting = 1'b1;
          target.kind    = KIND_CORR_CTRL;
        end
        GLOBAL_MUTE_CTRL: begin
          target.setting = 1'b1;
          target.kind    = KIND_MUTE_CTRL;
        end
        GLOBAL_STATUS: begin
          target.core_status = 1'b1;
        end
        default: begin
        end
      endcase
    end else if (address[15:8] == 8'h01 || address[15:8] == 8'h02) begin
      target.band = address[9];
      case (address[7:2])
        BAND_CMD: begin
          target.command = 1'b1;
        end
        BAND_DELAY, BAND_ADAPT, BAND_GAIN_CTRL, BAND_GAIN_LIMITS, BAND_OSC_THRESH, BAND_OSC_CTRL: begin
          target.setting = 1'b1;
          target.kind    = 4'(address[7:2] - BAND_DELAY);
        end
        BAND_CORR_AVG: begin
          target.setting = 1'b1;
          target.kind    = KIND_CORR_AVG;
        end
        BAND_GAIN, BAND_ESTIMATE, BAND_CORR_STATUS: begin
          target.core_status = 1'b1;
        end
        default: begin
        end
      endcase
    end
    return target;
  endfunction

  // Read back a setting
  function automatic logic [23:0] setting_value(input logic [3:0] kind, input logic band);
    case (kind)
      KIND_DELAY:       return {16'h0, shadow_delay[band]};
      KIND_ADAPT:       return {15'h0, shadow_adapt[band], 4'h0, shadow_mu[band]};
      KIND_GAIN_CTRL:   return {7'h0, shadow_auto[band], shadow_margin[band], shadow_manual_gain[band]};
      KIND_GAIN_LIMITS: return {shadow_gain_step[band], shadow_gain_max[band], shadow_gain_min[band]};
      KIND_OSC_THRESH:  return shadow_osc_thresh[band];
      KIND_OSC_CTRL:    return {14'h0, shadow_stop_on_osc[band], shadow_det_enable[band], 4'h0, shadow_ckpt_log2[band]};
      KIND_CORR_CTRL:   return {12'h0, shadow_noise_k, 6'h0, shadow_hold, shadow_run};
      KIND_CORR_AVG:    return {5'h0, shadow_avg_guard[band], shadow_lowest_lag[band], 1'b0, shadow_avg_track[band], 1'b0,
                                shadow_avg_search[band]};
      default:          return {22'h0, shadow_mute};
    endcase
  endfunction

  // Flag a target in reset, whose access ends with SLVERR and no effect
  function automatic logic target_error(input logic command, input logic core_status, input logic capture, input logic band);
    return (command && band_in_reset[band])
        || (core_status && core_in_reset)
        || (capture && (core_in_reset || cap_state[2*band +: 2] != CAPTURE_DONE));
  endfunction

  assign write_target  = decode(write_addr);
  assign write_error   = target_error(write_target.command, write_target.core_status, write_target.capture, write_target.band);
  assign write_setting = write_en && write_target.setting;
  assign write_command = write_en && write_target.command && !write_error;

  // Clamp the bulk delay as written
  always_comb begin
    write_bytes = write_data;
    if (write_target.kind == KIND_DELAY && write_data[7:0] < DELAY_MIN) begin
      write_bytes[7:0] = DELAY_MIN;
    end
    if (write_target.kind == KIND_DELAY && write_data[7:0] > DELAY_MAX) begin
      write_bytes[7:0] = DELAY_MAX;
    end
  end

  // Write the shadow registers
  always_ff @(posedge clk_reg or negedge rst_n) begin
    if (!rst_n) begin
      shadow_mu          <= {2{DEFAULT_MU}};
      shadow_adapt       <= {2{DEFAULT_ADAPT}};
      shadow_auto        <= {2{DEFAULT_AUTO}};
      shadow_ckpt_log2   <= {2{DEFAULT_CKPT_LOG2}};
      shadow_det_enable  <= {2{DEFAULT_DET_ENABLE}};
      shadow_stop_on_osc <= {2{DEFAULT_STOP_ON_OSC}};
      shadow_run         <= DEFAULT_RUN;
      shadow_hold        <= DEFAULT_HOLD;
      shadow_noise_k     <= DEFAULT_NOISE_K;
      shadow_mute        <= DEFAULT_MUTE;
      shadow_avg_search  <= {2{DEFAULT_AVG_SEARCH}};
      shadow_avg_track   <= {2{DEFAULT_AVG_TRACK}};
      shadow_avg_guard   <= {2{DEFAULT_AVG_GUARD}};
    end else if (write_setting) begin
      case (write_target.kind)
        // Keep the kinds written on gated clocks out of the default arm
        KIND_DELAY, KIND_GAIN_LIMITS, KIND_OSC_THRESH: begin
        end
        KIND_ADAPT: begin
          if (write_strb[0]) begin
            shadow_mu[write_target.band] <= write_bytes[3:0];
          end
          if (write_strb[1]) begin
            shadow_adapt[write_target.band] <= write_bytes[8];
          end
        end
        KIND_GAIN_CTRL: begin
          if (write_strb[2]) begin
            shadow_auto[write_target.band] <= write_bytes[16];
          end
        end
        KIND_OSC_CTRL: begin
          if (write_strb[0]) begin
            shadow_ckpt_log2[write_target.band] <= write_bytes[3:0];
          end
          if (write_strb[1]) begin
            shadow_det_enable[write_target.band] <= write_bytes[8];
          end
          if (write_strb[1]) begin
            shadow_stop_on_osc[write_target.band] <= write_bytes[9];
          end
        end
        KIND_CORR_CTRL: begin
          if (write_strb[0]) begin
            shadow_run <= write_bytes[0];
          end
          if (write_strb[0]) begin
            shadow_hold <= write_bytes[1];
          end
          if (write_strb[1]) begin
            shadow_noise_k <= write_bytes[11:8];
          end
        end
        KIND_CORR_AVG: begin
          if (write_strb[0]) begin
            shadow_avg_search[write_target.band] <= write_bytes[2:0];
            shadow_avg_track[write_target.band]  <= write_bytes[6:4];
          end
          if (write_strb[2]) begin
            shadow_avg_guard[write_target.band] <= write_bytes[18:16];
          end
        end
        default: begin
          if (write_strb[0]) begin
            shadow_mute <= write_bytes[1:0];
          end
        end
      endcase
    end
  end

  // Write the gated shadow registers, a gate for each byte lane of a band's
  // setting. The gates also open during the register reset, because a
  // two-state simulation can start with the synchronized reset already low
  // and then applies it only on a clock edge.
  for (genvar b = 0; b < 2; b++) begin : g_shadow
    logic [2:0] lanes;
    logic       clk_shadow_delay;
    logic       clk_shadow_manual_gain;
    logic       clk_shadow_margin;
    logic       clk_shadow_gain_min;
    logic       clk_shadow_gain_max;
    logic       clk_shadow_gain_step;
    logic       clk_shadow_lowest_lag;

    assign lanes = (write_setting && write_target.band == 1'(b)) ? write_strb : 3'b000;

    // Bulk delay
    clock_gate u_gate_shadow_delay (
      .clk         (clk_reg),
      .enable      (!rst_n || (lanes[0] && write_target.kind == KIND_DELAY)),
      .test_enable (scan_en),
      .gated_clk   (clk_shadow_delay)
    );

    always_ff @(posedge clk_shadow_delay or negedge rst_n) begin
      if (!rst_n) begin
        shadow_delay[b] <= DEFAULT_DELAY;
      end else begin
        shadow_delay[b] <= write_bytes[7:0];
      end
    end

    // Manual gain
    clock_gate u_gate_shadow_manual_gain (
      .clk         (clk_reg),
      .enable      (!rst_n || (lanes[0] && write_target.kind == KIND_GAIN_CTRL)),
      .test_enable (scan_en),
      .gated_clk   (clk_shadow_manual_gain)
    );

    always_ff @(posedge clk_shadow_manual_gain or negedge rst_n) begin
      if (!rst_n) begin
        shadow_manual_gain[b] <= DEFAULT_MANUAL_GAIN;
      end else begin
        shadow_manual_gain[b] <= write_bytes[7:0];
      end
    end

    // Margin
    clock_gate u_gate_shadow_margin (
      .clk         (clk_reg),
      .enable      (!rst_n || (lanes[1] && write_target.kind == KIND_GAIN_CTRL)),
      .test_enable (scan_en),
      .gated_clk   (clk_shadow_margin)
    );

    always_ff @(posedge clk_shadow_margin or negedge rst_n) begin
      if (!rst_n) begin
        shadow_margin[b] <= DEFAULT_MARGIN;
      end else begin
        shadow_margin[b] <= write_bytes[15:8];
      end
    end

    // Gain limits and step
    clock_gate u_gate_shadow_gain_min (
      .clk         (clk_reg),
      .enable      (!rst_n || (lanes[0] && write_target.kind == KIND_GAIN_LIMITS)),
      .test_enable (scan_en),
      .gated_clk   (clk_shadow_gain_min)
    );

    always_ff @(posedge clk_shadow_gain_min or negedge rst_n) begin
      if (!rst_n) begin
        shadow_gain_min[b] <= DEFAULT_GAIN_MIN;
      end else begin
        shadow_gain_min[b] <= write_bytes[7:0];
      end
    end

    clock_gate u_gate_shadow_gain_max (
      .clk         (clk_reg),
      .enable      (!rst_n || (lanes[1] && write_target.kind == KIND_GAIN_LIMITS)),
      .test_enable (scan_en),
      .gated_clk   (clk_shadow_gain_max)
    );

    always_ff @(posedge clk_shadow_gain_max or negedge rst_n) begin
      if (!rst_n) begin
        shadow_gain_max[b] <= DEFAULT_GAIN_MAX;
      end else begin
        shadow_gain_max[b] <= write_bytes[15:8];
      end
    end

    clock_gate u_gate_shadow_gain_step (
      .clk         (clk_reg),
      .enable      (!rst_n || (lanes[2] && write_target.kind == KIND_GAIN_LIMITS)),
      .test_enable (scan_en),
      .gated_clk   (clk_shadow_gain_step)
    );

    always_ff @(posedge clk_shadow_gain_step or negedge rst_n) begin
      if (!rst_n) begin
        shadow_gain_step[b] <= DEFAULT_GAIN_STEP;
      end else begin
        shadow_gain_step[b] <= write_bytes[23:16];
      end
    end

    // Oscillation threshold, by byte lane
    for (genvar lane = 0; lane < 3; lane++) begin : g_lane
      logic clk_shadow_osc_thresh;

      clock_gate u_gate_shadow_osc_thresh (
        .clk         (clk_reg),
        .enable      (!rst_n || (lanes[lane] && write_target.kind == KIND_OSC_THRESH)),
        .test_enable (scan_en),
        .gated_clk   (clk_shadow_osc_thresh)
      );

      always_ff @(posedge clk_shadow_osc_thresh or negedge rst_n) begin
        if (!rst_n) begin
          shadow_osc_thresh[b][8*lane +: 8] <= DEFAULT_OSC_THRESH[8*lane +: 8];
        end else begin
          shadow_osc_thresh[b][8*lane +: 8] <= write_bytes[8*lane +: 8];
        end
      end
    end

    // Lowest lag
    clock_gate u_gate_shadow_lowest_lag (
      .clk         (clk_reg),
      .enable      (!rst_n || (lanes[1] && write_target.kind == KIND_CORR_AVG)),
      .test_enable (scan_en),
      .gated_clk   (clk_shadow_lowest_lag)
    );

    always_ff @(posedge clk_shadow_lowest_lag or negedge rst_n) begin
      if (!rst_n) begin
        shadow_lowest_lag[b] <= DEFAULT_LOWEST_LAG;
      end else begin
        shadow_lowest_lag[b] <= write_bytes[15:8];
      end
    end
  end

  // Pulse strobes and commands toward the core
  always_ff @(posedge clk_reg or negedge rst_n) begin
    if (!rst_n) begin
      settings_strobe <= 1'b0;
      command_pulse   <= '0;
    end else begin
      settings_strobe <= write_setting;
      command_pulse   <= '0;
      if (write_command && write_strb[0]) begin
        command_pulse[write_target.band] <= write_data[3:0];
      end
    end
  end

  // Hold the written bytes until the core has staged them
  clock_gate u_gate_write_value (
    .clk         (clk_reg),
    .enable      (write_setting),
    .test_enable (scan_en),
    .gated_clk   (clk_write_value)
  );

  always_ff @(posedge clk_write_value) begin
    write_value <= write_bytes;
    write_lanes <= write_strb[2:0];
    write_kind  <= write_target.kind;
    write_band  <= write_target.band;
  end

  // Select read data
  assign read_target    = decode(read_addr);
  assign read_error_now = target_error(read_target.command, read_target.core_status, read_target.capture, read_target.band);
  assign capture_start  = read_en && read_target.capture && !read_error_now;

  assign read_band_status = (read_addr[15:8] == 8'h01 || read_addr[15:8] == 8'h02) && read_addr[7:2] == BAND_STATUS;

  always_comb begin
    read_value = '0;
    if (read_target.setting) begin
      read_value = {8'h0, setting_value(read_target.kind, read_target.band)};
    end else if (read_addr[15:8] == 8'h00) begin
      case (read_addr[7:2])
        GLOBAL_ID:     read_value = {ID_CODE, revision};
        GLOBAL_STATUS: read_value = {27'h0, last_band, corr_held, core_in_reset, mute_status};
        default:       read_value = '0;
      endcase
    end else if (read_band_status) begin
      read_value = {23'h0,
                    trip_sticky[read_target.band],
                    cap_state[2*read_target.band +: 2],
                    status_cold[read_target.band],
                    status_base[read_target.band],
                    status_det_muted[read_target.band],
                    status_state[3*read_target.band +: 3]};
    end else if (read_target.core_status && read_addr[7:2] == BAND_GAIN) begin
      read_value = {24'h0, gain_code[8*read_target.band +: 8]};
    end else if (read_target.core_status && read_addr[7:2] == BAND_CORR_STATUS) begin
      read_value = {5'h0, corr_status[27*read_target.band +: 27]};
    end else if (read_target.core_status) begin
      read_value = {est_seen[read_target.band],
                    13'h0,
                    est_iso[10*read_target.band +: 10],
                    est_delay[8*read_target.band +: 8]};
    end
  end

  assign capture_finish = capture_request && fetch_step == FETCH_DONE;
  assign read_ready     = (read_en && !capture_start) || capture_finish;
  assign read_data      = capture_finish ? fetch_data : read_value;
  assign read_error     = capture_finish ? fetch_error : read_error_now;

  // Request a capture word and hold the request until answered
  always_ff @(posedge clk_reg or negedge rst_n) begin
    if (!rst_n) begin
      capture_wait    <= 1'b0;
      capture_request <= 1'b0;
    end else begin
      if (capture_start) begin
        capture_wait <= 1'b1;
      end else if (capture_finish) begin
        capture_wait <= 1'b0;
      end
      if (capture_finish) begin
        capture_request <= 1'b0;
      end else if (capture_wait && fetch_step == FETCH_IDLE) begin
        capture_request <= 1'b1;
      end
    end
  end

  // Take the capture address. Its enable depends on the core's status and
  // capture state, so it has one core period, as the read data do.
  clock_gate u_gate_capture_address (
    .clk         (clk_reg),
    .enable      (capture_start),
    .test_enable (scan_en),
    .gated_clk   (clk_capture_address)
  );

  always_ff @(posedge clk_capture_address) begin
    capture_band <= read_target.band;
    capture_word <= read_addr[10:2];
  end

  // Keep detector trips until BAND_STATUS is read
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      status_read[b] = read_en && read_band_status && read_target.band == 1'(b);
    end
  end

  always_ff @(posedge clk_reg or negedge rst_n) begin
    if (!rst_n) begin
      trip_sticky <= '0;
    end else begin
      trip_sticky <= (trip_sticky & ~status_read) | trip_pending;
    end
  end

  // Catch the register reset on clk_core
  reset_catch u_reg_reset (
    .clk       (clk_core),
    .arst_n    (reg_rst_n),
    .test_mode (test_mode),
    .in_reset  (reg_in_reset)
  );

  assign core_side_rst_n = !reg_in_reset;

  // Synchronize strobes into the core
  sync_3ff #(
    .WIDTH (9)
  ) u_write_sync (
    .clk      (clk_core),
    .rst_n    (core_side_rst_n),
    .async_in ({command_pulse, settings_strobe}),
    .sync_out ({command_sync, settings_sync})
  );

  sync_3ff u_capture_sync (
    .clk      (clk_core),
    .rst_n    (core_side_rst_n),
    .async_in (capture_request),
    .sync_out (capture_request_sync)
  );

  assign settings_rise = settings_sync && !settings_seen;

  // A staged value is committed three cycles later unless a register reset
  // was caught meanwhile, because the reset may have torn it while staged.
  always_ff @(posedge clk_core or negedge core_side_rst_n) begin
    if (!core_side_rst_n) begin
      settings_seen    <= 1'b0;
      command_seen     <= '0;
      command_rise     <= '0;
      stage_age        <= '0;
      reg_was_in_reset <= 1'b1;
    end else begin
      settings_seen    <= settings_sync;
      command_seen     <= command_sync;
      command_rise     <= command_sync & ~command_seen;
      stage_age        <= {stage_age[1:0], settings_rise};
      reg_was_in_reset <= 1'b0;
    end
  end

  // Stage the written bytes
  clock_gate u_gate_stage (
    .clk         (clk_core),
    .enable      (settings_rise),
    .test_enable (scan_en),
    .gated_clk   (clk_stage)
  );

  always_ff @(posedge clk_stage) begin
    stage_value <= write_value;
    stage_lanes <= write_lanes;
    stage_kind  <= write_kind;
    stage_band  <= write_band;
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      cmd_stop[b]    = command_rise[b][0];
      cmd_restart[b] = command_rise[b][1];
      cmd_unmute[b]  = command_rise[b][2];
      cmd_arm[b]     = command_rise[b][3];
    end
  end

  // Load the defaults when the register reset ends, and also while the core
  // and register resets are both asserted, so the copies are set at power-up
  assign reload = (reg_was_in_reset && !reg_in_reset) || (reg_in_reset && core_in_reset);
  assign commit = stage_age[2];

  // Select the next value of each copy that loads on every edge, and of the
  // band settings that the supervisors compare
  always_comb begin
    delay_next       = delay_copy;
    mu_next          = mu_copy;
    adapt_next       = adapt_copy;
    auto_next        = auto_copy;
    osc_thresh_next  = osc_thresh_copy;
    ckpt_log2_next   = ckpt_log2_copy;
    det_enable_next  = det_enable_copy;
    stop_on_osc_next = stop_on_osc_copy;
    run_next         = run_copy;
    hold_next        = hold_copy;
    noise_k_next     = noise_k_copy;
    mute_next        = mute_copy;
    avg_search_next  = avg_search_copy;
    avg_track_next   = avg_track_copy;
    avg_guard_next   = avg_guard_copy;

    if (reload) begin
      delay_next       = {2{DEFAULT_DELAY}};
      mu_next          = {2{DEFAULT_MU}};
      adapt_next       = {2{DEFAULT_ADAPT}};
      auto_next        = {2{DEFAULT_AUTO}};
      osc_thresh_next  = {2{DEFAULT_OSC_THRESH}};
      ckpt_log2_next   = {2{DEFAULT_CKPT_LOG2}};
      det_enable_next  = {2{DEFAULT_DET_ENABLE}};
      stop_on_osc_next = {2{DEFAULT_STOP_ON_OSC}};
      run_next         = DEFAULT_RUN;
      hold_next        = DEFAULT_HOLD;
      noise_k_next     = DEFAULT_NOISE_K;
      mute_next        = DEFAULT_MUTE;
      avg_search_next  = {2{DEFAULT_AVG_SEARCH}};
      avg_track_next   = {2{DEFAULT_AVG_TRACK}};
      avg_guard_next   = {2{DEFAULT_AVG_GUARD}};
    end else if (commit) begin
      case (stage_kind)
        KIND_DELAY: begin
          if (stage_lanes[0]) begin
            delay_next[stage_band] = stage_value[7:0];
          end
        end
        KIND_ADAPT: begin
          if (stage_lanes[0]) begin
            mu_next[stage_band] = stage_value[3:0];
          end
          if (stage_lanes[1]) begin
            adapt_next[stage_band] = stage_value[8];
          end
        end
        KIND_GAIN_CTRL: begin
          if (stage_lanes[2]) begin
            auto_next[stage_band] = stage_value[16];
          end
        end
        // Keep the limits, which only gated copies take, out of the default arm
        KIND_GAIN_LIMITS: begin
        end
        KIND_OSC_THRESH: begin
          if (stage_lanes[0]) begin
            osc_thresh_next[stage_band][7:0] = stage_value[7:0];
          end
          if (stage_lanes[1]) begin
            osc_thresh_next[stage_band][15:8] = stage_value[15:8];
          end
          if (stage_lanes[2]) begin
            osc_thresh_next[stage_band][23:16] = stage_value[23:16];
          end
        end
        KIND_OSC_CTRL: begin
          if (stage_lanes[0]) begin
            ckpt_log2_next[stage_band] = stage_value[3:0];
          end
          if (stage_lanes[1]) begin
            det_enable_next[stage_band] = stage_value[8];
          end
          if (stage_lanes[1]) begin
            stop_on_osc_next[stage_band] = stage_value[9];
          end
        end
        KIND_CORR_CTRL: begin
          if (stage_lanes[0]) begin
            run_next = stage_value[0];
          end
          if (stage_lanes[0]) begin
            hold_next = stage_value[1];
          end
          if (stage_lanes[1]) begin
            noise_k_next = stage_value[11:8];
          end
        end
        KIND_CORR_AVG: begin
          if (stage_lanes[0]) begin
            avg_search_next[stage_band] = stage_value[2:0];
            avg_track_next[stage_band]  = stage_value[6:4];
          end
          if (stage_lanes[2]) begin
            avg_guard_next[stage_band] = stage_value[18:16];
          end
        end
        default: begin
          if (stage_lanes[0]) begin
            mute_next = stage_value[1:0];
          end
        end
      endcase
    end
  end

  // Keep the copies through core and register resets
  always_ff @(posedge clk_core) begin
    mu_copy          <= mu_next;
    adapt_copy       <= adapt_next;
    auto_copy        <= auto_next;
    ckpt_log2_copy   <= ckpt_log2_next;
    det_enable_copy  <= det_enable_next;
    stop_on_osc_copy <= stop_on_osc_next;
    run_copy         <= run_next;
    hold_copy        <= hold_next;
    noise_k_copy     <= noise_k_next;
    mute_copy        <= mute_next;
    avg_search_copy  <= avg_search_next;
    avg_track_copy   <= avg_track_next;
    avg_guard_copy   <= avg_guard_next;
  end

  // Load the gated copies, a gate for each byte lane of a band's setting.
  // Every gated edge loads the default on a reload, else the staged byte.
  for (genvar b = 0; b < 2; b++) begin : g_copy
    logic [2:0] lanes;
    logic       clk_delay_copy;
    logic       clk_manual_gain_copy;
    logic       clk_margin_copy;
    logic       clk_gain_min_copy;
    logic       clk_gain_max_copy;
    logic       clk_gain_step_copy;
    logic       clk_lowest_lag_copy;

    assign lanes = (commit && stage_band == 1'(b)) ? stage_lanes : 3'b000;

    // Bulk delay
    clock_gate u_gate_delay_copy (
      .clk         (clk_core),
      .enable      (reload || (lanes[0] && stage_kind == KIND_DELAY)),
      .test_enable (scan_en),
      .gated_clk   (clk_delay_copy)
    );

    always_ff @(posedge clk_delay_copy) begin
      if (reload) begin
        delay_copy[b] <= DEFAULT_DELAY;
      end else begin
        delay_copy[b] <= stage_value[7:0];
      end
    end

    // Manual gain
    clock_gate u_gate_manual_gain_copy (
      .clk         (clk_core),
      .enable      (reload || (lanes[0] && stage_kind == KIND_GAIN_CTRL)),
      .test_enable (scan_en),
      .gated_clk   (clk_manual_gain_copy)
    );

    always_ff @(posedge clk_manual_gain_copy) begin
      if (reload) begin
        manual_gain_copy[b] <= DEFAULT_MANUAL_GAIN;
      end else begin
        manual_gain_copy[b] <= stage_value[7:0];
      end
    end

    // Margin
    clock_gate u_gate_margin_copy (
      .clk         (clk_core),
      .enable      (reload || (lanes[1] && stage_kind == KIND_GAIN_CTRL)),
      .test_enable (scan_en),
      .gated_clk   (clk_margin_copy)
    );

    always_ff @(posedge clk_margin_copy) begin
      if (reload) begin
        margin_copy[b] <= DEFAULT_MARGIN;
      end else begin
        margin_copy[b] <= stage_value[15:8];
      end
    end

    // Gain limits and step
    clock_gate u_gate_gain_min_copy (
      .clk         (clk_core),
      .enable      (reload || (lanes[0] && stage_kind == KIND_GAIN_LIMITS)),
      .test_enable (scan_en),
      .gated_clk   (clk_gain_min_copy)
    );

    always_ff @(posedge clk_gain_min_copy) begin
      if (reload) begin
        gain_min_copy[b] <= DEFAULT_GAIN_MIN;
      end else begin
        gain_min_copy[b] <= stage_value[7:0];
      end
    end

    clock_gate u_gate_gain_max_copy (
      .clk         (clk_core),
      .enable      (reload || (lanes[1] && stage_kind == KIND_GAIN_LIMITS)),
      .test_enable (scan_en),
      .gated_clk   (clk_gain_max_copy)
    );

    always_ff @(posedge clk_gain_max_copy) begin
      if (reload) begin
        gain_max_copy[b] <= DEFAULT_GAIN_MAX;
      end else begin
        gain_max_copy[b] <= stage_value[15:8];
      end
    end

    clock_gate u_gate_gain_step_copy (
      .clk         (clk_core),
      .enable      (reload || (lanes[2] && stage_kind == KIND_GAIN_LIMITS)),
      .test_enable (scan_en),
      .gated_clk   (clk_gain_step_copy)
    );

    always_ff @(posedge clk_gain_step_copy) begin
      if (reload) begin
        gain_step_copy[b] <= DEFAULT_GAIN_STEP;
      end else begin
        gain_step_copy[b] <= stage_value[23:16];
      end
    end

    // Oscillation threshold, by byte lane
    for (genvar lane = 0; lane < 3; lane++) begin : g_lane
      logic clk_osc_thresh_copy;

      clock_gate u_gate_osc_thresh_copy (
        .clk         (clk_core),
        .enable      (reload || (lanes[lane] && stage_kind == KIND_OSC_THRESH)),
        .test_enable (scan_en),
        .gated_clk   (clk_osc_thresh_copy)
      );

      always_ff @(posedge clk_osc_thresh_copy) begin
        if (reload) begin
          osc_thresh_copy[b][8*lane +: 8] <= DEFAULT_OSC_THRESH[8*lane +: 8];
        end else begin
          osc_thresh_copy[b][8*lane +: 8] <= stage_value[8*lane +: 8];
        end
      end
    end

    // Lowest lag
    clock_gate u_gate_lowest_lag_copy (
      .clk         (clk_core),
      .enable      (reload || (lanes[1] && stage_kind == KIND_CORR_AVG)),
      .test_enable (scan_en),
      .gated_clk   (clk_lowest_lag_copy)
    );

    always_ff @(posedge clk_lowest_lag_copy) begin
      if (reload) begin
        lowest_lag_copy[b] <= DEFAULT_LOWEST_LAG;
      end else begin
        lowest_lag_copy[b] <= stage_value[15:8];
      end
    end
  end

  // Tell a supervisor when its band's settings change
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      band_changed[b] = {delay_next[b], mu_next[b], adapt_next[b], osc_thresh_next[b],
                         ckpt_log2_next[b], det_enable_next[b], stop_on_osc_next[b]}
                     != {delay_copy[b], mu_copy[b], adapt_copy[b], osc_thresh_copy[b],
                         ckpt_log2_copy[b], det_enable_copy[b], stop_on_osc_copy[b]};
    end
  end

  always_ff @(posedge clk_core or negedge core_side_rst_n) begin
    if (!core_side_rst_n) begin
      cfg_update <= '0;
    end else begin
      cfg_update <= band_changed;
    end
  end

  assign corr_run        = run_copy;
  assign corr_hold       = hold_copy;
  assign noise_k         = noise_k_copy;
  assign software_mute   = mute_copy;
  assign cfg_delay       = delay_copy;
  assign cfg_mu          = mu_copy;
  assign cfg_adapt       = adapt_copy;
  assign cfg_osc_thresh  = osc_thresh_copy;
  assign cfg_ckpt_log2   = ckpt_log2_copy;
  assign cfg_det_enable  = det_enable_copy;
  assign cfg_stop_on_osc = stop_on_osc_copy;
  assign auto_mode       = auto_copy;
  assign manual_gain     = manual_gain_copy;
  assign margin          = margin_copy;
  assign gain_min        = gain_min_copy;
  assign gain_max        = gain_max_copy;
  assign gain_step       = gain_step_copy;
  assign avg_search      = avg_search_copy;
  assign avg_track       = avg_track_copy;
  assign avg_guard       = avg_guard_copy;
  assign lowest_lag      = lowest_lag_copy;

  // Hold each trip until the next register-clock edge takes it
  always_ff @(posedge clk_core or negedge core_side_rst_n) begin
    if (!core_side_rst_n) begin
      trip_pending <= '0;
    end else begin
      trip_pending <= osc_trip_pulse | (trip_pending & {2{!reg_phase}});
    end
  end

  // Fetch a capture word; a core reset answers with SLVERR
  always_ff @(posedge clk_core or negedge core_side_rst_n) begin
    if (!core_side_rst_n) begin
      fetch_step  <= FETCH_IDLE;
      fetch_error <= 1'b0;
      reg_cap_req <= 1'b0;
    end else begin
      reg_cap_req <= 1'b0;
      case (fetch_step)
        FETCH_IDLE: begin
          if (capture_request_sync && core_in_reset) begin
            fetch_step  <= FETCH_DONE;
            fetch_error <= 1'b1;
          end else if (capture_request_sync) begin
            fetch_step  <= FETCH_WAIT;
            fetch_error <= 1'b0;
            reg_cap_req <= 1'b1;
          end
        end
        FETCH_WAIT: begin
          if (reg_cap_ack) begin
            fetch_step <= FETCH_DONE;
          end else if (core_in_reset) begin
            fetch_step  <= FETCH_DONE;
            fetch_error <= 1'b1;
          end
        end
        default: begin
          if (!capture_request_sync) begin
            fetch_step <= FETCH_IDLE;
          end
        end
      endcase
    end
  end

  // Take the address of a fetch
  clock_gate u_gate_fetch_address (
    .clk         (clk_core),
    .enable      (fetch_step == FETCH_IDLE && capture_request_sync),
    .test_enable (scan_en),
    .gated_clk   (clk_fetch_address)
  );

  always_ff @(posedge clk_fetch_address) begin
    reg_cap_band <= capture_band;
    reg_cap_word <= capture_word;
  end

  // Take the fetched word
  clock_gate u_gate_fetch_data (
    .clk         (clk_core),
    .enable      (fetch_step == FETCH_WAIT && reg_cap_ack),
    .test_enable (scan_en),
    .gated_clk   (clk_fetch_data)
  );

  always_ff @(posedge clk_fetch_data) begin
    fetch_data <= reg_cap_data;
  end

endmodule
