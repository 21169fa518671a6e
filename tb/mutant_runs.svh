  // Port timing checks

  // Time and index of each band's last received sample, taken at a band edge
  real last_take_ns[2] = '{0.0, 0.0};
  int last_take_index[2] = '{0, 0};

  always @(posedge clk_band0)
    if (band0_rx_valid === 1'b1) begin
      last_take_ns[0] = $realtime;
      last_take_index[0] = stream0.count;
    end

  always @(posedge clk_band1)
    if (band1_rx_valid === 1'b1) begin
      last_take_ns[1] = $realtime;
      last_take_index[1] = stream1.count;
    end

  // Time of the band edge that sent each band's last transmitted sample
  real last_tx_ns[2] = '{0.0, 0.0};

  always @(negedge clk_band0)
    if (band0_tx_valid === 1'b1)
      last_tx_ns[0] = $realtime - band_period_ns[0] / 2.0;

  always @(negedge clk_band1)
    if (band1_tx_valid === 1'b1)
      last_tx_ns[1] = $realtime - band_period_ns[1] / 2.0;

  function automatic int stream_spacing_max(int b);
    return (b == 0) ? stream0.spacing_max : stream1.spacing_max;
  endfunction

  // Stop report at fe_mute

  // The root gate closes about 50 band cycles after the last received sample, which is 44
  // after the last transmitted one, and the stop report then crosses a two-flop synchronizer
  // to fe_mute[b]. Allow 53 core cycles from the last transmitted sample. Time only stops
  // with samples at most 40 cycles apart, so that the band never drains between two of them.
  localparam int STOP_REPORT_CYCLES = 53;

  real stop_report_ns[2] = '{-1.0, -1.0};
  bit stop_watch_done[2] = '{1'b1, 1'b1};
  bit stop_watch_skipped[2] = '{1'b0, 1'b0};

  // Record the core edge at which fe_mute[b] rises after a stop command
  task automatic watch_stop_report(int b);
    stop_report_ns[b] = -1.0;
    stop_watch_done[b] = 0;
    stop_watch_skipped[b] = (fe_mute[b] !== 1'b0) || stream_spacing_max(b) > 40;
    if (!stop_watch_skipped[b]) begin
      for (int i = 0; i < 30 * 34 && stop_report_ns[b] < 0.0; i++) begin
        @(posedge clk_core);
        #0.01;
        if (fe_mute[b] === 1'b1)
          stop_report_ns[b] = $realtime - 0.01;
      end
    end
    stop_watch_done[b] = 1;
  endtask

  task automatic check_stop_report(int b);
    real cycles;
    wait (stop_watch_done[b]);
    if (stop_watch_skipped[b]) begin
      $display("%0.1f ns: band %0d stop report not timed: fe_mute already set or samples sparse",
               $realtime, b);
      return;
    end
    if (stop_report_ns[b] < 0.0) begin
      fail($sformatf("band %0d stopped without fe_mute[%0d] rising", b, b));
      return;
    end
    cycles = (stop_report_ns[b] - last_tx_ns[b]) / period_ns;
    if (cycles > real'(STOP_REPORT_CYCLES))
      fail($sformatf("band %0d stop reached fe_mute %0.1f core cycles after its last sample, not within %0d",
                     b, cycles, STOP_REPORT_CYCLES));
    else
      $display("%0.1f ns: band %0d stop reached fe_mute %0.1f core cycles after its last sample",
               $realtime, b, cycles);
  endtask

  // Mute request edges

  // Check the sample that a band took last before fe_mute[b] changed, and the first that it
  // took three band cycles or more after. A mute request that reaches the band after r[n] is
  // taken applies from sample n+1, and the band's request leaves the core with fe_mute, so the
  // earlier sample keeps the old state and the later one has the new.
  int mute_edge_close[2] = '{0, 0};
  int mute_edge_checked[2] = '{0, 0};

  task automatic check_mute_edge(int b, bit level, real change_ns, int earlier);
    int later = -1;
    int limit;
    logic [23:0] sent;
    logic [23:0] taken;
    logic [23:0] passed;

    // Find the first sample taken three band cycles after the change
    limit = core_cycle + 80;
    while (later < 0 && core_cycle < limit) begin
      @(posedge clk_core);
      if (last_take_ns[b] >= change_ns + 3.0 * band_period_ns[b])
        later = last_take_index[b];
    end
    if (later < 0) begin
      fail($sformatf("band %0d took no sample after fe_mute[%0d] changed", b, b));
      return;
    end
    wait_count(b, later + 1, 4);

    // Compare both with the loop gain and with a mute
    for (int k = 0; k < 2; k++) begin
      int n = (k == 0) ? earlier : later;
      bit muted = (k == 0) ? !level : level;
      if (n < 0)
        continue;
      sent = log_word(b, 1, n);
      taken = log_word(b, 0, n);
      passed = {apply_gain(taken[23:12], manual_gain[b]), apply_gain(taken[11:0], manual_gain[b])};
      if (passed == '0)
        continue;
      if (muted && sent !== '0)
        fail($sformatf("band %0d sample %0d, taken %s fe_mute[%0d] %s, is %h, not muted", b, n,
                       (k == 0) ? "before" : "after", b, level ? "rose" : "fell", sent));
      else if (!muted && sent !== passed)
        fail($sformatf("band %0d sample %0d, taken %s fe_mute[%0d] %s, is %h, gain %0d gives %h",
                       b, n, (k == 0) ? "before" : "after", b, level ? "rose" : "fell", sent,
                       manual_gain[b], passed));
      mute_edge_checked[b]++;
    end
  endtask

  // Change fe_mute_req 0 to 5 band cycles ahead of a sample of band 0 or 1, so that fe_mute
  // changes just before or just after that sample is taken
  task automatic mute_request_edges();
    real change_ns[2];
    int earlier[2];
    bit seen[2];
    for (int b = 0; b < 2; b++) begin
      fe_mute_expect[b] = -1;
      stream_pass(b, manual_gain[b], -1, -1, 1, 0);
    end
    for (int edge_number = 0; edge_number < 24; edge_number++) begin
      int b = (edge_number / 2) % 2;
      int lead = edge_number / 4;
      bit level = (edge_number % 2 == 0);
      int taken = last_take_index[b];

      // Wait for a sample of band b, then for the cycle lead + 1 ahead of the next
      while (last_take_index[b] == taken)
        @(posedge clk_core);
      wait_band_cycles(b, 31 - lead);
      #(real'(random_range(1, 900)) * band_period_ns[b] / 1000.0);
      fe_mute_req = level;

      // Note the core edge at which fe_mute changes, and the sample taken before it
      seen = '{0, 0};
      for (int i = 0; i < 16 && !(seen[0] && seen[1]); i++) begin
        @(posedge clk_core);
        #0.01;
        for (int x = 0; x < 2; x++)
          if (!seen[x] && fe_mute[x] === level) begin
            seen[x] = 1;
            change_ns[x] = $realtime - 0.01;

            // Leave out a sample taken at the very edge that changed fe_mute
            earlier[x] = (change_ns[x] - last_take_ns[x] > 0.05) ? last_take_index[x] : -1;
            if (earlier[x] >= 0 && change_ns[x] - last_take_ns[x] < 2.0 * band_period_ns[x])
              mute_edge_close[x]++;
          end
      end
      if (!(seen[0] && seen[1])) begin
        fail($sformatf("fe_mute is %b after fe_mute_req changed to %0d", fe_mute, level));
        continue;
      end
      fork
        check_mute_edge(0, level, change_ns[0], earlier[0]);
        check_mute_edge(1, level, change_ns[1], earlier[1]);
      join
    end
    fe_mute_req = 0;
    settle_fe_mute(0, 0, 64, "after the mute request edges");
    settle_fe_mute(1, 0, 64, "after the mute request edges");
    for (int b = 0; b < 2; b++) begin
      stream_pass(b, manual_gain[b], -1, -1, 0, 0);
      if (mute_edge_close[b] == 0)
        fail($sformatf("no fe_mute change came within two cycles after a band %0d sample", b));
    end
    $display("%0.1f ns: mute request edges: %0d and %0d samples checked, %0d and %0d changes within two cycles of a sample",
             $realtime, mute_edge_checked[0], mute_edge_checked[1], mute_edge_close[0],
             mute_edge_close[1]);
  endtask

  // Port reset over a stopped clock

  // Reset band b through its port while its clock is stopped, then give the clock five edges.
  // The heartbeat's reset synchronizer takes two of them and the heartbeat changes on the
  // fourth after that, so it stays still and the band must be lost 32 core cycles after the
  // core has seen the release.
  task automatic port_reset_over_stopped_clock(int b);
    logic [31:0] status;
    int release_cycle;
    stream_expect_stop(b);
    fe_mute_expect[b] = -1;
    fe_gain_expect[b] = -1;
    band_clock_on[b] = 0;
    wait_core(random_range(60, 90));
    random_phase();
    set_band_reset(b, 1'b0);
    wait_core(random_range(20, 40));
    random_phase();
    set_band_reset(b, 1'b1);
    release_cycle = core_cycle;

    // Run the clock for five edges
    wait_core(18);
    band_clock_on[b] = 1;
    wait_band_cycles(b, 5);
    band_clock_on[b] = 0;
    while (core_cycle - release_cycle < 44)
      @(posedge clk_core);
    read_status(b, status);
    if (status[2:0] !== 3'(STATE_LOST))
      fail($sformatf("band %0d state %0d 44 core cycles after a port reset over its stopped clock, not lost",
                     b, status[2:0]));
    else
      $display("%0.1f ns: band %0d lost after a port reset over its stopped clock", $realtime, b);

    // Return the clock for a cold start
    band_clock_on[b] = 1;
    stream_start(b, CHECK_EXACT, 1);
    wait_running(b);
    check_start(b, 1, 0, "after a port reset over a stopped clock");
  endtask
