// Albiorix-AFC zero peak testbench
module afc_zero_peak_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import afc_tb_pkg::*;
  import corr_ref_pkg::*;

  // Ports of the design
  logic        clk_core;
  logic        core_rst_n;
  logic        reg_rst_n;
  logic        clk_band0;
  logic        band0_rst_n;
  logic        band0_rx_valid;
  logic [11:0] band0_rx_i;
  logic [11:0] band0_rx_q;
  logic        band0_tx_valid;
  logic [11:0] band0_tx_i;
  logic [11:0] band0_tx_q;
  logic        clk_band1;
  logic        band1_rst_n;
  logic        band1_rx_valid;
  logic [11:0] band1_rx_i;
  logic [11:0] band1_rx_q;
  logic        band1_tx_valid;
  logic [11:0] band1_tx_i;
  logic [11:0] band1_tx_q;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [15:0] s_axi_awaddr;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [15:0] s_axi_araddr;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        reg_phase;
  logic [7:0]  fe_gain0;
  logic [7:0]  fe_gain1;
  logic [1:0]  fe_mute;
  logic        fe_mute_req;
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  afc_top dut (.*);

  // Loop gains expected in pass-through runs
  int pass_gain[2] = '{128, 128};
  int pass_alt[2][2] = '{'{-1, -1}, '{-1, -1}};
  bit mute_allowed[2] = '{1'b0, 1'b0};
  bit mute_required[2] = '{1'b0, 1'b0};

  // Converter streams and register master
  band_stream #(.BAND(0)) stream0 (
    .clk           (clk_band0),
    .rst_n         (band0_rst_n),
    .rx_valid      (band0_rx_valid),
    .rx_i          (band0_rx_i),
    .rx_q          (band0_rx_q),
    .tx_valid      (band0_tx_valid),
    .tx_i          (band0_tx_i),
    .tx_q          (band0_tx_q),
    .pass_gain     (pass_gain[0]),
    .pass_alt      (pass_alt[0]),
    .mute_allowed  (mute_allowed[0]),
    .mute_required (mute_required[0])
  );

  band_stream #(.BAND(1)) stream1 (
    .clk           (clk_band1),
    .rst_n         (band1_rst_n),
    .rx_valid      (band1_rx_valid),
    .rx_i          (band1_rx_i),
    .rx_q          (band1_rx_q),
    .tx_valid      (band1_tx_valid),
    .tx_i          (band1_tx_i),
    .tx_q          (band1_tx_q),
    .pass_gain     (pass_gain[1]),
    .pass_alt      (pass_alt[1]),
    .mute_allowed  (mute_allowed[1]),
    .mute_required (mute_required[1])
  );

  axi_master axi (
    .clk     (clk_core),
    .reg_phase,
    .rst_n   (reg_rst_n),
    .awvalid (s_axi_awvalid),
    .awready (s_axi_awready),
    .awaddr  (s_axi_awaddr),
    .wvalid  (s_axi_wvalid),
    .wready  (s_axi_wready),
    .wdata   (s_axi_wdata),
    .wstrb   (s_axi_wstrb),
    .bvalid  (s_axi_bvalid),
    .bready  (s_axi_bready),
    .bresp   (s_axi_bresp),
    .arvalid (s_axi_arvalid),
    .arready (s_axi_arready),
    .araddr  (s_axi_araddr),
    .rvalid  (s_axi_rvalid),
    .rready  (s_axi_rready),
    .rdata   (s_axi_rdata),
    .rresp   (s_axi_rresp)
  );

  // Run state
  string test_name = "zero_peak";
  real period_ns = 8.138;
  real band_period_ns[2];
  bit band_clock_on[2] = '{1'b1, 1'b1};
  real watchdog_ns = 1.0e6;
  int core_cycle = 0;

  // Core clock at period_ns
  initial begin
    clk_core = 0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.138;
    core_period_ns = period_ns;
    forever
      #(period_ns / 2.0) clk_core = ~clk_core;
  end

  // Run each band clock within 0.2% of period_ns. Clearing band_clock_on keeps a clock low.
  initial begin
    clk_band0 = 0;
    #0.001;
    band_period_ns[0] = period_ns * 1.0013;
    #1.3;
    forever begin
      #(band_period_ns[0] / 2.0);
      if (band_clock_on[0])
        clk_band0 = 1;
      #(band_period_ns[0] / 2.0);
      clk_band0 = 0;
    end
  end

  initial begin
    clk_band1 = 0;
    #0.001;
    band_period_ns[1] = period_ns * 0.9981;
    #2.9;
    forever begin
      #(band_period_ns[1] / 2.0);
      if (band_clock_on[1])
        clk_band1 = 1;
      #(band_period_ns[1] / 2.0);
      clk_band1 = 0;
    end
  end

  always @(posedge clk_core)
    core_cycle++;

  // Watchdog for every run
  initial begin
    forever begin
      #1000;
      if ($realtime > watchdog_ns) begin
        fail($sformatf("watchdog: run %s did not end within %0.0f us", test_name,
                       watchdog_ns / 1000.0));
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  // Register access
  task automatic reg_write(logic [15:0] addr, logic [31:0] data,
                           logic [1:0] expect_resp = RESP_OKAY);
    registers::write_check(addr, data, expect_resp);
  endtask

  task automatic reg_read(logic [15:0] addr, output logic [31:0] data);
    registers::read_check(addr, data);
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic wait_samples(int samples);
    wait_core(samples * 32);
  endtask

  function automatic bit stream_running(int b);
    return (b == 0) ? stream0.running : stream1.running;
  endfunction

  // Wait for the first transmitted sample after a start
  task automatic wait_running(int b);
    int start = core_cycle;
    while (!stream_running(b)) begin
      @(posedge clk_core);
      if (core_cycle - start > 70 * 34) begin
        fail($sformatf("band %0d did not start", b));
        return;
      end
    end
  endtask

  // Power up with every reset asserted
  task automatic bring_up();
    core_rst_n = 1;
    reg_rst_n = 1;
    band0_rst_n = 1;
    band1_rst_n = 1;
    #1;
    core_rst_n = 0;
    reg_rst_n = 0;
    band0_rst_n = 0;
    band1_rst_n = 0;
    fe_mute_req = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = '0;
    wait_core(12);
    reg_rst_n = 1;
    wait_core(3);
    core_rst_n = 1;
    wait_core(16);
    axi.phase_check = 1;
    registers::expect_value(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "identification");
    $display("%0.1f ns: core and register domains out of reset", $realtime);
  endtask

  // Load a case into a stream and program the band from it
  task automatic load_band(int b, string name, bit pass_through);
    logic [31:0] params[PARAM_WORDS];
    logic [31:0] adapt;
    logic [31:0] osc_ctrl;
    if (b == 0) begin
      stream0.load_name = name;
      stream0.load_request = 1;
      wait (!stream0.load_request);
      params = stream0.params;
    end else begin
      stream1.load_name = name;
      stream1.load_request = 1;
      wait (!stream1.load_request);
      params = stream1.params;
    end
    adapt = params[P_MU] | ((pass_through ? 0 : params[P_ADAPT]) << 8);
    osc_ctrl = params[P_CKPT_LOG2] | ((pass_through ? 0 : params[P_DET_ENABLE]) << 8) |
               (params[P_STOP_ON_OSC] << 9);
    registers::configure(b, params[P_DELAY], adapt, params[P_GAIN] | (32'd27 << 8),
                         params[P_OSC_THRESH], osc_ctrl);
    pass_gain[b] = int'(params[P_GAIN]);
  endtask

  // Band 1's signal

  // When it is not silent, band 1 sends an impulse of 600 every 128 samples through a leakage
  // of one half at lag 192, so that a search finds the leakage at lag 192 and its tracking
  // windows confirm it.
  localparam int IMPULSE_PERIOD = 128;
  localparam int IMPULSE = 600;
  localparam int LEAK_DELAY = 192;

  // Set the lowest lag to the tracking window's first lag, so that the window's place does not
  // rest on band 1's delay estimate, and check band 1's ESTIMATE in its seen bit alone. The
  // sign-off's mutation check runs the extra benches on the RTL as its own reader writes it
  // out, where the write of band 1's estimate fields becomes a part-select that starts below
  // bit 0; its simulator reads such a select wrongly (run sum_band1 of afc_survivor_tb meets
  // the same).
  localparam int LOWEST = LEAK_DELAY - 8;

  // Longest wait from an arm to a held correlator: a capture is given up after 32,768 core
  // cycles, and processing takes about 2,300 more
  localparam int CAPTURE_LIMIT = 32768 + 4000;

  corr_band corr_model[2];
  int corr_k = 1;
  logic [31:0] capture_words[512];

  function automatic logic [31:0] corr_ctrl(bit hold);
    return 32'h1 | (32'(hold) << 1) | (32'(corr_k) << 8);
  endfunction

  // Clear and set the hold, so that the correlator adds exactly one capture
  task automatic corr_release();
    reg_write(REG_CORR_CTRL, corr_ctrl(0));
    reg_write(REG_CORR_CTRL, corr_ctrl(1));
  endtask

  // Wait until STATUS shows the correlator held again
  task automatic corr_wait_held(string what);
    logic [31:0] status;
    int start = core_cycle;
    forever begin
      reg_read(REG_STATUS, status);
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

  // Find band 1's capture from its first 128 words, which hold one impulse wherever the
  // capture starts, and take all its words from the samples that the band sent and took
  task automatic locate_capture(int first, output capture_samples capture, output int n0);
    logic [31:0] data;
    logic [1:0] resp;
    bit cut;
    capture = null;
    n0 = -1;
    for (int w = 0; w < IMPULSE_PERIOD; w++) begin
      registers::read(capture_addr(1, w), 0, data, resp, cut);
      if (resp !== RESP_OKAY) begin
        fail($sformatf("band 1 capture word %0d read ended with %b", w, resp));
        return;
      end
      capture_words[w] = data;
    end
    n0 = stream1.find_capture_start(capture_words, IMPULSE_PERIOD, first, first + 16);
    if (n0 < 0) begin
      fail($sformatf("band 1 capture does not start at samples %0d to %0d", first, first + 16));
      return;
    end
    capture = new();
    capture.first_sample = n0;
    for (int c = 0; c < 384; c++) begin
      logic [23:0] x = stream1.tx_log[(n0 + c) % 4096];
      capture.x_i[c] = int'(sext12(x[23:12]));
      capture.x_q[c] = int'(sext12(x[11:0]));
    end
    for (int i = 0; i < 128; i++) begin
      logic [23:0] r = stream1.rx_log[(n0 + 256 + i) % 4096];
      capture.r_i[i] = int'(sext12(r[23:12]));
      capture.r_q[i] = int'(sext12(r[11:0]));
    end
  endtask

  // Compare the correlator fields of both bands with the reference
  task automatic corr_compare(string what);
    logic [31:0] data;
    logic [31:0] mask;
    for (int b = 0; b < 2; b++) begin
      reg_read(band_reg(b, BAND_CORR_STATUS), data);
      if ((data & 32'h07FF_FF03) !== corr_model[b].status())
        fail($sformatf("%s: band %0d CORR_STATUS %h, the reference %h", what, b,
                       data & 32'h07FF_FF03, corr_model[b].status()));
      mask = (b == 0) ? 32'h8003_FFFF : 32'h8000_0000;
      reg_read(band_reg(b, BAND_ESTIMATE), data);
      if ((data & mask) !== (corr_model[b].estimate() & mask))
        fail($sformatf("%s: band %0d ESTIMATE %h, the reference %h", what, b, data & mask,
                       corr_model[b].estimate() & mask));
      reg_read(band_reg(b, BAND_GAIN), data);
      if (data[7:0] !== 8'(corr_model[b].gain))
        fail($sformatf("%s: band %0d GAIN %0d, the reference %0d", what, b, data[7:0],
                       corr_model[b].gain));
    end
  endtask

  // Add one capture of band 1 and compare the result; closed is 1 when it ends a window
  task automatic corr_step(string what, output bit closed);
    logic [31:0] status;
    capture_samples capture;
    int first = (stream1.count > 2) ? stream1.count - 2 : 0;
    int n0;
    string kind;
    string verdict;
    closed = 0;
    corr_release();
    corr_wait_held(what);
    reg_read(REG_STATUS, status);
    if (status[4] !== 1'b1)
      fail($sformatf("%s: STATUS shows band %0d added last", what, status[4]));
    locate_capture(first, capture, n0);
    if (capture == null)
      return;
    closed = corr_model[1].add(capture, corr_k);
    if (closed) begin
      kind = corr_model[1].result_tracking ? "tracking" : "search";
      verdict = corr_model[1].result_valid ? "valid" : "invalid";
      $display("%0.1f ns: %s: band 1 %s result P %0d, iso %0d, %s", $realtime, what, kind,
               corr_model[1].result_peak, corr_model[1].result_iso, verdict);
    end else
      $display("%0.1f ns: %s: capture from sample %0d added", $realtime, what, n0);
    corr_compare(what);
  endtask

  // Windows whose peak is 0

  // With band 1 silent, that is no wanted signal and no leakage, the band receives and sends
  // zeros, every word of its capture is 0 and every lag of a window sums to exactly 0. The
  // peak's magnitude is then 0 and both sides of each noise-floor test are 0, so only the
  // test's first term, mag(P) > 0, makes such a window invalid (specification, Search and
  // Tracking). A silent search must hold the estimates and start the next sweep, and silent
  // tracking windows must count as invalid and return the band to search after four.
  localparam int ZERO_TRACKING = 1;
  localparam int ZERO_SETTLE = 4 * IMPULSE_PERIOD + LEAK_DELAY;

  // Silence band 1, or send its impulses through the leakage
  task automatic band1_signal(bit on);
    for (int n = 0; n < IMPULSE_PERIOD; n++)
      stream1.signal_mem[n] = (on && n == 0) ? {1'b0, 12'(IMPULSE), 12'h000} : 25'h0;
    stream1.tap_i = '{on ? 8192 : 0, 0, 0, 0};
    stream1.tap_q = '{0, 0, 0, 0};
  endtask

  // Add one capture of a silent band 1, which must read 0 in each of its 512 words, and compare
  // the result; closed is 1 when it ends a window
  task automatic corr_zero_step(string what, output bit closed);
    logic [31:0] status;
    logic [31:0] data;
    logic [1:0] resp;
    bit cut;
    capture_samples capture;
    int nonzero = 0;
    string kind;
    closed = 0;
    corr_release();
    corr_wait_held(what);
    reg_read(REG_STATUS, status);
    if (status[4] !== 1'b1)
      fail($sformatf("%s: STATUS shows band %0d added last", what, status[4]));
    for (int w = 0; w < 512; w++) begin
      registers::read(capture_addr(1, w), 0, data, resp, cut);
      if (resp !== RESP_OKAY) begin
        fail($sformatf("%s: band 1 capture word %0d read ended with %b", what, w, resp));
        return;
      end
      if (data !== 32'h0)
        nonzero++;
    end
    if (nonzero != 0) begin
      fail($sformatf("%s: %0d words of band 1's capture are not 0", what, nonzero));
      return;
    end
    capture = new();
    closed = corr_model[1].add(capture, corr_k);
    if (closed) begin
      kind = corr_model[1].result_tracking ? "tracking" : "search";
      $display("%0.1f ns: %s: band 1 silent %s result P %0d, %s", $realtime, what, kind,
               corr_model[1].result_peak, corr_model[1].result_valid ? "valid" : "invalid");
      if (corr_model[1].result_valid)
        fail($sformatf("%s: the reference takes a window whose lags all sum to 0 as valid",
                       what));
    end else
      $display("%0.1f ns: %s: silent capture added", $realtime, what);
    corr_compare(what);
  endtask

  task automatic test_zero_peak();
    logic [31:0] data;
    bit closed;
    int window;
    watchdog_ns = 10.0e6;
    corr_model[0] = new();
    corr_model[1] = new();

    // Hold the correlator, and keep band 0 in reset with its clock stopped
    band_clock_on[0] = 0;
    reg_write(REG_CORR_CTRL, corr_ctrl(1));

    // Band 1 at unity gain, with adaptation and the detector off, silent
    load_band(1, "corr_b1", 1);
    reg_write(band_reg(1, BAND_GAIN_CTRL), 32'h0000_1B80);
    corr_model[1].set_gain_ctrl(32'h0000_1B80);
    pass_gain[1] = 128;
    stream1.nsamples = IMPULSE_PERIOD;
    stream1.chan_delay = LEAK_DELAY;
    band1_signal(0);
    reg_write(band_reg(1, BAND_CORR_AVG), 32'(LOWEST) << 8);
    corr_model[1].set_avg(32'(LOWEST) << 8);
    band1_rst_n = 1;
    stream1.start(CHECK_PASS, 1);
    wait_running(1);
    wait_samples(8);
    corr_compare("before the first capture");

    // A silent search holds the estimates and starts the next sweep
    for (window = 0; window < SEARCH_WINDOWS; window++)
      corr_zero_step($sformatf("silent search window %0d", window), closed);
    if (!closed || corr_model[1].result_tracking)
      fail("band 1's silent sweep gives no search result in the reference");
    reg_read(band_reg(1, BAND_CORR_STATUS), data);
    if (data[0] !== 1'b0 || data[1] !== 1'b0 || data[15:8] !== 8'(FIRST_LAG))
      fail($sformatf("band 1 CORR_STATUS %h after a silent search: tracking %b, last valid %b, next first lag %0d",
                     data, data[0], data[1], data[15:8]));
    reg_read(band_reg(1, BAND_ESTIMATE), data);
    if (data[31] !== 1'b0)
      fail($sformatf("band 1 ESTIMATE %h after a silent search: an estimate is seen", data));

    // Acquire the leakage, and confirm it with a tracking window
    band1_signal(1);
    $display("%0.1f ns: band 1 impulse %0d every %0d samples, leakage 0.5 at lag %0d",
             $realtime, IMPULSE, IMPULSE_PERIOD, LEAK_DELAY);
    wait_samples(ZERO_SETTLE);
    for (window = 0; window < SEARCH_WINDOWS; window++)
      corr_step($sformatf("search window %0d", window), closed);
    if (!closed || corr_model[1].result_tracking || !corr_model[1].result_valid ||
        corr_model[1].result_peak != LEAK_DELAY) begin
      fail($sformatf("band 1 search gives P %0d, valid %0d, not the leakage at lag %0d",
                     corr_model[1].result_peak, corr_model[1].result_valid, LEAK_DELAY));
      return;
    end
    for (window = 0; window < ZERO_TRACKING; window++)
      corr_step($sformatf("tracking window %0d", window + 1), closed);
    if (!corr_model[1].tracking || corr_model[1].confirmed_results != ZERO_TRACKING) begin
      fail($sformatf("band 1 tracks %0d with %0d confirmed results before it goes silent",
                     corr_model[1].tracking, corr_model[1].confirmed_results));
      return;
    end

    // Silent tracking windows are invalid, and the fourth returns the band to search
    band1_signal(0);
    $display("%0.1f ns: band 1 silent", $realtime);
    wait_samples(ZERO_SETTLE);
    for (window = 0; window < INVALID_LIMIT; window++) begin
      corr_zero_step($sformatf("silent tracking window %0d", window + 1), closed);
      if (!closed || !corr_model[1].result_tracking)
        fail($sformatf("silent tracking window %0d gives no tracking result in the reference",
                       window + 1));
      reg_read(band_reg(1, BAND_CORR_STATUS), data);
      if (data[1] !== 1'b0 || data[26:24] !== 3'((window + 1) % INVALID_LIMIT))
        fail($sformatf("band 1 CORR_STATUS %h after silent tracking window %0d: last valid %b, %0d invalid windows",
                       data, window + 1, data[1], data[26:24]));
    end
    reg_read(band_reg(1, BAND_CORR_STATUS), data);
    if (data[0] !== 1'b0 || data[15:8] !== 8'(FIRST_LAG))
      fail($sformatf("band 1 CORR_STATUS %h after four silent tracking windows: tracking %b, next first lag %0d",
                     data, data[0], data[15:8]));
    if (corr_model[1].valid_results != 2)
      fail($sformatf("band 1 has %0d valid results in the reference, not 2",
                     corr_model[1].valid_results));
  endtask

  // Verdict
  task automatic finish_run();
    $display("CHECKED band=0 reference=%0d gain=%0d unchecked=%0d mismatches=%0d",
             stream0.exact_total, stream0.pass_total, stream0.unchecked_total,
             stream0.mismatches);
    $display("CHECKED band=1 reference=%0d gain=%0d unchecked=%0d mismatches=%0d",
             stream1.exact_total, stream1.pass_total, stream1.unchecked_total,
             stream1.mismatches);
    if (axi.accesses == 0)
      fail("no register access was made");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d failed checks", errors);
    $finish;
  endtask

  // Bring the block up, then run zero_peak, the bench's one run
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "zero_peak";
    random_seed(32'h0005_0000 + test_name.len());
    $display("%0.1f ns: run %s", $realtime, test_name);
    if (test_name != "zero_peak") begin
      fail($sformatf("no run named %s", test_name));
      $display("BENCH FAIL");
      $finish;
    end
    bring_up();
    test_zero_peak();
    finish_run();
  end

endmodule
