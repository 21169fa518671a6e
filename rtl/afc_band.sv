// Band datapath and control, band clock domain

module afc_band #(
  parameter int LANES = 2
) (
  // clock, resets and test
  input  logic        clk_band,      // raw port clock, before the root gate
  input  logic        port_rst_n,    // raw port reset, asynchronous
  input  logic        soft_rst,      // soft reset from the supervisor, clk_core flop
  input  logic        test_mode,
  input  logic        scan_en,

  // converter streams
  input  logic        rx_valid,
  input  logic [11:0] rx_i,
  input  logic [11:0] rx_q,
  output logic        tx_valid,
  output logic [11:0] tx_i,
  output logic [11:0] tx_q,

  // settings from the core, held while set_req differs from set_ack
  input  logic        set_req,
  input  logic [7:0]  set_delay,
  input  logic [3:0]  set_mu,
  input  logic        set_adapt,
  input  logic [7:0]  set_gain,
  input  logic [23:0] set_osc_thresh,
  input  logic [3:0]  set_ckpt_log2,
  input  logic        set_det_enable,
  input  logic        set_stop_on_osc,
  output logic        set_ack,

  // commands from the core
  input  logic        mute_req,      // level
  input  logic        stop_cmd,      // toggle
  input  logic        unmute_cmd,    // toggle
  input  logic        cap_arm,       // toggle
  input  logic        start_cold,    // level, stable during reset
  input  logic        start_base,    // level, stable during reset

  // status to the core
  output logic        heartbeat,     // toggle on the twin branch, reset by port reset only
  output logic [1:0]  state,         // Gray: 00 init, 01 running, 11 stopping, 10 stopped
  output logic        det_muted,
  output logic        base,
  output logic        osc_trip,      // toggle
  output logic        cap_done,      // toggle

  // capture write port
  output logic        cap_clk,
  output logic        cap_we,
  output logic [8:0]  cap_addr,
  output logic [31:0] cap_wdata
);

  // Taps of each lane, so the filter has 32 * LANES
  localparam int TAPS      = 32;
  localparam int TAP_BITS  = $clog2(TAPS);
  localparam int COEF_BITS = TAP_BITS + 1;
  localparam int ACC_BITS  = 29 + TAP_BITS;

  logic                          clk;
  logic                          rst_n;
  logic                          write_rst_n;
  logic                          seq_running;
  logic                          seq_stopping;
  logic                          seq_drained;

  logic                          rx_valid_q;
  logic                          sample_start;
  logic [14:0]                   sample_index;
  logic                          estimate_select;
  logic [7:0]                    gain;
  logic [23:0]                   osc_thresh;
  logic [3:0]                    ckpt_log2;
  logic                          det_enable;
  logic                          stop_on_osc;
  logic                          sample_mute;
  logic                          unmute_apply;
  logic                          arm_pulse;

  logic                          sample_checked;
  logic                          restore_req;
  logic                          checkpoint_req;
  logic                          stop_req;
  logic                          error_neg_i;
  logic                          error_neg_q;

  logic                          clearing;
  logic [7:0]                    clear_addr;
  logic                          coef_clearing;
  logic [COEF_BITS-1:0]          coef_clear_addr;
  logic                          read_valid;
  logic [TAP_BITS-1:0]           read_tap;
  logic [7:0]                    read_base;
  logic                          read_half;
  logic                          update_valid;
  logic [TAP_BITS-1:0]           update_tap;
  logic                          update_half;
  logic                          update_in_place;
  logic [3:0]                    update_mu;
  logic                          update_adapt;
  logic                          update_neg_i;
  logic                          update_neg_q;

  logic [LANES-1:0][ACC_BITS-1:0] acc_i;
  logic [LANES-1:0][ACC_BITS-1:0] acc_q;
  logic [LANES-1:0]              lane_done;
  logic                          acc_done;

  logic signed [11:0]            sample_i;
  logic signed [11:0]            sample_q;
  logic                          out_valid;
  logic signed [11:0]            out_i;
  logic signed [11:0]            out_q;
  logic signed [11:0]            x_i;
  logic signed [11:0]            x_q;
  logic [23:0]                   capture_word;

  // Clocks, resets and stop sequencing
  band_clkctl u_clkctl (
    .clk_band     (clk_band),
    .port_rst_n   (port_rst_n),
    .soft_rst     (soft_rst),
    .test_mode    (test_mode),
    .seq_running  (seq_running),
    .seq_stopping (seq_stopping),
    .seq_drained  (seq_drained),
    .clk_gated    (clk),
    .rst_n        (rst_n),
    .write_rst_n  (write_rst_n),
    .heartbeat    (heartbeat),
    .state        (state)
  );

  assign cap_clk = clk;

  // Sequencer
  band_seq #(
    .TAPS (TAPS)
  ) u_seq (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .rx_valid_q      (rx_valid_q),
    .sample_start    (sample_start),
    .sample_index    (sample_index),
    .estimate_select (estimate_select),
    .set_req         (set_req),
    .set_delay       (set_delay),
    .set_mu          (set_mu),
    .set_adapt       (set_adapt),
    .set_gain        (set_gain),
    .set_osc_thresh  (set_osc_thresh),
    .set_ckpt_log2   (set_ckpt_log2),
    .set_det_enable  (set_det_enable),
    .set_stop_on_osc (set_stop_on_osc),
    .set_ack         (set_ack),
    .mute_req        (mute_req),
    .stop_cmd        (stop_cmd),
    .unmute_cmd      (unmute_cmd),
    .cap_arm         (cap_arm),
    .start_cold      (start_cold),
    .start_base      (start_base),
    .gain            (gain),
    .osc_thresh      (osc_thresh),
    .ckpt_log2       (ckpt_log2),
    .det_enable      (det_enable),
    .stop_on_osc     (stop_on_osc),
    .sample_mute     (sample_mute),
    .unmute_apply    (unmute_apply),
    .arm_pulse       (arm_pulse),
    .sample_checked  (sample_checked),
    .restore_req     (restore_req),
    .checkpoint_req  (checkpoint_req),
    .stop_req        (stop_req),
    .error_neg_i     (error_neg_i),
    .error_neg_q     (error_neg_q),
    .clearing        (clearing),
    .clear_addr      (clear_addr),
    .coef_clearing   (coef_clearing),
    .coef_clear_addr (coef_clear_addr),
    .read_valid      (read_valid),
    .read_tap        (read_tap),
    .read_base       (read_base),
    .read_half       (read_half),
    .update_valid    (update_valid),
    .update_tap      (update_tap),
    .update_half     (update_half),
    .update_in_place (update_in_place),
    .update_mu       (update_mu),
    .update_adapt    (update_adapt),
    .update_neg_i    (update_neg_i),
    .update_neg_q    (update_neg_q),
    .base            (base),
    .seq_running     (seq_running),
    .seq_stopping    (seq_stopping),
    .seq_drained     (seq_drained)
  );

  // Filter lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    fir_lane #(
      .LANE (lane),
      .TAPS (TAPS)
    ) u_lane (
      .clk             (clk),
      .rst_n           (rst_n),
      .write_rst_n     (write_rst_n),
      .scan_en         (scan_en),
      .read_valid      (read_valid),
      .read_tap        (read_tap),
      .read_base       (read_base),
      .read_half       (read_half),
      .update_valid    (update_valid),
      .update_tap      (update_tap),
      .update_half     (update_half),
      .update_in_place (update_in_place),
      .update_mu       (update_mu),
      .update_adapt    (update_adapt),
      .update_neg_i    (update_neg_i),
      .update_neg_q    (update_neg_q),
      .clearing        (clearing),
      .clear_addr      (clear_addr),
      .coef_clearing   (coef_clearing),
      .coef_clear_addr (coef_clear_addr),
      .x_valid         (out_valid),
      .x_i             (x_i),
      .x_q             (x_q),
      .x_addr          (sample_index[7:0]),
      .acc_i           (acc_i[lane]),
      .acc_q           (acc_q[lane]),
      .acc_done        (lane_done[lane])
    );
  end

  // Every lane finishes its pass in the same cycle
  assign acc_done = &lane_done;

  // Cancel path
  cancel_path #(
    .LANES    (LANES),
    .ACC_BITS (ACC_BITS)
  ) u_cancel (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .rx_valid        (rx_valid),
    .rx_i            (rx_i),
    .rx_q            (rx_q),
    .tx_valid        (tx_valid),
    .tx_i            (tx_i),
    .tx_q            (tx_q),
    .rx_valid_q      (rx_valid_q),
    .sample_start    (sample_start),
    .estimate_select (estimate_select),
    .clearing        (clearing),
    .gain            (gain),
    .sample_mute     (sample_mute),
    .det_muted       (det_muted),
    .acc_i           (acc_i),
    .acc_q           (acc_q),
    .acc_done        (acc_done),
    .error_neg_i     (error_neg_i),
    .error_neg_q     (error_neg_q),
    .sample_i        (sample_i),
    .sample_q        (sample_q),
    .out_valid       (out_valid),
    .out_i           (out_i),
    .out_q           (out_q),
    .x_i             (x_i),
    .x_q             (x_q)
  );

  // Oscillation detector
  osc_detector u_detector (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .clearing       (clearing),
    .sample_valid   (out_valid),
    .sample_i       (out_i),
    .sample_q       (out_q),
    .sample_index   (sample_index),
    .osc_thresh     (osc_thresh),
    .det_enable     (det_enable),
    .stop_on_osc    (stop_on_osc),
    .ckpt_log2      (ckpt_log2),
    .unmute_apply   (unmute_apply),
    .det_muted      (det_muted),
    .osc_trip       (osc_trip),
    .sample_checked (sample_checked),
    .restore_req    (restore_req),
    .checkpoint_req (checkpoint_req),
    .stop_req       (stop_req)
  );

  // Capture writes
  capture_ctl u_capture (
    .clk          (clk),
    .rst_n        (rst_n),
    .write_rst_n  (write_rst_n),
    .scan_en      (scan_en),
    .arm_pulse    (arm_pulse),
    .sample_start (sample_start),
    .x_valid      (out_valid),
    .x_i          (x_i),
    .x_q          (x_q),
    .sample_i     (sample_i),
    .sample_q     (sample_q),
    .cap_we       (cap_we),
    .cap_addr     (cap_addr),
    .cap_word     (capture_word),
    .cap_done     (cap_done)
  );

  // Extend each half of the capture word to 16 bits
  assign cap_wdata = {16'(signed'(capture_word[23:12])), 16'(signed'(capture_word[11:0]))};

endmodule
