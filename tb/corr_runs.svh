  // Correlator runs

  // Longest wait from an arm to a held correlator: a capture is given up after 32,768 core
  // cycles, and processing takes about 2,300 more
  localparam int CAPTURE_LIMIT = 32768 + 4000;

  corr_band corr_model[2];
  int corr_k = 1;
  int corr_steps = 0;
  int corr_added = 0;
  int corr_dropped = 0;
  int corr_abandoned = 0;
  int corr_release_cycle = 0;
  int corr_held_cycle = 0;

  function automatic logic [31:0] corr_ctrl(bit hold);
    return 32'h1 | (32'(hold) << 1) | (32'(corr_k) << 8);
  endfunction

  // Capture word as the band writes it from a logged sample
  function automatic logic [31:0] logged_word(int b, bit transmitted, int n);
    logic [23:0] sample = log_word(b, transmitted, n);
    return {16'(sext12(sample[23:12])), 16'(sext12(sample[11:0]))};
  endfunction

  // Find a done capture in the band's samples from its first 16 transmitted and first 8
  // received words, and take all 512 words from the logs
  task automatic locate_capture(int b, output capture_samples capture);
    logic [31:0] head[16];
    logic [31:0] tail[8];
    logic [31:0] data;
    logic [1:0] resp;
    int count = stream_count(b);
    int first = (count > 4096) ? count - 4096 : 0;
    capture = null;
    for (int w = 0; w < 24; w++) begin
      reg_read_resp(capture_addr(b, w < 16 ? w : 368 + w), data, resp, last_cut);
      if (resp !== RESP_OKAY) begin
        fail($sformatf("band %0d capture word %0d read ended with %b", b, w < 16 ? w : 368 + w,
                       resp));
        return;
      end
      if (w < 16)
        head[w] = data;
      else
        tail[w - 16] = data;
    end
    for (int n0 = count - 384; n0 >= first; n0--) begin
      bit same = 1;
      for (int c = 0; c < 16 && same; c++)
        same = head[c] === logged_word(b, 1, n0 + c);
      for (int c = 0; c < 8 && same; c++)
        same = tail[c] === logged_word(b, 0, n0 + 256 + c);
      if (same) begin
        capture = new();
        capture.first_sample = n0;
        for (int c = 0; c < 384; c++) begin
          logic [23:0] x = log_word(b, 1, n0 + c);
          capture.x_i[c] = int'(sext12(x[23:12]));
          capture.x_q[c] = int'(sext12(x[11:0]));
        end
        for (int i = 0; i < 128; i++) begin
          logic [23:0] r = log_word(b, 0, n0 + 256 + i);
          capture.r_i[i] = int'(sext12(r[23:12]));
          capture.r_q[i] = int'(sext12(r[11:0]));
        end
        return;
      end
    end
    fail($sformatf("band %0d capture matches none of its last %0d samples", b, count - first));
  endtask

  // Release the hold for one arm, as software paces the correlator
  task automatic corr_release();
    reg_write(REG_CORR_CTRL, corr_ctrl(0));
    corr_release_cycle = core_cycle;
    reg_write(REG_CORR_CTRL, corr_ctrl(1));
  endtask

  // Wait until STATUS shows the correlator held again
  task automatic corr_wait_held(string what);
    logic [31:0] status;
    int start = core_cycle;
    forever begin
      reg_read(REG_STATUS, status);
      corr_held_cycle = core_cycle;
      if (status[3] === 1'b1)
        return;
      if (core_cycle - start > CAPTURE_LIMIT) begin
        fail($sformatf("%s: correlator not held %0d core cycles after one arm", what,
                       core_cycle - start));
        return;
      end
      wait_core(64);
    end
  endtask

  // Compare every correlator field with the reference
  task automatic corr_compare(string what);
    logic [31:0] data;
    for (int b = 0; b < 2; b++) begin
      reg_read(band_reg(b, BAND_CORR_STATUS), data);
      if ((data & 32'h07FF_FF03) !== corr_model[b].status())
        fail($sformatf("%s: band %0d CORR_STATUS %h, the reference %h", what, b,
                       data & 32'h07FF_FF03, corr_model[b].status()));
      reg_read(band_reg(b, BAND_ESTIMATE), data);
      if ((data & 32'h8003_FFFF) !== corr_model[b].estimate())
        fail($sformatf("%s: band %0d ESTIMATE %h, the reference %h", what, b,
                       data & 32'h8003_FFFF, corr_model[b].estimate()));
      reg_read(band_reg(b, BAND_GAIN), data);
      if (data[7:0] !== 8'(corr_model[b].gain))
        fail($sformatf("%s: band %0d GAIN %0d, the reference %0d", what, b, data[7:0],
                       corr_model[b].gain));
      if (fe_gain(b) !== 8'(corr_model[b].gain))
        fail($sformatf("%s: fe_gain%0d is %0d, the reference %0d", what, b, fe_gain(b),
                       corr_model[b].gain));
    end
  endtask

  // One paced capture. The correlator must add band b's capture, or add nothing when the
  // test drops or abandons it; the reference then gives every field.
  task automatic corr_finish(int b, bit added, string what);
    logic [31:0] status;
    capture_samples capture;
    bit closed;
    corr_wait_held(what);
    corr_steps++;
    reg_read(REG_STATUS, status);
    if (added) begin
      if (status[4] !== 1'(b))
        fail($sformatf("%s: STATUS shows band %0d added last, expected band %0d", what,
                       status[4], b));
      locate_capture(b, capture);
      if (capture != null) begin
        closed = corr_model[b].add(capture, corr_k);
        corr_added++;
        if (closed) begin
          string kind = "search";
          string verdict = "invalid";
          if (corr_model[b].result_tracking)
            kind = "tracking";
          if (corr_model[b].result_confirmed)
            verdict = "valid and confirmed";
          else if (corr_model[b].result_valid)
            verdict = "valid";
          $display("%0.1f ns: %s: band %0d %s result P %0d, iso %0d, %s", $realtime, what, b,
                   kind, corr_model[b].result_peak, corr_model[b].result_iso, verdict);
        end else
          $display("%0.1f ns: %s: band %0d capture from sample %0d added, window at lag %0d",
                   $realtime, what, b, capture.first_sample, corr_model[b].next_l0());
      end
    end else
      $display("%0.1f ns: %s: correlator held with nothing added", $realtime, what);
    corr_compare(what);
  endtask

  task automatic corr_step(int b, string what);
    corr_release();
    corr_finish(b, 1, what);
  endtask

  // Wait until a band has taken some more samples
  task automatic wait_into_capture(int b, int samples);
    wait_count(b, stream_count(b) + samples, samples + 40);
  endtask

  // Program a band for a correlator run on a bench-made signal and leakage
  task automatic corr_band_setup(int b, string name, int level, int chan_delay,
                                 logic [15:0] tap_i, logic [15:0] tap_q, int delay, int mu,
                                 bit adapt, int gain);
    stream_load(b, name);
    if (b == 0) begin
      stream0.params[P_DELAY] = delay;
      stream0.params[P_MU] = mu;
      stream0.params[P_ADAPT] = adapt;
      stream0.params[P_GAIN] = gain;
      stream0.params[P_DET_ENABLE] = 0;
      stream0.signal_level = level;
      stream0.signal_seed = 32'h5EED_0000 + 32'(b);
      stream0.chan_delay = chan_delay;
      stream0.tap_i = '{0, 0, 0, 0};
      stream0.tap_q = '{0, 0, 0, 0};
      stream0.tap_i[0] = sext16(tap_i);
      stream0.tap_q[0] = sext16(tap_q);
      case_params[0] = stream0.params;
    end else begin
      stream1.params[P_DELAY] = delay;
      stream1.params[P_MU] = mu;
      stream1.params[P_ADAPT] = adapt;
      stream1.params[P_GAIN] = gain;
      stream1.params[P_DET_ENABLE] = 0;
      stream1.signal_level = level;
      stream1.signal_seed = 32'h5EED_0000 + 32'(b);
      stream1.chan_delay = chan_delay;
      stream1.tap_i = '{0, 0, 0, 0};
      stream1.tap_q = '{0, 0, 0, 0};
      stream1.tap_i[0] = sext16(tap_i);
      stream1.tap_q[0] = sext16(tap_q);
      case_params[1] = stream1.params;
    end
    configure_band(b, !adapt);
  endtask

  task automatic corr_write_avg(int b, logic [31:0] value);
    reg_write(band_reg(b, BAND_CORR_AVG), value);
    corr_model[b].set_avg(value);
  endtask

  task automatic corr_write_gain_ctrl(int b, logic [31:0] value);
    reg_write(band_reg(b, BAND_GAIN_CTRL), value);
    corr_model[b].set_gain_ctrl(value);
    manual_gain[b] = int'(value[7:0]);
  endtask

  task automatic corr_write_limits(int b, logic [31:0] value);
    reg_write(band_reg(b, BAND_GAIN_LIMITS), value);
    corr_model[b].set_limits(value);
    gain_min_code[b] = int'(value[7:0]);
  endtask

  // Reset a band through its port while the correlator is held or fills its capture
  task automatic corr_port_reset(int b, int mode);
    stream_expect_stop(b);
    fe_mute_expect[b] = -1;
    random_phase();
    set_band_reset(b, 1'b0);
    wait_core(random_range(40, 80));
    release_band(b, mode);
    wait_running(b);
  endtask

  // Correlator against its reference, paced capture by capture with the hold bit: a search with
  // a lowest lag that hides a stronger leakage tap, its abandon by a port reset, tracking with
  // its confirmation, drops, abandons and a lost capture, both bands sharing the correlator,
  // the return to search, and a core reset
  task automatic test_corr();
    logic [31:0] data;
    int base;
    int gain_before;
    watchdog_ns = 8.0e6;
    corr_model[0] = new();
    corr_model[1] = new();

    // Check the reset values of the correlator registers
    reg_expect(REG_CORR_CTRL, 32'hF03, CORR_CTRL_RESET, "CORR_CTRL at reset");
    reg_expect(REG_STATUS, 32'h18, 32'h00, "STATUS at reset");
    for (int b = 0; b < 2; b++) begin
      reg_expect(band_reg(b, BAND_CORR_AVG), 32'hFF77, CORR_AVG_RESET, "CORR_AVG at reset");
      reg_expect(band_reg(b, BAND_CORR_STATUS), 32'h07FF_FF03, CORR_STATUS_RESET,
                 "CORR_STATUS at reset");
      reg_expect(band_reg(b, BAND_ESTIMATE), 32'h8003_FFFF, 0, "ESTIMATE at reset");
    end

    // Band 0 adapts to a leakage of taps at delays 20 and 23. The lowest lag of 23 hides the
    // stronger one from search and tracking. Band 1 passes its signal through a leakage at 72,
    // with a lowest lag of 0 that acts as 4. Band 1's clock stands still while it is in reset,
    // which shortens the simulation.
    band_clock_on[1] = 0;
    reg_write(REG_CORR_CTRL, corr_ctrl(1));
    corr_band_setup(0, "corr", 250, 20, 16'h2000, 16'h0000, 8, 4, 1, 144);
    stream0.tap_i[3] = 5000;
    corr_band_setup(1, "corr_b1", 200, 72, 16'hF128, 16'h04B0, 72, 6, 0, 149);
    for (int b = 0; b < 2; b++) begin
      corr_model[b].set_gain_ctrl(manual_gain[b] | (32'd27 << 8));
      corr_model[b].set_limits(GAIN_LIMITS_RESET);
    end
    corr_write_limits(0, 32'h0008_FF40);
    corr_write_gain_ctrl(0, 32'h0001_0C00 | 32'(manual_gain[0]));
    corr_write_avg(0, 32'h0000_1710);
    corr_write_avg(1, 32'h0000_0000);
    $display("%0.1f ns: band 0 taps 0.5 at lag 20 and 0.31 at lag 23, lowest lag 23", $realtime);
    release_band(0, CHECK_EXACT);
    wait_running(0);
    wait_samples(4);
    corr_compare("before the first capture");

    // Check that a held correlator arms nothing
    wait_core(2000);
    read_status(0, data);
    if (data[7:6] !== 2'(CAPTURE_EMPTY))
      fail($sformatf("band 0 capture state %0d while the correlator is held", data[7:6]));

    // Start the search and read the first capture whole
    corr_release();
    corr_finish(0, 1, "search window 0");
    check_capture(0, 0, -1, "search window 0");
    corr_step(0, "search window 1");

    // Reset band 0 while window 2 fills; the search starts its sweep again
    corr_release();
    wait_into_capture(0, random_range(20, 200));
    $display("%0.1f ns: band 0 port reset during search window 2", $realtime);
    corr_port_reset(0, CHECK_EXACT);
    corr_model[0].abandon();
    corr_abandoned++;
    corr_finish(0, 0, "search window 2 abandoned");
    if (corr_model[0].next_l0() != 4)
      fail("the reference did not restart its sweep");

    // Sweep all 16 windows; a single valid result leaves the gain where it is
    for (int w = 0; w < 16; w++)
      corr_step(0, $sformatf("search window %0d", w));
    if (!corr_model[0].result_valid || corr_model[0].result_peak != 23)
      fail($sformatf("band 0 search gives P %0d, valid %0d, not the tap at lag 23",
                     corr_model[0].result_peak, corr_model[0].result_valid));
    if (corr_model[0].gain != manual_gain[0])
      fail("the reference moved the gain on a single result");

    // First tracking window, two captures: confirmed, so the gain steps toward its target.
    // The band's reference cannot know the sample at which a new code arrives.
    stream_mode(0, CHECK_NONE);
    gain_before = corr_model[0].gain;
    corr_step(0, "tracking window 1");
    corr_step(0, "tracking window 1");
    if (!corr_model[0].result_confirmed || corr_model[0].gain == gain_before)
      fail("the first tracking window did not move the gain in the reference");

    // Clamp the gain by its limit during a capture, which drops that capture
    corr_step(0, "tracking window 2");
    corr_release();
    wait_into_capture(0, random_range(40, 300));
    corr_write_limits(0, 32'h0008_0040 | (32'(corr_model[0].gain - 3) << 8));
    settle_fe_gain(0, corr_model[0].gain, 16, "gain clamped by gain_max");
    fe_gain_expect[0] = -1;
    corr_dropped++;
    corr_finish(0, 0, "capture with a gain change dropped");
    corr_write_limits(0, 32'h0008_FF40);
    corr_step(0, "tracking window 2");

    // Mute band 0 for a few samples during a capture, which drops that capture
    corr_step(0, "tracking window 3");
    corr_release();
    wait_into_capture(0, random_range(40, 300));
    reg_write(REG_MUTE_CTRL, 32'h1);
    wait_samples(3);
    reg_write(REG_MUTE_CTRL, 32'h0);
    corr_dropped++;
    corr_finish(0, 0, "capture with a mute dropped");

    // Go on with one capture a window from the next window, and start band 1
    corr_write_avg(0, 32'h0000_1700);
    corr_release();
    band_clock_on[1] = 1;
    release_band(1, CHECK_PASS);
    corr_finish(0, 1, "tracking window 3");
    wait_running(1);

    // Serve both bands in turn
    corr_step(1, "band 1 search window 0");
    corr_step(0, "tracking window 4");
    corr_step(1, "band 1 search window 1");

    // Stop and restart band 0 during its window, which is abandoned with D_e kept
    corr_release();
    wait_into_capture(0, random_range(20, 300));
    graceful_stop(0, base);
    restart_command(0, CHECK_NONE, 0, base);
    corr_model[0].abandon();
    corr_abandoned++;
    corr_finish(0, 0, "tracking window 5 abandoned by a stop");
    corr_step(1, "band 1 search window 2");

    // A valid window after an abandoned one is not confirmed, and the next one is
    gain_before = corr_model[0].gain;
    corr_step(0, "tracking window 6");
    if (!corr_model[0].result_valid || corr_model[0].result_confirmed ||
        corr_model[0].gain != gain_before)
      fail("the window after an abandoned one is not valid, or the reference confirmed it");

    // Mute band 1 while band 0 is served. A muted band is not served, and its search starts
    // its sweep again.
    stream_pass(1, manual_gain[1], -1, -1, 1, 0);
    reg_write(REG_MUTE_CTRL, 32'h2);
    corr_model[1].abandon();
    corr_step(0, "tracking window 7 beside a muted band 1");
    reg_write(REG_MUTE_CTRL, 32'h0);
    wait_samples(4);
    stream_pass(1, manual_gain[1], -1, -1, 0, 0);

    // Band 1 stops sending samples during its capture, which the correlator gives up
    corr_release();
    wait_into_capture(1, random_range(20, 300));
    stream1.spacing_min = 1000000;
    stream1.spacing_max = 1000000;
    $display("%0.1f ns: band 1 sends no more samples during its capture", $realtime);
    corr_model[1].abandon();
    corr_abandoned++;
    corr_finish(1, 0, "band 1 capture given up");
    $display("%0.1f ns: correlator held %0d core cycles after the arm", $realtime,
             corr_held_cycle - corr_release_cycle);
    if (corr_held_cycle - corr_release_cycle < 32768 ||
        corr_held_cycle - corr_release_cycle > 33200)
      fail($sformatf("capture given up %0d core cycles after the arm, not 32,768",
                     corr_held_cycle - corr_release_cycle));
    stream1.spacing_min = 32;
    stream1.spacing_max = 32;
    stream1.next_offer = stream1.cycle + 4;
    corr_step(0, "tracking window 8 after band 1 was given up");

    // Take band 1 out, then miss the tap by raising the lowest lag past it. A port reset
    // abandons the third window and keeps the count of invalid windows, and a lowest lag of 250
    // then acts as 240.
    stream_expect_stop(1);
    fe_mute_expect[1] = -1;
    set_band_reset(1, 1'b0);
    band_clock_on[1] = 0;
    corr_model[1].abandon();
    corr_write_avg(0, 32'h0000_1900);
    corr_k = 0;
    corr_step(0, "tracking window 9, lowest lag 25, K 0");
    if (!corr_model[0].result_valid)
      fail("the reference found a window invalid at K = 0");
    corr_k = 1;
    corr_step(0, "tracking window 10, lowest lag 25");
    corr_step(0, "tracking window 11, lowest lag 25");
    corr_release();
    wait_into_capture(0, random_range(20, 300));
    corr_port_reset(0, CHECK_NONE);
    corr_model[0].abandon();
    corr_abandoned++;
    corr_finish(0, 0, "tracking window 12 abandoned by a port reset");
    corr_write_avg(0, 32'h0000_FA00);
    corr_step(0, "tracking window 12, lowest lag 250");
    corr_step(0, "tracking window 13, lowest lag 250");
    if (corr_model[0].tracking)
      fail("band 0 still tracks in the reference after four invalid windows");

    // Reset the core. Band 0's gain restarts from its manual code, 3 codes under gain_max, and
    // band 1's from its manual code clamped to gain_max. Both bands start over, band 0 first.
    band_clock_on[1] = 1;
    release_band(1, CHECK_PASS);
    wait_running(1);
    stream_mode(1, CHECK_NONE);
    corr_write_limits(0, 32'h0008_9340);
    corr_write_limits(1, 32'h0002_9240);
    $display("%0.1f ns: core reset with gain codes %0d and %0d, manual codes %0d and %0d, gain_max 147 and 146",
             $realtime, corr_model[0].gain, corr_model[1].gain, manual_gain[0], manual_gain[1]);
    if (corr_model[0].gain == manual_gain[0])
      fail("band 0 gain code equals its manual code before the core reset");
    fe_check = 0;
    random_phase();
    core_rst_n = 0;
    wait_core(100);
    for (int b = 0; b < 2; b++)
      if (fe_gain(b) !== 8'(gain_min_code[b]))
        fail($sformatf("fe_gain%0d is %0d during the core reset, gain_min %0d", b, fe_gain(b),
                       gain_min_code[b]));
    random_phase();
    core_rst_n = 1;
    corr_model[0].core_reset();
    corr_model[1].core_reset();
    wait_core(200);
    fe_check = 1;
    corr_compare("after the core reset");
    reg_expect(REG_STATUS, 32'h08, 32'h08, "STATUS after the core reset");
    corr_step(0, "band 0 first after the core reset");
    corr_meetings();

    $display("CORR steps=%0d added=%0d dropped=%0d abandoned=%0d results=%0d,%0d valid=%0d,%0d confirmed=%0d,%0d",
             corr_steps, corr_added, corr_dropped, corr_abandoned, corr_model[0].results,
             corr_model[1].results, corr_model[0].valid_results, corr_model[1].valid_results,
             corr_model[0].confirmed_results, corr_model[1].confirmed_results);
  endtask

  // Wait for the end of band 0's tracking window in progress, from its first capture on
  task automatic wait_window_end(int captures, output logic [31:0] status);
    int start = core_cycle;
    int limit = (captures + 1) * 16000;
    bit begun = 0;
    forever begin
      wait_core(256);
      reg_read(band_reg(0, BAND_CORR_STATUS), status);
      if (status[23:16] != 0)
        begun = 1;
      else if (begun)
        return;
      if (core_cycle - start > limit) begin
        fail($sformatf("no tracking window of %0d captures ended within %0d core cycles",
                       captures, limit));
        return;
      end
    end
  endtask

  // Read and check band 0's estimate and gain after a window of the 20 dB run
  task automatic margin_result(string what, int delay, output int iso, output int code);
    logic [31:0] status;
    logic [31:0] estimate;
    logic [31:0] gain;
    reg_read(band_reg(0, BAND_CORR_STATUS), status);
    reg_read(band_reg(0, BAND_ESTIMATE), estimate);
    reg_read(band_reg(0, BAND_GAIN), gain);
    iso = int'(estimate[17:8]);
    code = int'(gain[7:0]);
    $display("%0.1f ns: MARGIN20 %s: valid %0d, P %0d, iso %0d, gain %0d, %0d codes below the estimate",
             $realtime, what, status[1], estimate[7:0], iso, code, 128 + iso - code);
    if (status[1] !== 1'b1 || status[0] !== 1'b1)
      fail($sformatf("%s is not valid", what));
    if (estimate[7:0] !== 8'(delay))
      fail($sformatf("%s estimates lag %0d, channel delay %0d", what, estimate[7:0], delay));
  endtask

  // Automatic gain at a 20 dB margin through the leakage channel. The loop acquires from a
  // manual code that a search of single captures can see, then holds 53 codes below the
  // isolation with tracking windows of 32 captures.
  task automatic test_margin20();
    localparam int MARGIN = 53;
    localparam int CHANNEL_ISO = 16;
    localparam int CHANNEL_DELAY = 100;
    localparam int START_MARGIN = 11;
    localparam int ACQUIRE_STEP = 48;
    localparam int HOLD_STEP = 8;
    localparam int HOLD_WINDOWS = 2;
    logic [31:0] status;
    int start_code = 128 + CHANNEL_ISO - START_MARGIN;
    int target = 128 + CHANNEL_ISO - MARGIN;
    int iso;
    int code;
    int start = core_cycle;
    watchdog_ns = 14.0e6;

    // Band 0 adapts to a tap of 0.5 at lag 100; band 1 stays in reset with its clock stopped
    band_clock_on[1] = 0;
    corr_band_setup(0, "corr", 600, CHANNEL_DELAY, 16'h16A1, 16'hE95F, 96, 6, 1,
                    start_code);
    reg_write(band_reg(0, BAND_CORR_AVG), 32'h0000_0420);
    reg_write(band_reg(0, BAND_GAIN_LIMITS), 32'h0000_FF40 | (ACQUIRE_STEP << 16));
    wait_core(64);

    // Switch to automatic mode with another manual code; the gain keeps the code in use
    reg_write(band_reg(0, BAND_GAIN_CTRL), 32'h0001_0064 | (MARGIN << 8));
    $display("MARGIN20 channel: delay %0d, isolation %0d (1/16 octave); margin %0d, so the target code is %0d",
             CHANNEL_DELAY, CHANNEL_ISO, MARGIN, target);
    $display("MARGIN20 start: code %0d (margin %0d), K 1, A_s 0, first tracking window A_t 2, step %0d",
             start_code, START_MARGIN, ACQUIRE_STEP);
    $display("MARGIN20 hold: %0d tracking windows at A_t 5, step %0d", HOLD_WINDOWS, HOLD_STEP);
    $display("MARGIN20 pass rule: every estimate valid at lag %0d; after each window at A_t 5 the gain within %0d codes of %0d, one step of at most %0d toward 128 + iso - %0d",
             CHANNEL_DELAY, HOLD_STEP, target, HOLD_STEP, MARGIN);
    release_band(0, CHECK_NONE);
    wait_running(0);
    settle_fe_gain(0, start_code, 64, "start code in automatic mode");
    fe_gain_expect[0] = -1;

    // Search until it is valid
    do begin
      wait_core(512);
      reg_read(band_reg(0, BAND_CORR_STATUS), status);
    end while (status[0] !== 1'b1 && core_cycle - start < 20 * 16000);
    margin_result("search", CHANNEL_DELAY, iso, code);
    if (code != start_code)
      fail($sformatf("gain %0d after the search alone, start code %0d", code, start_code));

    // Acquire: the first tracking window confirms the search and takes the gain to its target.
    // Ask for 32 captures once that window has begun, so that it keeps its 4.
    do begin
      wait_core(256);
      reg_read(band_reg(0, BAND_CORR_STATUS), status);
    end while (status[23:16] == 0 && core_cycle - start < 40 * 16000);
    reg_write(band_reg(0, BAND_CORR_AVG), 32'h0000_0450);
    wait_window_end(4, status);
    margin_result("acquisition", CHANNEL_DELAY, iso, code);
    if (code != 128 + iso - MARGIN)
      fail($sformatf("gain %0d after acquisition, not 128 + %0d - %0d", code, iso, MARGIN));
    reg_write(band_reg(0, BAND_GAIN_LIMITS), 32'h0000_FF40 | (HOLD_STEP << 16));

    // Hold at 20 dB
    for (int window = 0; window < HOLD_WINDOWS; window++) begin
      int previous = code;
      wait_window_end(32, status);
      margin_result($sformatf("window %0d of 32 captures", window + 1), CHANNEL_DELAY, iso,
                    code);
      if (code > target + HOLD_STEP || code < target - HOLD_STEP)
        fail($sformatf("gain %0d, more than %0d codes from %0d", code, HOLD_STEP, target));
      if (code != gain_next(previous, iso, MARGIN, 8'h40, 8'hFF, HOLD_STEP))
        fail($sformatf("gain %0d from %0d, not a step toward 128 + %0d - %0d", code, previous,
                       iso, MARGIN));
    end
    $display("MARGIN20 result: gain %0d, target %0d, %0d codes below the channel's isolation, after %0d core cycles",
             code, target, 128 + CHANNEL_ISO - code, core_cycle - start);
    trip_holds_gain(0);
  endtask
