// Band supervisor, core clock domain

module band_supervisor (
  input  logic        clk_core,
  input  logic        core_rst_n,     // synchronized core reset
  input  logic        core_caught_n,  // core reset caught on clk_core
  input  logic        band_port_rst_n,// raw band port reset, asynchronous
  input  logic        test_mode,

  // to the band
  output logic        soft_rst,
  output logic        set_req,
  output logic [7:0]  set_delay,
  output logic [3:0]  set_mu,
  output logic        set_adapt,
  output logic [7:0]  set_gain,
  output logic [23:0] set_osc_thresh,
  output logic [3:0]  set_ckpt_log2,
  output logic        set_det_enable,
  output logic        set_stop_on_osc,
  output logic        mute_req,
  output logic        stop_cmd,
  output logic        unmute_cmd,
  output logic        cap_arm,
  output logic        start_cold,
  output logic        start_base,

  // from the band
  input  logic        set_ack,
  input  logic        heartbeat,
  input  logic [1:0]  band_state,
  input  logic        det_muted,
  input  logic        base,
  input  logic        osc_trip,
  input  logic        cap_done,

  // settings from the core's copies of the registers
  input  logic [7:0]  cfg_delay,
  input  logic [3:0]  cfg_mu,
  input  logic        cfg_adapt,
  input  logic [23:0] cfg_osc_thresh,
  input  logic [3:0]  cfg_ckpt_log2,
  input  logic        cfg_det_enable,
  input  logic        cfg_stop_on_osc,
  input  logic        cfg_update,     // pulse: copies changed, send again
  input  logic [7:0]  gain_code,      // from the gain loop
  input  logic        gain_update,    // pulse: gain code changed

  // commands, one-cycle pulses on clk_core
  input  logic        cmd_stop,
  input  logic        cmd_restart,
  input  logic        cmd_unmute,
  input  logic        cmd_arm,        // from the correlator or a register write
  input  logic        mute_in,        // software mute, front-end request or core reset

  // status to the core
  output logic [2:0]  status_state,   // 0 reset, 1 init, 2 running, 3 stopping, 4 stopped, 5 lost
  output logic        status_det_muted,
  output logic        status_base,
  output logic        status_cold,
  output logic        osc_trip_pulse,
  output logic [1:0]  cap_state,      // 0 empty, 1 armed, 2 done
  output logic        cap_done_pulse,
  output logic        band_in_reset,  // band in reset or lost: its commands end with SLVERR
  output logic        band_mute       // to fe_mute
);

  // Band state as reported, Gray coded
  localparam logic [1:0] BAND_INIT     = 2'b00;
  localparam logic [1:0] BAND_RUNNING  = 2'b01;
  localparam logic [1:0] BAND_STOPPING = 2'b11;
  localparam logic [1:0] BAND_STOPPED  = 2'b10;

  // Band state as shown in BAND_STATUS
  localparam logic [2:0] STATE_RESET    = 3'd0;
  localparam logic [2:0] STATE_INIT     = 3'd1;
  localparam logic [2:0] STATE_RUNNING  = 3'd2;
  localparam logic [2:0] STATE_STOPPING = 3'd3;
  localparam logic [2:0] STATE_STOPPED  = 3'd4;
  localparam logic [2:0] STATE_LOST     = 3'd5;

  localparam logic [1:0] CAPTURE_EMPTY = 2'd0;
  localparam logic [1:0] CAPTURE_ARMED = 2'd1;
  localparam logic [1:0] CAPTURE_DONE  = 2'd2;

  // A loss is declared on the 32nd core cycle without a heartbeat change.
  // While lost, the heartbeat counts as running when it changed within the
  // last 8 cycles, which leaves margin for a toggle every 4 band cycles, and
  // the loss ends after 64 such cycles in a row.
  localparam logic [4:0] STILL_LIMIT = 5'd31;
  localparam logic [4:0] RUNNING_GAP = 5'd8;
  localparam logic [5:0] RUN_LIMIT   = 6'd63;

  // Hold a soft reset from a restart command for 15 core cycles
  localparam logic [3:0] RESTART_CYCLES = 4'd15;

  logic       port_in_reset;
  logic       port_rst_n;
  logic       band_held;
  logic       crossing_rst_n;

  logic       heartbeat_sync;
  logic       heartbeat_seen;
  logic       heartbeat_moved;
  logic       heartbeat_lost;
  logic       heartbeat_running;
  logic [4:0] still_count;
  logic [4:0] still_next;
  logic [5:0] run_count;
  logic [5:0] run_next;

  logic       lost;
  logic       lost_next;
  logic       stop_hold;
  logic       stop_hold_next;
  logic       stopped;
  logic       stopped_next;
  logic       coefficients_valid;
  logic       coefficients_valid_next;
  logic       start_cold_next;
  logic       start_base_next;
  logic [3:0] restart_count;
  logic [3:0] restart_next;
  logic       soft_rst_next;
  logic       restart_accept;

  logic [1:0] state_sync;
  logic       det_muted_sync;
  logic       base_sync;
  logic       trip_sync;
  logic       done_sync;
  logic       ack_sync;
  logic       trip_seen;
  logic       done_seen;
  logic       trip_event;
  logic       done_event;
  logic       band_settled;
  logic       band_accepts;

  logic       send_enable;
  logic       send_pending;
  logic       send;
  logic       reset_sent;
  logic       reset_hold;
  logic       stop_accept;
  logic       unmute_accept;
  logic       arm_accept;

  // Catch the port reset on clk_core
  reset_catch u_port_reset (
    .clk       (clk_core),
    .arst_n    (band_port_rst_n),
    .test_mode (test_mode),
    .in_reset  (port_in_reset)
  );

  assign port_rst_n = !port_in_reset;

  // Take the crossing reset from the port in test mode, so that scan
  // shifting through band_held never resets its neighbours
  assign crossing_rst_n = test_mode ? band_port_rst_n : !band_held;

  // Synchronize the band's status, reset with the band
  sync_2ff #(
    .WIDTH (6)
  ) u_status_sync (
    .clk      (clk_core),
    .rst_n    (crossing_rst_n),
    .async_in ({band_state, det_muted, base, osc_trip, cap_done}),
    .sync_out ({state_sync, det_muted_sync, base_sync, trip_sync, done_sync})
  );

  sync_2ff u_ack_sync (
    .clk      (clk_core),
    .rst_n    (crossing_rst_n),
    .async_in (set_ack),
    .sync_out (ack_sync)
  );

  // The heartbeat runs during a soft reset, so only the port reset clears it
  sync_2ff u_heartbeat_sync (
    .clk      (clk_core),
    .rst_n    (port_rst_n),
    .async_in (heartbeat),
    .sync_out (heartbeat_sync)
  );

  // Detect a still heartbeat
  assign heartbeat_moved   = heartbeat_sync != heartbeat_seen;
  assign heartbeat_lost    = !heartbeat_moved && still_count == STILL_LIMIT;
  assign heartbeat_running = still_count < RUNNING_GAP;

  always_comb begin
    still_next = still_count;
    if (heartbeat_moved) begin
      still_next = '0;
    end else if (still_count != STILL_LIMIT) begin
      still_next = still_count + 5'd1;
    end
  end

  always_comb begin
    run_next = '0;
    if (lost && heartbeat_running && run_count != RUN_LIMIT) begin
      run_next = run_count + 6'd1;
    end
  end

  // Take band reports only while the band is out of reset
  assign band_settled = !band_held && state_sync != BAND_INIT;
  assign band_accepts = !band_held && (state_sync == BAND_INIT || state_sync == BAND_RUNNING);

  assign band_in_reset  = band_held && !stop_hold;
  assign restart_accept = cmd_restart && !band_in_reset;

  // Track soft reset, stop, start type and base bit
  always_comb begin
    lost_next               = lost;
    stop_hold_next          = stop_hold;
    stopped_next            = stopped;
    coefficients_valid_next = coefficients_valid;
    start_cold_next         = start_cold;
    start_base_next         = start_base;
    restart_next            = restart_count;

    if (restart_count != '0) begin
      restart_next = restart_count - 4'd1;
    end

    if (band_settled) begin
      coefficients_valid_next = 1'b1;
      start_base_next         = base_sync;
    end

    if (!band_held && state_sync == BAND_STOPPED) begin
      stopped_next = 1'b1;
    end

    if (restart_accept) begin
      restart_next    = RESTART_CYCLES;
      stop_hold_next  = 1'b0;
      stopped_next    = 1'b0;
      start_cold_next = !coefficients_valid;
    end

    // A band that had stopped cleanly keeps its coefficients through a loss
    if (!lost && heartbeat_lost) begin
      lost_next      = 1'b1;
      stop_hold_next = 1'b0;
      restart_next   = '0;
      if (!stopped) begin
        coefficients_valid_next = 1'b0;
        start_cold_next         = 1'b1;
      end
    end

    if (lost && heartbeat_running && run_count == RUN_LIMIT) begin
      lost_next      = 1'b0;
      stop_hold_next = stopped;
    end

    soft_rst_next = lost_next || stop_hold_next || restart_next != '0;
  end

  always_ff @(posedge clk_core or negedge port_rst_n) begin
    if (!port_rst_n) begin
      heartbeat_seen     <= 1'b0;
      still_count        <= '0;
      run_count          <= '0;
      lost               <= 1'b0;
      stop_hold          <= 1'b0;
      stopped            <= 1'b0;
      coefficients_valid <= 1'b0;
      start_cold         <= 1'b1;
      start_base         <= 1'b0;
      restart_count      <= '0;
      soft_rst           <= 1'b0;
      band_held          <= 1'b1;
    end else begin
      heartbeat_seen     <= heartbeat_sync;
      still_count        <= still_next;
      run_count          <= run_next;
      lost               <= lost_next;
      stop_hold          <= stop_hold_next;
      stopped            <= stopped_next;
      coefficients_valid <= coefficients_valid_next;
      start_cold         <= start_cold_next;
      start_base         <= start_base_next;
      restart_count      <= restart_next;
      soft_rst           <= soft_rst_next;
      band_held          <= soft_rst_next;
    end
  end

  // Register band events once more, so that a port reset is caught before a
  // toggle cleared by it can be taken as an event
  always_ff @(posedge clk_core or negedge crossing_rst_n) begin
    if (!crossing_rst_n) begin
      trip_seen  <= 1'b0;
      done_seen  <= 1'b0;
      trip_event <= 1'b0;
      done_event <= 1'b0;
    end else begin
      trip_seen  <= trip_sync;
      done_seen  <= done_sync;
      trip_event <= trip_sync != trip_seen;
      done_event <= done_sync != done_seen;
    end
  end

  assign osc_trip_pulse = trip_event;

  // Send settings when the last transfer is acknowledged
  // The send and the capture state take the caught core reset, so that a core
  // reset changes them only on a core edge. The send decides both the request
  // toggle and the load of the held settings, and the register port decodes
  // capture reads from the capture state, so neither may change between edges.
  assign send = send_pending && send_enable && band_accepts && set_req == ack_sync;

  always_ff @(posedge clk_core or negedge core_caught_n) begin
    if (!core_caught_n) begin
      send_enable  <= 1'b0;
      send_pending <= 1'b1;
    end else begin
      send_enable  <= 1'b1;
      send_pending <= band_held || cfg_update || gain_update || (send_pending && !send);
    end
  end

  always_ff @(posedge clk_core) begin
    if (send) begin
      set_delay       <= cfg_delay;
      set_mu          <= cfg_mu;
      set_adapt       <= cfg_adapt;
      set_gain        <= gain_code;
      set_osc_thresh  <= cfg_osc_thresh;
      set_ckpt_log2   <= cfg_ckpt_log2;
      set_det_enable  <= cfg_det_enable;
      set_stop_on_osc <= cfg_stop_on_osc;
    end
  end

  // Toggle commands to the band
  assign stop_accept   = cmd_stop && band_accepts;
  assign unmute_accept = cmd_unmute && !band_held;
  assign arm_accept    = cmd_arm && !band_held && state_sync == BAND_RUNNING && cap_state != CAPTURE_ARMED;

  always_ff @(posedge clk_core or negedge crossing_rst_n) begin
    if (!crossing_rst_n) begin
      set_req    <= 1'b0;
      stop_cmd   <= 1'b0;
      unmute_cmd <= 1'b0;
      cap_arm    <= 1'b0;
    end else begin
      set_req    <= set_req ^ send;
      stop_cmd   <= stop_cmd ^ stop_accept;
      unmute_cmd <= unmute_cmd ^ unmute_accept;
      cap_arm    <= cap_arm ^ arm_accept;
    end
  end

  // Track the capture
  always_ff @(posedge clk_core or negedge core_caught_n) begin
    if (!core_caught_n) begin
      cap_state      <= CAPTURE_EMPTY;
      cap_done_pulse <= 1'b0;
    end else begin
      cap_done_pulse <= 1'b0;
      if (band_held) begin
        cap_state <= CAPTURE_EMPTY;
      end else if (arm_accept) begin
        cap_state <= CAPTURE_ARMED;
      end else if (cap_state == CAPTURE_ARMED && done_event) begin
        cap_state      <= CAPTURE_DONE;
        cap_done_pulse <= 1'b1;
      end else if (cap_state == CAPTURE_ARMED && state_sync == BAND_STOPPED) begin
        cap_state <= CAPTURE_EMPTY;
      end
    end
  end

  // Report status
  always_comb begin
    if (lost) begin
      status_state = STATE_LOST;
    end else if (stop_hold) begin
      status_state = STATE_STOPPED;
    end else if (band_held) begin
      status_state = STATE_RESET;
    end else begin
      case (state_sync)
        BAND_RUNNING:  status_state = STATE_RUNNING;
        BAND_STOPPING: status_state = STATE_STOPPING;
        BAND_STOPPED:  status_state = STATE_STOPPED;
        default:       status_state = STATE_INIT;
      endcase
    end
  end

  assign status_det_muted = det_muted_sync;
  assign status_base      = band_held ? start_base : base_sync;
  assign status_cold      = start_cold;

  // Hold the band's mute after a core reset until the band acknowledges the
  // first transfer sent after it. The release and that transfer would
  // otherwise leave on one edge through unrelated synchronizers, and the band
  // could take an unmuted sample with the settings from before the reset. A
  // band held in its port or soft reset clears the hold: that reset restarts
  // its end of the crossing; the band's first sample takes the next transfer.
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      reset_sent <= 1'b0;
      reset_hold <= 1'b1;
    end else if (band_held) begin
      reset_sent <= 1'b0;
      reset_hold <= 1'b0;
    end else begin
      if (send) begin
        reset_sent <= 1'b1;
      end
      if (reset_sent && set_req == ack_sync) begin
        reset_hold <= 1'b0;
      end
    end
  end

  // Drive the mute outputs, which the core reset sets at once
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      mute_req  <= 1'b1;
      band_mute <= 1'b1;
    end else begin
      mute_req  <= mute_in || reset_hold;
      band_mute <= mute_in || !(status_state == STATE_RUNNING || status_state == STATE_STOPPING);
    end
  end

endmodule
