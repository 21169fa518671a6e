// Band sequencer

module band_seq #(
  parameter int TAPS      = 32,
  parameter int TAP_BITS  = $clog2(TAPS),
  parameter int COEF_BITS = TAP_BITS + 1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // received samples
  input  logic                 rx_valid_q,
  output logic                 sample_start,
  output logic [14:0]          sample_index,
  output logic                 estimate_select,

  // settings handshake
  input  logic                 set_req,
  input  logic [7:0]           set_delay,
  input  logic [3:0]           set_mu,
  input  logic                 set_adapt,
  input  logic [7:0]           set_gain,
  input  logic [23:0]          set_osc_thresh,
  input  logic [3:0]           set_ckpt_log2,
  input  logic                 set_det_enable,
  input  logic                 set_stop_on_osc,
  output logic                 set_ack,

  // commands from the core
  input  logic                 mute_req,
  input  logic                 stop_cmd,
  input  logic                 unmute_cmd,
  input  logic                 cap_arm,
  input  logic                 start_cold,
  input  logic                 start_base,

  // settings and commands in force
  output logic [7:0]           gain,
  output logic [23:0]          osc_thresh,
  output logic [3:0]           ckpt_log2,
  output logic                 det_enable,
  output logic                 stop_on_osc,
  output logic                 sample_mute,
  output logic                 unmute_apply,
  output logic                 arm_pulse,

  // detector results
  input  logic                 sample_checked,
  input  logic                 restore_req,
  input  logic                 checkpoint_req,
  input  logic                 stop_req,

  // error signs of the sample that starts a pass
  input  logic                 error_neg_i,
  input  logic                 error_neg_q,

  // initialization
  output logic                 clearing,
  output logic [7:0]           clear_addr,
  output logic                 coef_clearing,
  output logic [COEF_BITS-1:0] coef_clear_addr,

  // filter reads
  output logic                 read_valid,
  output logic [TAP_BITS-1:0]  read_tap,
  output logic [7:0]           read_base,
  output logic                 read_half,

  // coefficient updates
  output logic                 update_valid,
  output logic [TAP_BITS-1:0]  update_tap,
  output logic                 update_half,
  output logic                 update_in_place,
  output logic [3:0]           update_mu,
  output logic                 update_adapt,
  output logic                 update_neg_i,
  output logic                 update_neg_q,

  // status and stop sequencing
  output logic                 base,
  output logic                 seq_running,
  output logic                 seq_stopping,
  output logic                 seq_drained
);

  localparam logic [1:0] PHASE_INIT     = 2'b00;
  localparam logic [1:0] PHASE_RUN      = 2'b01;
  localparam logic [1:0] PHASE_STOPPING = 2'b10;
  localparam logic [1:0] PHASE_DRAINED  = 2'b11;

  // The last write-back of a pass leaves 40 cycles after its sample was
  // taken, and the drain count must cover it.
  localparam int                  DRAIN_CYCLES = TAPS + 16;
  localparam int                  DRAIN_BITS   = $clog2(DRAIN_CYCLES + 1);
  localparam logic [TAP_BITS-1:0] LAST_TAP     = TAP_BITS'(TAPS - 1);

  logic [1:0] phase;
  logic       init_start;
  logic       cold_start;
  logic       live_half;

  logic set_req_sync;
  logic mute_sync;
  logic stop_sync;
  logic unmute_sync;
  logic arm_sync;
  logic stop_seen;
  logic unmute_seen;
  logic arm_seen;
  logic stop_pulse;
  logic apply_settings;

  logic [7:0] active_delay;
  logic [3:0] active_mu;
  logic       active_adapt;
  logic [7:0] sample_delay;
  logic [3:0] sample_mu;
  logic       sample_adapt;

  logic                  unmute_pending;
  logic                  restore_pending;
  logic                  checkpoint_pending;
  logic                  take_checkpoint;
  logic                  stop_pending;
  logic                  stop_ready;
  logic                  sample_open;
  logic [DRAIN_BITS-1:0] drain_count;

  logic       pass_write_half;
  logic [3:0] pass_mu;
  logic       pass_adapt;
  logic [4:0] update_delay;

  logic clk_clear;
  logic clk_pass;
  logic clk_update;

  // Synchronize the core's requests
  sync_2ff u_set_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (set_req),
    .sync_out (set_req_sync)
  );

  sync_2ff u_mute_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (mute_req),
    .sync_out (mute_sync)
  );

  sync_2ff u_stop_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (stop_cmd),
    .sync_out (stop_sync)
  );

  sync_2ff u_unmute_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (unmute_cmd),
    .sync_out (unmute_sync)
  );

  sync_2ff u_arm_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (cap_arm),
    .sync_out (arm_sync)
  );

  // Detect toggles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stop_seen   <= 1'b0;
      unmute_seen <= 1'b0;
      arm_seen    <= 1'b0;
    end else begin
      stop_seen   <= stop_sync;
      unmute_seen <= unmute_sync;
      arm_seen    <= arm_sync;
    end
  end

  assign stop_pulse = stop_sync ^ stop_seen;
  assign arm_pulse  = arm_sync ^ arm_seen;

  // Accept samples while running
  // Hold a sample back once a stop can take effect, so that a stop pending
  // through initialization wins over a sample in the first running cycle.
  assign stop_ready      = stop_pending & ~restore_pending & ~sample_open;
  assign sample_start    = rx_valid_q & (phase == PHASE_RUN) & ~stop_ready;
  assign estimate_select = ~sample_index[0];

  // Phase outputs to the twin branch
  assign clearing     = (phase == PHASE_INIT);
  assign seq_running  = (phase == PHASE_RUN);
  assign seq_stopping = phase[1];
  assign seq_drained  = (phase == PHASE_DRAINED);

  // Take the start type in the first cycle after reset
  assign init_start = clearing & (clear_addr == 8'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cold_start <= 1'b1;
    end else if (init_start) begin
      cold_start <= start_cold;
    end
  end

  // Step the clear address during initialization
  // Clearing holds the gate open in reset, so the address also takes its
  // reset on a clock edge where simulation starts with the reset low.
  clock_gate u_gate_clear (
    .clk         (clk),
    .enable      (clearing),
    .test_enable (scan_en),
    .gated_clk   (clk_clear)
  );

  always_ff @(posedge clk_clear or negedge rst_n) begin
    if (!rst_n) begin
      clear_addr <= 8'd0;
    end else begin
      clear_addr <= clear_addr + 8'd1;
    end
  end

  // Sequence the phases
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= PHASE_INIT;
    end else begin
      case (phase)
        PHASE_INIT: begin
          if (clear_addr == 8'd255) begin
            phase <= PHASE_RUN;
          end
        end
        PHASE_RUN: begin
          if (stop_ready) begin
            phase <= PHASE_STOPPING;
          end
        end
        PHASE_STOPPING: begin
          if (drain_count == '0) begin
            phase <= PHASE_DRAINED;
          end
        end
        default: begin
          phase <= PHASE_DRAINED;
        end
      endcase
    end
  end

  // Clear the coefficients in the second half of the history clear, once
  // the start type is known
  assign coef_clear_addr = clear_addr[COEF_BITS-1:0];
  assign coef_clearing   = clearing & cold_start & clear_addr[7] & ({1'b0, clear_addr[6:0]} < 8'(2 * TAPS));

  // Count down the pipelines behind the last sample
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_count <= '0;
    end else if (sample_start) begin
      drain_count <= DRAIN_BITS'(DRAIN_CYCLES);
    end else if (drain_count != '0) begin
      drain_count <= drain_count - 1'b1;
    end
  end

  // Apply settings at a sample boundary
  assign apply_settings = sample_start & (set_req_sync ^ set_ack);
  assign sample_delay   = apply_settings ? set_delay : active_delay;
  assign sample_mu      = apply_settings ? set_mu : active_mu;
  assign sample_adapt   = apply_settings ? set_adapt : active_adapt;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      set_ack      <= 1'b0;
      active_delay <= 8'd32;
      active_mu    <= 4'd10;
      active_adapt <= 1'b1;
      gain         <= 8'h80;
      osc_thresh   <= 24'h40_0000;
      ckpt_log2    <= 4'd8;
      det_enable   <= 1'b0;
      stop_on_osc  <= 1'b0;
    end else if (apply_settings) begin
      set_ack      <= set_req_sync;
      active_delay <= set_delay;
      active_mu    <= set_mu;
      active_adapt <= set_adapt;
      gain         <= set_gain;
      osc_thresh   <= set_osc_thresh;
      ckpt_log2    <= set_ckpt_log2;
      det_enable   <= set_det_enable;
      stop_on_osc  <= set_stop_on_osc;
    end
  end

  // Mute, unmute and sample count at a sample boundary
  assign unmute_apply = sample_start & unmute_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_mute    <= 1'b0;
      unmute_pending <= 1'b0;
      sample_index   <= '1;
    end else begin
      if (sample_start) begin
        sample_mute    <= mute_sync;
        unmute_pending <= 1'b0;
        sample_index   <= sample_index + 15'd1;
      end
      if (unmute_sync ^ unmute_seen) begin
        unmute_pending <= 1'b1;
      end
    end
  end

  // Hold requests for the next pass and the stop
  // A restore wins over a checkpoint, and the pass that takes one drops both.
  assign take_checkpoint = checkpoint_pending & ~restore_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restore_pending    <= 1'b0;
      checkpoint_pending <= 1'b0;
      stop_pending       <= 1'b0;
      sample_open        <= 1'b0;
    end else begin
      if (sample_start) begin
        restore_pending    <= 1'b0;
        checkpoint_pending <= 1'b0;
        sample_open        <= 1'b1;
      end
      if (sample_checked) begin
        sample_open <= 1'b0;
      end
      if (restore_req) begin
        restore_pending <= 1'b1;
      end
      if (checkpoint_req) begin
        checkpoint_pending <= 1'b1;
      end
      if (stop_pulse || stop_req) begin
        stop_pending <= 1'b1;
      end
    end
  end

  // Choose the halves of the pass
  // A checkpoint pass moves the live half at once, because the next pass
  // must read the half just written.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live_half <= 1'b0;
    end else if (init_start) begin
      live_half <= start_base & ~start_cold;
    end else if (sample_start && take_checkpoint) begin
      live_half <= ~live_half;
    end
  end

  clock_gate u_gate_pass (
    .clk         (clk),
    .enable      (sample_start),
    .test_enable (scan_en),
    .gated_clk   (clk_pass)
  );

  always_ff @(posedge clk_pass) begin
    read_base       <= sample_index[7:0] + 8'd3 - sample_delay;
    read_half       <= live_half ^ restore_pending;
    pass_write_half <= live_half ^ take_checkpoint;
    pass_mu         <= sample_mu;
    pass_adapt      <= sample_adapt;
  end

  // Step the taps of a pass
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_tap   <= '0;
    end else if (sample_start) begin
      read_valid <= 1'b1;
      read_tap   <= '0;
    end else if (read_valid) begin
      if (read_tap == LAST_TAP) begin
        read_valid <= 1'b0;
      end
      read_tap <= read_tap + 1'b1;
    end
  end

  // Step the updates five cycles behind the reads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_delay <= '0;
      update_valid <= 1'b0;
      update_tap   <= '0;
    end else begin
      update_delay <= {update_delay[3:0], sample_start};
      if (update_delay[4]) begin
        update_valid <= 1'b1;
        update_tap   <= '0;
      end else if (update_valid) begin
        if (update_tap == LAST_TAP) begin
          update_valid <= 1'b0;
        end
        update_tap <= update_tap + 1'b1;
      end
    end
  end

  clock_gate u_gate_update (
    .clk         (clk),
    .enable      (update_delay[4]),
    .test_enable (scan_en),
    .gated_clk   (clk_update)
  );

  always_ff @(posedge clk_update) begin
    update_half     <= pass_write_half;
    update_in_place <= pass_write_half == read_half;
    update_mu       <= pass_mu;
    update_adapt    <= pass_adapt;
    update_neg_i    <= error_neg_i;
    update_neg_q    <= error_neg_q;
  end

  // Report the base bit once the pass that sets it has written every tap
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      base <= 1'b0;
    end else if (init_start) begin
      base <= start_base & ~start_cold;
    end else if (update_valid && update_tap == LAST_TAP) begin
      base <= update_half;
    end
  end

endmodule
