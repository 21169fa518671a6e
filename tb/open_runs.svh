  // Requests that meet, and the band-limited carrier

  // Carrier of the review's case: 1.08 MHz wide at 3.84 Msps
  localparam real CARRIER_CUTOFF = 0.54 / 3.84;
  localparam int CARRIER_TAPS = 65;

  // Design the carrier's low-pass filter, a Hann-windowed sinc of unit energy
  task automatic carrier_design(int b);
    real raw[CARRIER_TAPS];
    real energy = 0.0;
    real scale;
    for (int n = 0; n < CARRIER_TAPS; n++) begin
      real t = real'(n - (CARRIER_TAPS - 1) / 2);
      real window = 0.5 - 0.5 * $cos(2.0 * 3.141592653589793 * real'(n + 1) /
                                     real'(CARRIER_TAPS + 1));
      if (n == (CARRIER_TAPS - 1) / 2)
        raw[n] = 2.0 * CARRIER_CUTOFF;
      else
        raw[n] = $sin(2.0 * 3.141592653589793 * CARRIER_CUTOFF * t) / (3.141592653589793 * t);
      raw[n] *= window;
      energy += raw[n] * raw[n];
    end
    scale = 16384.0 / $sqrt(energy);
    for (int n = 0; n < CARRIER_TAPS; n++) begin
      if (b == 0)
        stream0.carrier_tap[n] = $rtoi(raw[n] * scale + (raw[n] < 0.0 ? -0.5 : 0.5));
      else
        stream1.carrier_tap[n] = $rtoi(raw[n] * scale + (raw[n] < 0.0 ? -0.5 : 0.5));
    end
    if (b == 0)
      stream0.carrier_length = CARRIER_TAPS;
    else
      stream1.carrier_length = CARRIER_TAPS;
  endtask

  // Normalized autocorrelation of the carrier at one lag
  function automatic real carrier_rho(int b, int lag);
    longint at_lag = 0;
    longint at_zero = 0;
    for (int j = 0; j < CARRIER_TAPS; j++) begin
      int tap = (b == 0) ? stream0.carrier_tap[j] : stream1.carrier_tap[j];
      at_zero += longint'(tap) * tap;
      if (j + lag < CARRIER_TAPS)
        at_lag += longint'(tap) * ((b == 0) ? stream0.carrier_tap[j + lag] :
                                              stream1.carrier_tap[j + lag]);
    end
    return real'(at_lag) / real'(at_zero);
  endfunction

  // Lowest lag by the specification's rule: past every lag where |rho| exceeds a third of
  // 10^(-M/20)
  function automatic int carrier_lowest_lag(int b, real margin_db);
    real limit = $pow(10.0, -margin_db / 20.0) / 3.0;
    int lowest = 4;
    for (int lag = 1; lag < CARRIER_TAPS; lag++) begin
      real rho = carrier_rho(b, lag);
      if ((rho > limit || rho < -limit) && lag + 1 > lowest)
        lowest = lag + 1;
    end
    return lowest;
  endfunction

  // Noise-floor factor by the specification's rule: at most 4 over the carrier's correlation
  // summed over the other lags of a tracking window centred on the delay (offsets -8 to 7)
  function automatic int carrier_noise_k(int b, output real spread);
    spread = 0.0;
    for (int lag = 1; lag <= 8; lag++) begin
      real rho = carrier_rho(b, lag);
      spread += (rho < 0.0 ? -rho : rho) * (lag < 8 ? 2.0 : 1.0);
    end
    if (spread * 15.0 <= 4.0)
      return 15;
    return $rtoi($floor(4.0 / spread));
  endfunction

  // Read band 0's estimate and gain after a window of the carrier run
  task automatic carrier_result(string what, int delay, output bit valid, output int iso,
                                output int code);
    logic [31:0] status;
    logic [31:0] estimate;
    logic [31:0] gain;
    reg_read(band_reg(0, BAND_CORR_STATUS), status);
    reg_read(band_reg(0, BAND_ESTIMATE), estimate);
    reg_read(band_reg(0, BAND_GAIN), gain);
    valid = status[1];
    iso = int'(estimate[17:8]);
    code = int'(gain[7:0]);
    $display("%0.1f ns: CARRIER %s: tracking %0d, valid %0d, P %0d, iso %0d, gain %0d",
             $realtime, what, status[0], status[1], estimate[7:0], iso, code);
    if (status[1] !== 1'b1)
      fail($sformatf("carrier %s is not valid", what));
    if (estimate[31] !== 1'b1 || estimate[7:0] !== 8'(delay))
      fail($sformatf("carrier %s estimates lag %0d, channel delay %0d", what, estimate[7:0],
                     delay));
  endtask

  // Automatic gain on a 1.08 MHz carrier at a 20 dB margin. The carrier correlates with itself
  // out to lag 17, at lag 5 with twice the leakage's peak at 20 dB. F_l and K are set by the
  // rules, and the channel's delay lies above F_l.
  task automatic test_carrier();
    localparam int MARGIN = 53;
    localparam int CHANNEL_ISO = 16;
    localparam int CHANNEL_DELAY = 40;
    localparam int START_MARGIN = 8;
    localparam int ACQUIRE_STEP = 48;
    localparam int HOLD_STEP = 8;
    int start_code = 128 + CHANNEL_ISO - START_MARGIN;
    int target = 128 + CHANNEL_ISO - MARGIN;
    int lowest;
    int noise_k;
    real spread;
    int iso;
    int code;
    bit valid;
    logic [31:0] status;
    logic [31:0] estimate;
    int start = core_cycle;
    watchdog_ns = 16.0e6;

    // Band 0 adapts to a tap of 0.5 at lag 40. Band 1 stays in reset with its clock stopped,
    // which shortens the simulation.
    band_clock_on[1] = 0;
    corr_band_setup(0, "corr", 600, CHANNEL_DELAY, 16'h16A1, 16'hE95F, 36, 6, 1, start_code);
    carrier_design(0);
    lowest = carrier_lowest_lag(0, real'(MARGIN) * 6.0206 / 16.0);
    $display("CARRIER 1.08 MHz, %0d taps: rho %0.3f at lag 5, %0.3f at lag %0d, %0.3f at lag %0d",
             CARRIER_TAPS, carrier_rho(0, 5), carrier_rho(0, lowest - 1), lowest - 1,
             carrier_rho(0, lowest), lowest);
    $display("CARRIER channel: delay %0d, isolation %0d; margin %0d, target code %0d, F_l %0d",
             CHANNEL_DELAY, CHANNEL_ISO, MARGIN, target, lowest);
    if (lowest >= CHANNEL_DELAY - 4)
      fail($sformatf("carrier F_l %0d leaves no room below the delay %0d", lowest,
                     CHANNEL_DELAY));
    noise_k = carrier_noise_k(0, spread);
    $display("CARRIER spread over a tracking window %0.2f times the peak, K %0d", spread, noise_k);
    reg_write(REG_CORR_CTRL, 32'h0000_0001 | (32'(noise_k) << 8));
    reg_write(band_reg(0, BAND_CORR_AVG), 32'h0000_0021 | (32'(lowest) << 8));
    reg_write(band_reg(0, BAND_GAIN_LIMITS), 32'h0000_FF40 | (ACQUIRE_STEP << 16));
    wait_core(64);
    reg_write(band_reg(0, BAND_GAIN_CTRL), 32'h0001_0064 | (MARGIN << 8));
    release_band(0, CHECK_NONE);
    wait_running(0);
    settle_fe_gain(0, start_code, 64, "carrier start code");
    fe_gain_expect[0] = -1;

    // Search with two captures a window, from a margin of 3 dB
    do begin
      wait_core(512);
      reg_read(band_reg(0, BAND_CORR_STATUS), status);
    end while (status[0] !== 1'b1 && core_cycle - start < 40 * 16000);
    carrier_result("search", CHANNEL_DELAY, valid, iso, code);
    if (code != start_code)
      fail($sformatf("carrier gain %0d after the search alone, start code %0d", code,
                     start_code));

    // The first tracking window confirms the search and takes the gain to its target
    wait_window_end(4, status);
    carrier_result("acquisition", CHANNEL_DELAY, valid, iso, code);
    if (code != gain_next(start_code, iso, MARGIN, 8'h40, 8'hFF, ACQUIRE_STEP))
      fail($sformatf("carrier gain %0d after acquisition, not a step from %0d toward 128 + %0d - %0d",
                     code, start_code, iso, MARGIN));
    if (!valid) begin
      $display("CARRIER result: not acquired, gain %0d, %0d codes above the target %0d after %0d core cycles",
               code, code - target, target, core_cycle - start);
      return;
    end

    // Hold at 20 dB for one window of 32 captures
    reg_write(band_reg(0, BAND_GAIN_LIMITS), 32'h0000_FF40 | (HOLD_STEP << 16));
    reg_write(band_reg(0, BAND_CORR_AVG), 32'h0000_0051 | (32'(lowest) << 8));
    wait_window_end(4, status);
    wait_window_end(32, status);
    carrier_result("window of 32 captures", CHANNEL_DELAY, valid, iso, code);
    if (code > target + HOLD_STEP || code < target - HOLD_STEP)
      fail($sformatf("carrier gain %0d, more than %0d codes from %0d", code, HOLD_STEP, target));
    $display("CARRIER result: gain %0d, target %0d, after %0d core cycles", code, target,
             core_cycle - start);

    // Release 1.5's one-lag rule: with the guard on, a tracking window whose peak lies more
    // than one lag from the published estimate is invalid, and the estimate stays. The leakage
    // moves by six lags, inside the tracking window. The window under way keeps the settings
    // it started with, and at K = 0 the next one, with the guard, is otherwise valid.
    reg_write(band_reg(0, BAND_CORR_AVG), 32'h0002_0021 | (32'(lowest) << 8));
    stream0.chan_delay = CHANNEL_DELAY + 6;
    $display("%0.1f ns: CARRIER guard 2, leakage moved to lag %0d", $realtime,
             CHANNEL_DELAY + 6);
    wait_window_end(32, status);
    wait_window_end(4, status);
    reg_read(band_reg(0, BAND_CORR_STATUS), status);
    reg_read(band_reg(0, BAND_ESTIMATE), estimate);
    $display("%0.1f ns: CARRIER one-lag rule: tracking %0d, valid %0d, P %0d", $realtime,
             status[0], status[1], estimate[7:0]);
    if (status[1] !== 1'b0)
      fail($sformatf("carrier window is valid with the guard on, P %0d, after the leakage moved %0d lags",
                     estimate[7:0], 6));
    if (estimate[7:0] !== 8'(CHANNEL_DELAY))
      fail($sformatf("carrier estimate moved to lag %0d with the guard on", estimate[7:0]));
  endtask

  // A detector trip in automatic mode leaves the gain code as it is
  task automatic trip_holds_gain(int b);
    logic [31:0] held_gain;
    logic [31:0] data;
    int code;
    reg_read(band_reg(b, BAND_GAIN), held_gain);
    code = int'(held_gain[7:0]);
    fe_gain_expect[b] = code;
    tripped_seen[b] = 0;
    reg_write(band_reg(b, BAND_OSC_THRESH), 32'h100);
    reg_write(band_reg(b, BAND_OSC_CTRL), 32'h108);
    wait_samples(8);
    read_status(b, data);
    if (data[3] !== 1'b1 || !tripped_seen[b])
      fail($sformatf("band %0d status %h after its threshold was lowered, no trip", b,
                     data[8:0]));
    wait_samples(32);
    reg_expect(band_reg(b, BAND_GAIN), 32'hFF, code, "gain after a detector trip");
    fe_gain_expect[b] = -1;
    $display("%0.1f ns: band %0d tripped in automatic mode and kept gain code %0d", $realtime, b,
             code);
  endtask

  // Give a stop command 0 to 32 core cycles after the write that makes the detector trip, so
  // that the two stops meet at some offset. Each time the band stops once, stays stopped and
  // restarts warm on one command. Early commands stop it before the trip, late ones after.
  task automatic stop_meets_detector(int b);
    logic [31:0] status;
    int with_trip = 0;
    reg_write(band_reg(b, BAND_OSC_THRESH), 32'hFF_FFFF);
    reg_write(band_reg(b, BAND_OSC_CTRL), 32'h308);
    wait_samples(4);
    for (int offset = 0; offset <= 32; offset += 4) begin
      stream_expect_stop(b);
      stream_pass(b, manual_gain[b], -1, -1, 1, 0);
      reg_write(band_reg(b, BAND_OSC_THRESH), 32'h100);
      wait_core(offset);
      reg_write(band_reg(b, BAND_CMD), CMD_STOP);
      wait_state(b, STATE_STOPPED, 30 * 34, "after a stop command beside a detector stop");
      stream_forbid(b);
      read_status(b, status);
      if (status[3] === 1'b1)
        with_trip++;
      wait_samples(6);
      read_status(b, status);
      if (status[2:0] !== 3'(STATE_STOPPED))
        fail($sformatf("band %0d state %0d after a stop command and a detector stop", b,
                       status[2:0]));
      reg_write(band_reg(b, BAND_OSC_THRESH), 32'hFF_FFFF);
      stream_pass(b, manual_gain[b], -1, -1, 0, 0);
      restart_command(b, CHECK_PASS, 0, -1);
      wait_samples(2);
      read_status(b, status);
      if (status[2:0] !== 3'(STATE_RUNNING) || status[3] !== 1'b0)
        fail($sformatf("band %0d status %h after one restart", b, status[8:0]));
    end
    $display("%0.1f ns: band %0d stopped once in each of 9 trials, %0d of them after a trip",
             $realtime, b, with_trip);
    if (with_trip == 0 || with_trip == 9)
      fail($sformatf("band %0d: the stop commands did not straddle the detector stop", b));
  endtask

  // Offer a read and a write of CORR_CTRL together. When the slave takes both at one register
  // edge, the read returns the value from before the write.
  task automatic read_meets_write();
    logic [31:0] old_value;
    logic [31:0] read_data;
    logic [1:0] read_resp;
    logic [1:0] write_resp;
    bit cut;
    int read_edge;
    int write_edge;
    int same = 0;
    for (int trial = 0; trial < 4; trial++) begin
      reg_read(REG_CORR_CTRL, old_value);
      read_edge = -1;
      write_edge = -1;
      fork
        registers::read(REG_CORR_CTRL, 0, read_data, read_resp, cut);
        begin
          wait_core(trial % 2);
          registers::write(REG_CORR_CTRL, old_value ^ 32'h0000_0100, 4'hF, 0, write_resp, cut);
        end
        while (read_edge < 0 || write_edge < 0) begin
          @(negedge clk_core);
          if (reg_phase === 1'b1 && read_edge < 0 && s_axi_arvalid === 1'b1 &&
              s_axi_arready === 1'b1)
            read_edge = axi.reg_cycle;
          if (reg_phase === 1'b1 && write_edge < 0 && s_axi_awvalid === 1'b1 &&
              s_axi_awready === 1'b1)
            write_edge = axi.reg_cycle;
        end
      join
      if (read_resp !== RESP_OKAY || write_resp !== RESP_OKAY)
        fail("read and write of CORR_CTRL together ended with an error");
      if (read_edge == write_edge) begin
        same++;
        if (read_data[11:0] !== old_value[11:0])
          fail($sformatf("read taken with a write of CORR_CTRL returned %h, the old value %h",
                         read_data[11:0], old_value[11:0]));
      end
    end
    $display("%0.1f ns: %0d of 4 reads of CORR_CTRL were taken with its write and read the old value",
             $realtime, same);
    if (same == 0)
      fail("no read and write of CORR_CTRL were taken at one register edge");
  endtask

  // Wait until band b's capture shows done, polling every few core cycles
  task automatic wait_done_closely(int b, int limit_cycles, string what);
    logic [31:0] status;
    int start = core_cycle;
    forever begin
      read_status(b, status);
      if (status[7:6] == 2'(CAPTURE_DONE))
        return;
      if (core_cycle - start > limit_cycles) begin
        fail($sformatf("%s: band %0d capture not done after %0d core cycles", what, b,
                       limit_cycles));
        return;
      end
    end
  endtask

  // Read capture words while the correlator adds the same capture. Each read goes first and
  // returns the word that a read after the correlator's returns.
  task automatic capture_read_meets_correlator(int b);
    logic [31:0] status;
    logic [31:0] data;
    logic [1:0] resp;
    logic [31:0] during[64];
    int address[64];
    int reads = 0;
    corr_release();
    wait_done_closely(b, CAPTURE_LIMIT, "capture read beside the correlator");
    forever begin
      reg_read(REG_STATUS, status);
      if (status[3] === 1'b1 || reads == 64)
        break;
      address[reads] = random_range(0, 511);
      reg_read_resp(capture_addr(b, address[reads]), during[reads], resp, last_cut);
      if (resp !== RESP_OKAY)
        fail($sformatf("capture read %0d beside the correlator ended with %b", reads, resp));
      reads++;
    end
    if (reads < 8)
      fail($sformatf("only %0d capture reads met the correlator", reads));
    corr_finish(b, 1, "capture read by the register port beside the correlator");
    for (int i = 0; i < reads; i++) begin
      reg_read(capture_addr(b, address[i]), data);
      if (data !== during[i])
        fail($sformatf("capture word %0d read %h beside the correlator, %h after it", address[i],
                       during[i], data));
    end
    $display("%0.1f ns: %0d capture reads met the correlator and returned the capture", $realtime,
             reads);
  endtask

  // Arm band b by command while the correlator adds its capture: the window is abandoned
  task automatic arm_command_meets_window(int b);
    corr_release();
    wait_done_closely(b, CAPTURE_LIMIT, "arm command beside the correlator");
    reg_write(band_reg(b, BAND_CMD), CMD_ARM);
    corr_model[b].abandon();
    corr_abandoned++;
    corr_finish(b, 0, "window abandoned by an arm command");
    wait_capture(b, CAPTURE_DONE, 420 * 34, "arm command beside the correlator");
  endtask

  // Clear the hold while band b, the only band left, is muted: nothing is armed until the
  // mute ends
  task automatic hold_cleared_while_muted(int b);
    logic [31:0] status;
    reg_write(REG_MUTE_CTRL, 32'(1 << b));
    corr_model[b].abandon();
    reg_write(REG_CORR_CTRL, corr_ctrl(0));
    corr_release_cycle = core_cycle;
    for (int i = 0; i < 8; i++) begin
      wait_core(250);
      read_status(b, status);
      if (status[7:6] == 2'(CAPTURE_ARMED))
        fail($sformatf("band %0d armed while muted, with the hold cleared", b));
    end
    reg_write(REG_MUTE_CTRL, 32'h0);
    wait_capture(b, CAPTURE_ARMED, 400, "hold cleared, then the mute ended");
    reg_write(REG_CORR_CTRL, corr_ctrl(1));
    corr_finish(b, 1, "first capture after the mute ended");
  endtask

  // Write A_s to band b's CORR_AVG while the end of a front-end mute starts a sweep, the write
  // landing from before to after the core cycle in which the correlator takes it. A sweep takes
  // the old or the new value whole, the old one from some offset on, and the next sweep the new.
  task automatic average_write_meets_sweep(int b);
    localparam int TRIALS = 4;
    int offsets[TRIALS] = '{7, 6, 5, 4};
    bit took_new[TRIALS];
    logic [31:0] status;
    logic [31:0] average;
    logic [31:0] written;
    reg_read(band_reg(b, BAND_CORR_AVG), average);
    fe_mute_expect = '{-1, -1};
    for (int trial = 0; trial <= TRIALS; trial++) begin
      written = average ^ 32'h1;
      fe_mute_req = 1;
      wait_core(8);
      corr_model[b].abandon();
      reg_write(REG_CORR_CTRL, corr_ctrl(0));
      corr_release_cycle = core_cycle;

      // Release the mute a set number of core cycles after the write starts; the last trial
      // writes nothing
      if (trial < TRIALS)
        fork
          reg_write(band_reg(b, BAND_CORR_AVG), written);
          begin
            @(posedge s_axi_awvalid);
            @(posedge clk_core);
            repeat (offsets[trial]) @(posedge clk_core);
            #1;
            fe_mute_req = 0;
          end
        join
      else begin
        @(posedge clk_core);
        #1;
        fe_mute_req = 0;
      end
      wait_capture(b, CAPTURE_ARMED, 400, "sweep after the mute");
      reg_write(REG_CORR_CTRL, corr_ctrl(1));
      corr_wait_held("write of CORR_AVG beside a sweep start");
      reg_read(band_reg(b, BAND_CORR_STATUS), status);

      // One capture closes window 0 at A_s = 0 and leaves it open at A_s = 1
      if (trial < TRIALS) begin
        took_new[trial] = (status[23:16] == 8'(written[0]));
        if (took_new[trial])
          corr_model[b].set_avg(written);
        corr_finish(b, 1, $sformatf("sweep with the mute ended %0d core cycles into the write",
                                    offsets[trial]));
        if (!took_new[trial])
          corr_model[b].set_avg(written);
        $display("%0.1f ns: CORR_AVG A_s %0d to %0d, mute ended %0d core cycles into the write: the sweep took %s",
                 $realtime, average[2:0], written[2:0], offsets[trial],
                 took_new[trial] ? "the new value" : "the old value");
        average = written;
      end else begin
        if (status[23:16] != 8'(written[0] ^ 1'b1))
          fail($sformatf("the sweep after the last write of CORR_AVG took A_s %0d, not %0d",
                         status[16], average[0]));
        corr_finish(b, 1, "sweep after the last write");
      end
    end
    fe_mute_expect = '{-1, -1};
    for (int trial = 1; trial < TRIALS; trial++)
      if (took_new[trial] && !took_new[trial - 1])
        fail("a write of CORR_AVG reached a sweep that started earlier than one it missed");
    if (took_new[0] == took_new[TRIALS - 1])
      fail($sformatf("the writes at %0d to %0d core cycles all took the %s value", offsets[0],
                     offsets[TRIALS - 1], took_new[0] ? "new" : "old"));
  endtask

  // Stop band 0's clock while its capture fills, with the correlator running and band 1
  // waiting, and set the hold 14 to 32 core cycles later, from before to after the loss ends
  // band 0's window. Either the correlator stays held, or it has armed band 1 first; a port
  // reset then ends band 1's capture. Each time nothing more is armed.
  task automatic hold_meets_stop();
    logic [31:0] status;
    int turned = 0;
    reg_write(REG_MUTE_CTRL, 32'h2);
    band_clock_on[1] = 1;
    release_band(1, CHECK_NONE);
    wait_running(1);
    for (int trial = 0; trial < 10; trial++) begin
      int offset = 14 + 2 * trial;

      // Arm band 0 alone, then let band 1 be served
      reg_write(REG_CORR_CTRL, corr_ctrl(0));
      wait_capture(0, CAPTURE_ARMED, 400, "before a stop beside the hold");
      reg_write(REG_MUTE_CTRL, 32'h0);
      wait_samples(2);

      // Stop band 0's clock, then set the hold
      stream_expect_stop(0);
      band_clock_on[0] = 0;
      wait_core(offset);
      reg_write(REG_CORR_CTRL, corr_ctrl(1));
      wait_core(300);
      read_status(1, status);
      if (status[7:6] == 2'(CAPTURE_ARMED)) begin
        turned++;
        stream_expect_stop(1);
        set_band_reset(1, 1'b0);
        wait_core(40);
        release_band(1, CHECK_NONE);
        wait_running(1);
      end
      if (status[7:6] == 2'(CAPTURE_ARMED))
        $display("%0.1f ns: hold set %0d core cycles after band 0's clock stopped, band 1 armed first",
                 $realtime, offset);
      else
        $display("%0.1f ns: hold set %0d core cycles after band 0's clock stopped, held", $realtime,
                 offset);

      // Check that nothing more is armed once band 0 runs again
      band_clock_on[0] = 1;
      stream_start(0, CHECK_NONE, 1);
      wait_running(0);
      reg_write(REG_MUTE_CTRL, 32'h2);
      wait_core(1000);
      for (int b = 0; b < 2; b++) begin
        read_status(b, status);
        if (status[7:6] == 2'(CAPTURE_ARMED))
          fail($sformatf("band %0d armed after the hold was set beside a stop", b));
      end
      reg_expect(REG_STATUS, 32'h8, 32'h8, "correlator held after a stop beside the hold");
    end
    if (turned == 0 || turned == 10)
      fail($sformatf("the hold was set after the stop's end of the window in %0d of 10 trials",
                     turned));
  endtask

  // Requests that meet on the correlator, with band 1 taken out so that band 0 is served alone
  task automatic corr_meetings();
    stream_expect_stop(1);
    fe_mute_expect[1] = -1;
    set_band_reset(1, 1'b0);
    band_clock_on[1] = 0;
    corr_model[1].abandon();
    corr_step(0, "search window 1 with band 1 out");
    capture_read_meets_correlator(0);
    arm_command_meets_window(0);
    hold_cleared_while_muted(0);
    average_write_meets_sweep(0);
    hold_meets_stop();
  endtask
