// Albiorix-AFC sum and stop race testbench
module afc_survivor_tb;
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
  string test_name = "sum_band1";
  real period_ns = 8.138;
  real band_period_ns[2];
  bit band_clock_on[2] = '{1'b1, 1'b1};
  real band_hold_ns[2] = '{0.0, 0.0};
  real watchdog_ns = 1.0e6;
  int core_cycle = 0;
  real core_edge_ns = 0.0;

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
  // A time in band_hold_ns holds it low after its next falling edge and makes its next rising
  // edge at that time, to place a clock loss to within a picosecond.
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
      if (band_hold_ns[0] > $realtime + band_period_ns[0] / 2.0)
        #(band_hold_ns[0] - $realtime - band_period_ns[0] / 2.0);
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
      if (band_hold_ns[1] > $realtime + band_period_ns[1] / 2.0)
        #(band_hold_ns[1] - $realtime - band_period_ns[1] / 2.0);
    end
  end

  always @(posedge clk_core) begin
    core_cycle++;
    core_edge_ns = $realtime;
  end

  // Count band 0's rising edges, and note the one that sent its last transmitted sample
  int band_edges = 0;
  int last_tx_edge = 0;

  always @(posedge clk_band0)
    band_edges++;

  always @(negedge clk_band0)
    if (band0_tx_valid === 1'b1)
      last_tx_edge = band_edges;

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

  task automatic read_status(int b, output logic [31:0] status);
    registers::band_status(b, status);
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

  function automatic int stream_exact(int b);
    return (b == 0) ? stream0.exact_total : stream1.exact_total;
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

  // Check a band's state, start type and base bit soon after it transmits
  task automatic check_start(int b, int cold, int base, string what);
    logic [31:0] status;
    read_status(b, status);
    if (status[2:0] !== 3'(STATE_RUNNING))
      fail($sformatf("band %0d %s: state %0d, not running", b, what, status[2:0]));
    if (status[5] !== 1'(cold))
      fail($sformatf("band %0d %s: start type %s, expected %s", b, what,
                     status[5] ? "cold" : "warm", cold ? "cold" : "warm"));
    if (base >= 0 && status[4] !== 1'(base))
      fail($sformatf("band %0d %s: base bit %b, expected %0d", b, what, status[4], base));
  endtask

  // Check that a band has run bit for bit since the reference's count stood at first
  task automatic require_exact(int b, int first, int samples, string what);
    if (stream_exact(b) - first < samples)
      fail($sformatf("band %0d %s: %0d samples equal the model, %0d expected", b, what,
                     stream_exact(b) - first, samples));
    else
      $display("%0.1f ns: band %0d %s: %0d samples equal the model", $realtime, b, what,
               stream_exact(b) - first);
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

  // Band 1's sums

  // Band 1 sends an impulse of 600 every 128 samples through a leakage of one half at lag 192,
  // so every transmitted sample that is not 0 lies at a multiple of 64. Of the lags from 184
  // up, lag 192 alone correlates, and each capture in the steady state gives it
  // 2 * 800 * 400 = 640,000, which has bit 15 set. A window's sum of magnitudes then equals
  // its peak exactly.
  localparam int SUM_PERIOD = 128;
  localparam int SUM_IMPULSE = 600;
  localparam int SUM_DELAY = 192;

  // Set the lowest lag to the tracking window's first lag, so that the window's place does not
  // rest on band 1's delay estimate, and check band 1's ESTIMATE in its seen bit alone. The
  // sign-off's mutation check runs this bench on the RTL as its own reader writes it out, where
  // the write of band 1's estimate fields becomes a part-select that starts below bit 0. Its
  // simulator reads such a select wrongly, so band 1's delay and isolation read 0 and 796
  // there, while the RTL and both netlists give 192 and 5.
  localparam int SUM_LOWEST = SUM_DELAY - 8;
  localparam int SUM_TRACKING = 2;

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
    for (int w = 0; w < SUM_PERIOD; w++) begin
      registers::read(capture_addr(1, w), 0, data, resp, cut);
      if (resp !== RESP_OKAY) begin
        fail($sformatf("band 1 capture word %0d read ended with %b", w, resp));
        return;
      end
      capture_words[w] = data;
    end
    n0 = stream1.find_capture_start(capture_words, SUM_PERIOD, first, first + 16);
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

  // Search band 1 and track it, with the correlator paced capture by capture
  task automatic test_sum_band1();
    bit closed;
    int window;
    int low;
    longint peak;
    watchdog_ns = 5.0e6;
    corr_model[0] = new();
    corr_model[1] = new();

    // Hold the correlator, and keep band 0 in reset with its clock stopped
    band_clock_on[0] = 0;
    reg_write(REG_CORR_CTRL, corr_ctrl(1));

    // Pass band 1's impulses through at unity gain, with adaptation and the detector off
    load_band(1, "corr_b1", 1);
    reg_write(band_reg(1, BAND_GAIN_CTRL), 32'h0000_1B80);
    corr_model[1].set_gain_ctrl(32'h0000_1B80);
    pass_gain[1] = 128;
    stream1.nsamples = SUM_PERIOD;
    for (int n = 0; n < SUM_PERIOD; n++)
      stream1.signal_mem[n] = (n == 0) ? {1'b0, 12'(SUM_IMPULSE), 12'h000} : 25'h0;
    stream1.chan_delay = SUM_DELAY;
    stream1.tap_i = '{8192, 0, 0, 0};
    stream1.tap_q = '{0, 0, 0, 0};
    reg_write(band_reg(1, BAND_CORR_AVG), 32'(SUM_LOWEST) << 8);
    corr_model[1].set_avg(32'(SUM_LOWEST) << 8);
    $display("%0.1f ns: band 1 impulse %0d every %0d samples, leakage 0.5 at lag %0d",
             $realtime, SUM_IMPULSE, SUM_PERIOD, SUM_DELAY);

    // Start band 1 cold
    band1_rst_n = 1;
    stream1.start(CHECK_PASS, 1);
    wait_running(1);
    wait_samples(8);
    corr_compare("before the first capture");

    // Search all 16 windows, one capture each
    for (window = 0; window < SEARCH_WINDOWS; window++)
      corr_step($sformatf("search window %0d", window), closed);
    if (!closed || corr_model[1].result_tracking || !corr_model[1].result_valid ||
        corr_model[1].result_peak != SUM_DELAY)
      fail($sformatf("band 1 search gives P %0d, valid %0d, not the leakage at lag %0d",
                     corr_model[1].result_peak, corr_model[1].result_valid, SUM_DELAY));

    // Track; each window's peak must set bit 15 of the sum, and its other lags add nothing
    for (window = 0; window < SUM_TRACKING; window++) begin
      corr_step($sformatf("tracking window %0d", window + 1), closed);
      if (!closed || !corr_model[1].result_tracking || !corr_model[1].result_valid) begin
        fail($sformatf("band 1 tracking window %0d is not a valid result in the reference",
                       window + 1));
        continue;
      end
      low = corr_model[1].l0;
      peak = magnitude(corr_model[1].sum_i[SUM_DELAY - low],
                       corr_model[1].sum_q[SUM_DELAY - low]);
      for (int j = 0; j < WINDOW_LAGS; j++)
        if (low + j != SUM_DELAY && (corr_model[1].sum_i[j] != 0 || corr_model[1].sum_q[j] != 0))
          fail($sformatf("band 1 tracking window %0d correlates at lag %0d", window + 1,
                         low + j));
      $display("%0.1f ns: tracking window %0d: peak magnitude %0d, bit 15 %0d", $realtime,
               window + 1, peak, peak[15]);
      if (peak[15] !== 1'b1)
        fail($sformatf("band 1 peak magnitude %0d leaves bit 15 of the sum clear", peak));
    end
    if (corr_model[1].confirmed_results != SUM_TRACKING)
      fail($sformatf("band 1 has %0d confirmed results", corr_model[1].confirmed_results));
    if (stream1.pass_total < SEARCH_WINDOWS * 384)
      fail($sformatf("band 1 passed %0d samples through at unity gain", stream1.pass_total));
  endtask

  // Stop report and clock loss in one core cycle

  // The band's state reads stopped from the 46th band edge after the one that sent its last
  // sample. The sample leaves 6 edges after it was taken, while its pass starts 2 edges after
  // it was taken, the drain then counts 48 edges, and the sequencer and the state register
  // take one edge each.
  localparam int STOP_EDGES = 46;

  // The supervisor declares the loss in the 34th core cycle after the first core edge that
  // follows the heartbeat's last change, and takes the stop report two core cycles after the
  // one that holds the band edge setting the stopped state. The two meet when that band edge
  // falls in the 32nd core cycle after the heartbeat's edge. The hold ends in the middle of
  // each core cycle in turn from the 28th after the band edge that begins it to the 33rd,
  // which covers a last change up to two band edges before the hold. A change three edges
  // before it falls on the edge that sets the state, and no hold can part them, so the
  // samples then move one band cycle later.
  localparam int RACE_FIRST_CYCLE = 27;
  localparam int RACE_CYCLES = 6;
  localparam int RACE_PHASES = 4;
  localparam int STATE_INIT = 1;

  localparam int RACE_EARLY = 0;
  localparam int RACE_HIT = 1;
  localparam int RACE_LATE = 2;

  // Stop band 0 and restart it warm by command
  task automatic stop_and_restart(string what);
    stream0.expect_stop();
    reg_write(band_reg(0, BAND_CMD), CMD_STOP);
    registers::wait_status(0, 0, STATE_STOPPED, 20 * 34, what);
    stream0.forbid_tx();
    reg_write(band_reg(0, BAND_CMD), CMD_RESTART);
    stream0.start(CHECK_EXACT, 0);
    wait_running(0);
    check_start(0, 0, stream0.reference.base, what);
  endtask

  // Stop band 0 by command and hold its clock low from the band edge before the one at which
  // its state becomes stopped, until the middle of core cycle RACE_FIRST_CYCLE + step after
  // the heartbeat's last possible change. Return what the supervisor made of it.
  task automatic race_try(int step, output int outcome);
    logic [31:0] status;
    int pause_edge;
    real pause_ns;
    real first_core_ns;
    real resume_ns;
    string verdict;
    outcome = RACE_EARLY;

    // Stop, and wait until the last transmitted sample is known
    stream0.expect_stop();
    reg_write(band_reg(0, BAND_CMD), CMD_STOP);
    do begin
      @(posedge clk_band0);
      #0.01;
    end while (band_edges - last_tx_edge < 36);
    pause_edge = last_tx_edge + STOP_EDGES - 1;
    if (band_edges >= pause_edge) begin
      fail("band 0 stop: its last sample was found too late to pause the clock");
      return;
    end
    while (band_edges < pause_edge) begin
      @(posedge clk_band0);
      #0.01;
    end

    // Hold the clock from the falling edge after this one
    pause_ns = $realtime - 0.01;
    first_core_ns = (core_edge_ns > pause_ns) ? core_edge_ns : core_edge_ns + period_ns;
    resume_ns = first_core_ns + (real'(RACE_FIRST_CYCLE + step) + 0.5) * period_ns;
    band_hold_ns[0] = resume_ns;
    #(resume_ns - $realtime);

    // Let a loss end, and read what remains
    wait_core(100);
    read_status(0, status);
    if (status[2:0] == 3'(STATE_STOPPED) && status[5] === 1'b1) begin
      outcome = RACE_HIT;
    end else if (status[2:0] == 3'(STATE_STOPPED)) begin
      outcome = RACE_EARLY;
      reg_write(band_reg(0, BAND_CMD), CMD_RESTART);
      stream0.start(CHECK_EXACT, 0);
      wait_running(0);
      check_start(0, 0, stream0.reference.base, "after a stop report before the loss");
    end else if (status[2:0] == 3'(STATE_RESET) || status[2:0] == 3'(STATE_INIT)) begin
      outcome = RACE_LATE;
      stream0.start(CHECK_EXACT, 1);
      wait_running(0);
      check_start(0, 1, 0, "after a loss before the stop report");

      // Adapt past the bulk delay again, so that a warm start differs from a cold one
      wait_samples(100);
      stop_and_restart("after a loss before the stop report");
    end else begin
      fail($sformatf("band 0 state %0d after a clock loss in its stop", status[2:0]));
    end
    if (outcome == RACE_HIT)
      verdict = "loss declared with the stop report";
    else if (outcome == RACE_LATE)
      verdict = "loss declared first, band restarted cold";
    else
      verdict = "stop report first, band restarted warm";
    $display("%0.1f ns: band 0 clock held from edge %0d to core cycle %0d: %s", $realtime,
             pause_edge, RACE_FIRST_CYCLE + step, verdict);
  endtask

  task automatic test_stop_loss_race();
    logic [31:0] status;
    int outcome = RACE_EARLY;
    int tries = 0;
    int exact_before;
    real resume_ns;
    watchdog_ns = 0.6e6;

    // Band 1 stays in reset with its clock stopped, and the correlator is held
    band_clock_on[1] = 0;
    reg_write(REG_CORR_CTRL, 32'h0000_0103);

    // Let band 0 adapt, then stop and restart it warm, so that its start type reads warm
    load_band(0, "long_b0", 0);
    band0_rst_n = 1;
    stream0.start(CHECK_EXACT, 1);
    wait_running(0);
    check_start(0, 1, 0, "after its port reset");
    wait_samples(150);
    stop_and_restart("before the tries");

    // Try each core cycle for the end of the clock's hold. A try that declares the loss first
    // ends the row; the samples then move one band cycle against the heartbeat.
    for (int phase = 0; phase < RACE_PHASES && outcome != RACE_HIT; phase++) begin
      if (phase > 0)
        stream0.next_offer++;
      for (int step = 0; step < RACE_CYCLES && outcome != RACE_HIT; step++) begin
        wait_samples(6);
        race_try(step, outcome);
        tries++;
        if (outcome == RACE_LATE)
          break;
      end
    end
    if (outcome != RACE_HIT) begin
      fail($sformatf("no try of %0d declared the clock loss in the cycle of the stop report",
                     tries));
      return;
    end
    $display("%0.1f ns: band 0 lost its clock in the cycle of its stop report, try %0d",
             $realtime, tries);
    stream0.forbid_tx();

    // Stop the clock once more for 60 core cycles
    wait_core(20);
    @(posedge clk_band0);
    resume_ns = $realtime + 60.0 * period_ns;
    band_hold_ns[0] = resume_ns;
    wait_core(48);
    read_status(0, status);
    if (status[2:0] !== 3'(STATE_LOST))
      fail($sformatf("band 0 state %0d in its second clock loss, not lost", status[2:0]));
    #(resume_ns - $realtime);
    wait_core(100);
    read_status(0, status);
    if (status[2:0] !== 3'(STATE_STOPPED) || status[5] !== 1'b1)
      fail($sformatf("band 0 state %0d, start type %b after its second clock loss", status[2:0],
                     status[5]));

    // The restart must be cold, and the band must then follow the reference from zeros
    exact_before = stream0.exact_total;
    reg_write(band_reg(0, BAND_CMD), CMD_RESTART);
    stream0.start(CHECK_EXACT, 1);
    wait_running(0);
    check_start(0, 1, 0, "after the race and a second clock loss");
    wait_samples(200);
    require_exact(0, exact_before, 180, "after the race");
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

  // Bring the block up, then hand over to the run that +test= names
  bit ready = 0;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "sum_band1";
    random_seed(32'h0005_0000 + test_name.len());
    $display("%0.1f ns: run %s", $realtime, test_name);
    if (test_name != "sum_band1" && test_name != "stop_loss_race") begin
      fail($sformatf("no run named %s", test_name));
      $display("BENCH FAIL");
      $finish;
    end
    bring_up();
    ready = 1;
  end

  initial begin
    wait (ready);
    if (test_name == "sum_band1") begin
      test_sum_band1();
      finish_run();
    end
  end

  initial begin
    wait (ready);
    if (test_name == "stop_loss_race") begin
      test_stop_loss_race();
      finish_run();
    end
  end

endmodule
