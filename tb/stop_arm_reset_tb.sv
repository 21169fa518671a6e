// Stop, arm and core reset testbench
module afc_stop_arm_reset_tb;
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

  // Loop gains that the streams' pass-through check accepts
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

  // Channels: a white signal of +-600 through one leakage tap
  localparam int SIGNAL_LEVEL = 600;
  localparam logic [15:0] TAP_I = 16'h16A1;
  localparam logic [15:0] TAP_Q = 16'hE95F;
  localparam int CHANNEL_ISO = 16;
  localparam int START_MARGIN = 8;

  localparam int STATE_INIT = 1;

  // Longest wait from an arm to a done capture or a held correlator: a capture is given up
  // after 32,768 core cycles, and processing takes about 2,300 more
  localparam int CAPTURE_LIMIT = 32768 + 4000;

  // Run state
  string test_name = "stop_in_init";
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

  // Run each band clock within 0.2% of period_ns, so that the three clocks drift through
  // every phase
  initial begin
    clk_band0 = 0;
    #0.001;
    band_period_ns[0] = period_ns * 1.0013;
    #1.3;
    forever begin
      #(band_period_ns[0] / 2.0);
      if (band_clock_on[0])
        clk_band0 = ~clk_band0;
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
        clk_band1 = ~clk_band1;
    end
  end

  always @(posedge clk_core)
    core_cycle++;

  // Count each band's transmitted samples, and note the band edge of the last one in the
  // streams' count of edges
  int tx_count[2] = '{0, 0};
  int tx_edge[2] = '{-1, -1};

  always @(negedge clk_band0)
    if (band0_tx_valid === 1'b1) begin
      tx_count[0]++;
      tx_edge[0] = stream0.cycle + 1;
    end

  always @(negedge clk_band1)
    if (band1_tx_valid === 1'b1) begin
      tx_count[1]++;
      tx_edge[1] = stream1.cycle + 1;
    end

  // Watchdog for every run
  initial begin
    forever begin
      #1000;
      if ($realtime > watchdog_ns) begin
        fail($sformatf("watchdog: run %s did not end within %0.2f ms", test_name,
                       watchdog_ns / 1.0e6));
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

  task automatic reg_expect(logic [15:0] addr, logic [31:0] mask, logic [31:0] value, string what);
    registers::expect_value(addr, mask, value, what);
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

  // Wait a random part of a core cycle, so that resets change at any phase
  task automatic random_phase();
    #(real'(random_range(1, 8000)) * period_ns / 8000.0);
  endtask

  // Stream access by band number
  function automatic int stream_count(int b);
    return (b == 0) ? stream0.count : stream1.count;
  endfunction

  function automatic bit stream_running(int b);
    return (b == 0) ? stream0.running : stream1.running;
  endfunction

  function automatic int stream_exact(int b);
    return (b == 0) ? stream0.exact_total : stream1.exact_total;
  endfunction

  function automatic logic [23:0] log_word(int b, bit transmitted, int n);
    if (b == 0)
      return transmitted ? stream0.tx_log[n % 4096] : stream0.rx_log[n % 4096];
    return transmitted ? stream1.tx_log[n % 4096] : stream1.rx_log[n % 4096];
  endfunction

  task automatic stream_start(int b, int mode, bit cold);
    if (b == 0)
      stream0.start(mode, cold);
    else
      stream1.start(mode, cold);
  endtask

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

  // Check a band's state and start type soon after it transmits
  task automatic check_start(int b, bit cold, string what);
    logic [31:0] status;
    read_status(b, status);
    if (status[2:0] !== 3'(STATE_RUNNING))
      fail($sformatf("band %0d %s: state %0d, not running", b, what, status[2:0]));
    if (status[5] !== cold)
      fail($sformatf("band %0d %s: start type %s, expected %s", b, what,
                     status[5] ? "cold" : "warm", cold ? "cold" : "warm"));
  endtask

  // Poll a band's state until it matches; seen collects a bit for every state read on the way
  task automatic wait_state(int b, int state, int limit_cycles, string what, output int seen);
    logic [31:0] status;
    int start = core_cycle;
    seen = 0;
    forever begin
      read_status(b, status);
      seen |= 1 << status[2:0];
      if (status[2:0] == 3'(state))
        return;
      if (core_cycle - start > limit_cycles) begin
        fail($sformatf("band %0d %s: state %0d, not %0d, after %0d core cycles", b, what,
                       status[2:0], state, limit_cycles));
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
    random_phase();
    reg_rst_n = 1;
    wait_core(random_range(1, 4));
    random_phase();
    core_rst_n = 1;
    wait_core(16);
    axi.phase_check = 1;
    reg_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "identification");
    $display("%0.1f ns: core and register domains out of reset", $realtime);
  endtask

  // Program band b for a white signal through one leakage tap, and hand the stream the same
  // settings for its reference
  task automatic band_setup(int b, int delay, int chan_delay, logic [15:0] tap_i,
                            logic [15:0] tap_q, logic [31:0] adapt, int code, int margin,
                            logic [31:0] seed);
    logic [31:0] params[PARAM_WORDS];
    foreach (params[i])
      params[i] = '0;
    params[P_DELAY] = delay;
    params[P_MU] = adapt[3:0];
    params[P_ADAPT] = adapt[8];
    params[P_GAIN] = code;
    params[P_OSC_THRESH] = 32'hFF_FFFF;
    params[P_CKPT_LOG2] = 8;
    if (b == 0) begin
      stream0.params = params;
      stream0.signal_level = SIGNAL_LEVEL;
      stream0.signal_seed = seed;
      stream0.chan_delay = chan_delay;
      stream0.tap_i = '{0, 0, 0, 0};
      stream0.tap_q = '{0, 0, 0, 0};
      stream0.tap_i[0] = sext16(tap_i);
      stream0.tap_q[0] = sext16(tap_q);
    end else begin
      stream1.params = params;
      stream1.signal_level = SIGNAL_LEVEL;
      stream1.signal_seed = seed;
      stream1.chan_delay = chan_delay;
      stream1.tap_i = '{0, 0, 0, 0};
      stream1.tap_q = '{0, 0, 0, 0};
      stream1.tap_i[0] = sext16(tap_i);
      stream1.tap_q[0] = sext16(tap_q);
    end
    registers::configure(b, delay, adapt, code | (margin << 8), 32'hFF_FFFF, 32'h8);
    pass_gain[b] = code;
  endtask

  // Release a band's port reset at a random phase and start its stream cold
  task automatic release_band(int b, int mode);
    random_phase();
    if (b == 0)
      band0_rst_n = 1'b1;
    else
      band1_rst_n = 1'b1;
    stream_start(b, mode, 1);
    wait_running(b);
  endtask

  // Keep band b in reset with its clock stopped, which shortens the simulation
  task automatic park_band(int b);
    band_clock_on[b] = 0;
    $display("%0.1f ns: band %0d held in reset with its clock stopped", $realtime, b);
  endtask

  // Stop command during initialization

  // Band 1 is restarted from stopped and stopped again by command while it initializes. The
  // first running cycle of the band is found from the ports, by restarts without a stop whose
  // samples are moved until the first one taken is the earliest that can be. Each try then
  // offers a sample at that cycle or one either side, with the stop at a different point of the
  // initialization.
  localparam int STOP_TRIES = 24;
  localparam int STOP_TIMES = 6;
  localparam int SAMPLE_SHIFTS[4] = '{0, -1, 1, 0};
  localparam int STOP_MARGIN = 64;
  localparam int SAMPLE_SPACING = 32;

  int restart_edge = 0;
  int init_seen_edge = 0;

  // Make the stream offer a sample whose edge, in the stream's count, lies relative band edges
  // after the last restart, keeping the samples 32 band cycles apart
  task automatic place_sample(int relative);
    int target = restart_edge + relative - 1;
    int earliest = stream1.cycle + 2;
    if (stream1.offer_edge - 1 + SAMPLE_SPACING > earliest)
      earliest = stream1.offer_edge - 1 + SAMPLE_SPACING;
    while (target - SAMPLE_SPACING >= earliest)
      target -= SAMPLE_SPACING;
    if (target < earliest) begin
      fail($sformatf("a sample at band edge %0d after the restart comes too late to place",
                     relative));
      return;
    end
    stream1.next_offer = target;
  endtask

  // Restart band 1 by command and note the band edge at which the write completed
  task automatic restart_band1(string what);
    int seen;
    reg_write(band_reg(1, BAND_CMD), CMD_RESTART);
    restart_edge = stream1.cycle;
    wait_state(1, STATE_INIT, 200, what, seen);
    init_seen_edge = stream1.cycle - restart_edge;
  endtask

  // Stop band 1 by command once it runs, and wait for the stop
  task automatic stop_band1(string what);
    int seen;
    stream1.expect_stop();
    reg_write(band_reg(1, BAND_CMD), CMD_STOP);
    wait_state(1, STATE_STOPPED, 40 * 34, what, seen);
    stream1.forbid_tx();
  endtask

  // Restart without a stop, with a sample at relative edge offer (or the stream's own phase
  // below 0), and return the edge of the first sample that the band took
  task automatic calibrate(int offer, output int first);
    tx_edge[1] = -1;
    restart_band1("calibration restart");
    stream1.start(CHECK_EXACT, 0);
    if (offer >= 0)
      place_sample(offer);
    wait_running(1);
    first = tx_edge[1] - 6 - restart_edge;
    check_start(1, 0, "calibration restart");
    stop_band1("calibration stop");
  endtask

  // Find the band edge after the restart write at which a sample is first taken
  task automatic find_first_running(output int first_running);
    int low;
    int high;
    int first;
    int middle;
    int steps = 0;
    calibrate(-1, first);
    low = first - (SAMPLE_SPACING - 1);
    high = first;
    while (low < high && steps < 8) begin
      middle = (low + high) / 2;
      calibrate(middle, first);
      steps++;
      if (first < low || first > high + SAMPLE_SPACING) begin
        low = first - (SAMPLE_SPACING - 1);
        high = first;
      end else if (first <= middle) begin
        high = first;
      end else begin
        low = middle + 1;
      end
      $display("%0.1f ns: STOP calibration %0d: sample at edge %0d, first taken at %0d, first running edge %0d to %0d",
               $realtime, steps, middle, first, low, high);
    end
    first_running = high;
  endtask

  // One try: restart, stop during initialization, and watch that nothing is sent
  task automatic stop_try(int index, int first_running, int shift, int stop_edge, output bit hit);
    logic [31:0] status;
    int seen;
    int sent_before;
    int stop_at;
    string label;
    hit = 0;
    sent_before = tx_count[1];
    restart_band1($sformatf("try %0d restart", index));
    place_sample(first_running + shift);

    // Stop while the band initializes
    while (stream1.cycle - restart_edge < stop_edge)
      @(posedge clk_core);
    stop_at = stream1.cycle - restart_edge;
    reg_write(band_reg(1, BAND_CMD), CMD_STOP);
    read_status(1, status);
    if (status[2:0] !== 3'(STATE_INIT))
      fail($sformatf("try %0d: state %0d after the stop was written at edge %0d, not initializing",
                     index, status[2:0], stop_at));
    if (fe_mute[1] !== 1'b1)
      fail($sformatf("try %0d: fe_mute[1] is %b while band 1 initializes", index, fe_mute[1]));

    // Wait for the stop, then watch a few samples more
    wait_state(1, STATE_STOPPED, 40 * 34, $sformatf("try %0d stop", index), seen);
    wait_samples(3);
    read_status(1, status);
    if (status[2:0] !== 3'(STATE_STOPPED))
      fail($sformatf("try %0d: band 1 left stopped for state %0d", index, status[2:0]));
    if (fe_mute[1] !== 1'b1)
      fail($sformatf("try %0d: fe_mute[1] is %b while band 1 is stopped", index, fe_mute[1]));
    hit = tx_count[1] != sent_before;
    label = "";
    for (int s = 0; s < 8; s++)
      if (seen[s])
        label = {label, $sformatf(" %0d", s)};
    $display("%0.1f ns: STOP try %0d: stop written at edge %0d, sample at first running edge %s%0d, states read after the stop:%s, samples sent %0d",
             $realtime, index, stop_at, shift < 0 ? "" : "+", shift, label,
             tx_count[1] - sent_before);
  endtask

  task automatic test_stop_in_init();
    int first_running;
    int last_stop;
    int stop_edge;
    int hits = 0;
    int first_hit = -1;
    int exact_before;
    bit hit;
    watchdog_ns = 0.6e6;
    park_band(0);
    reg_write(REG_CORR_CTRL, 32'h0000_0103);

    // Start band 1 cold with adaptation on, so that its warm starts keep coefficients
    band_setup(1, 20, 24, 16'h1000, 16'h0000, 32'h106, 128, 27, 32'h5354_0001);
    release_band(1, CHECK_EXACT);
    check_start(1, 1, "after its port reset");
    wait_samples(60);
    stop_band1("first stop");

    // Find the first running edge, and the latest stop that lands well inside initialization
    find_first_running(first_running);
    last_stop = first_running - STOP_MARGIN;
    $display("%0.1f ns: STOP band 1 reads initializing from edge %0d and takes its first sample at edge %0d after a restart",
             $realtime, init_seen_edge, first_running);
    if (last_stop <= init_seen_edge + 16) begin
      fail("the initialization is too short to place a stop in it");
      return;
    end

    // Sweep the stop's time and the sample's phase
    stream1.armed = 0;
    for (int k = 0; k < STOP_TRIES && errors < 8; k++) begin
      stop_edge = init_seen_edge + 8 +
                  (last_stop - init_seen_edge - 8) * (k / 4) / (STOP_TIMES - 1);
      stop_try(k, first_running, SAMPLE_SHIFTS[k % 4], stop_edge, hit);
      if (hit) begin
        hits++;
        if (first_hit < 0)
          first_hit = k;
      end
    end
    if (hits > 0)
      fail($sformatf("band 1 transmitted after a stop during initialization in %0d of %0d tries, first in try %0d",
                     hits, STOP_TRIES, first_hit));
    else
      $display("%0.1f ns: STOP %0d tries, no sample sent after a stop during initialization",
               $realtime, STOP_TRIES);

    // A later restart starts warm and follows the reference
    exact_before = stream_exact(1);
    reg_write(band_reg(1, BAND_CMD), CMD_RESTART);
    stream1.start(CHECK_EXACT, 0);
    wait_running(1);
    check_start(1, 0, "restart after the tries");
    wait_samples(64);
    if (stream_exact(1) - exact_before < 60)
      fail($sformatf("band 1 after the tries: %0d samples equal the model, 60 expected",
                     stream_exact(1) - exact_before));
    else
      $display("%0.1f ns: STOP band 1 restarted warm: %0d samples equal the model", $realtime,
               stream_exact(1) - exact_before);
  endtask

  // Capture armed by BAND_CMD between the captures of a window

  corr_band corr_model[2];
  int corr_k = 1;
  int band_code = 128 + CHANNEL_ISO - START_MARGIN;

  function automatic logic [31:0] corr_ctrl(bit hold);
    return 32'h1 | (32'(hold) << 1) | (32'(corr_k) << 8);
  endfunction

  // Release the hold for one arm, as software paces the correlator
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

  function automatic logic [31:0] logged_word(int b, bit transmitted, int n);
    logic [23:0] sample = log_word(b, transmitted, n);
    return {16'(sext12(sample[23:12])), 16'(sext12(sample[11:0]))};
  endfunction

  // Find a done capture in the band's samples by its first 16 transmitted and first 8 received
  // words, and take all 512 words from the logs
  task automatic locate_capture(int b, output capture_samples capture);
    logic [31:0] head[16];
    logic [31:0] tail[8];
    logic [31:0] data;
    logic [1:0] resp;
    bit cut;
    int count = stream_count(b);
    int first = (count > 4096) ? count - 4096 : 0;
    capture = null;
    for (int w = 0; w < 24; w++) begin
      registers::read(capture_addr(b, w < 16 ? w : 368 + w), 0, data, resp, cut);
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

  // Compare band 0's correlator fields with the reference
  task automatic corr_compare(string what);
    logic [31:0] status;
    logic [31:0] estimate;
    logic [31:0] gain;
    reg_read(band_reg(0, BAND_CORR_STATUS), status);
    reg_read(band_reg(0, BAND_ESTIMATE), estimate);
    reg_read(band_reg(0, BAND_GAIN), gain);
    if ((status & 32'h07FF_FF03) !== corr_model[0].status())
      fail($sformatf("%s: band 0 CORR_STATUS %h, expected %h", what, status & 32'h07FF_FF03,
                     corr_model[0].status()));
    if ((estimate & 32'h8003_FFFF) !== corr_model[0].estimate())
      fail($sformatf("%s: band 0 ESTIMATE %h, expected %h", what, estimate & 32'h8003_FFFF,
                     corr_model[0].estimate()));
    if (gain[7:0] !== 8'(corr_model[0].gain))
      fail($sformatf("%s: band 0 GAIN %0d, expected %0d", what, gain[7:0], corr_model[0].gain));
    if (fe_gain0 !== 8'(corr_model[0].gain))
      fail($sformatf("%s: fe_gain0 is %0d, expected %0d", what, fe_gain0, corr_model[0].gain));
  endtask

  // Print a result of band 0
  task automatic report_result(string what);
    corr_band model = corr_model[0];
    string verdict = model.result_valid ? "valid" : "invalid";
    if (model.result_confirmed)
      verdict = "valid and confirmed";
    $display("%0.1f ns: ARM %s: %s result P %0d, iso %0d, %s, gain %0d, misses %0d%s", $realtime,
             what, model.result_tracking ? "tracking" : "search", model.result_peak,
             model.result_iso, verdict, model.gain, model.invalid_count,
             model.tracking ? "" : ", searching");
  endtask

  // Add one paced capture of band 0; closed is 1 when it ends a window with a result
  task automatic corr_capture(string what, output bit closed);
    logic [31:0] status;
    capture_samples capture;
    closed = 0;
    corr_release();
    corr_wait_held(what);
    reg_read(REG_STATUS, status);
    if (status[4] !== 1'b0)
      fail($sformatf("%s: STATUS shows band 1 added last", what));
    locate_capture(0, capture);
    if (capture == null)
      return;
    closed = corr_model[0].add(capture, corr_k);
    corr_compare(what);
    if (closed)
      report_result(what);
    pass_gain[0] = corr_model[0].gain;
    pass_alt[0] = '{corr_model[0].gain - 1, corr_model[0].gain + 1};
  endtask

  // Pace captures until band 0 gives its next result
  task automatic next_result(string what);
    bit closed;
    for (int i = 0; i < 40 && errors < 8; i++) begin
      corr_capture(what, closed);
      if (closed)
        return;
    end
    fail($sformatf("%s: no result of band 0 within 40 captures", what));
  endtask

  // Arm band 0's capture by command while its window waits between captures, and let it fill
  task automatic arm_between_captures(string what);
    logic [31:0] status;
    read_status(0, status);
    if (status[7:6] !== 2'(CAPTURE_DONE))
      fail($sformatf("%s: capture state %0d before the arm command, not done", what,
                     status[7:6]));
    $display("%0.1f ns: ARM %s: BAND_CMD0 arm with CORR_STATUS0 at %h", $realtime, what,
             corr_model[0].status());
    reg_write(band_reg(0, BAND_CMD), CMD_ARM);
    registers::wait_status(0, 1, CAPTURE_ARMED, 2000, {what, ", arm command"});
    registers::wait_status(0, 1, CAPTURE_DONE, CAPTURE_LIMIT, {what, ", armed capture"});

    // The window is abandoned: a search goes back to its first window, and tracking keeps its
    // estimate and misses
    corr_model[0].abandon();
    reg_read(band_reg(0, BAND_CORR_STATUS), status);
    $display("%0.1f ns: ARM %s: capture done again, CORR_STATUS0 %h, expected %h", $realtime,
             what, status, corr_model[0].status());
    corr_compare({what, ", after the armed capture"});
  endtask

  // Program band 0 for the correlator runs, with band 1 muted and parked
  task automatic corr_setup(logic [31:0] avg, logic [31:0] gain_ctrl, logic [31:0] limits,
                            int mode);
    corr_model[0] = new();
    corr_model[1] = new();
    park_band(1);
    reg_write(REG_MUTE_CTRL, 32'h2);
    reg_write(REG_CORR_CTRL, corr_ctrl(1));
    band_setup(0, 56, 60, TAP_I, TAP_Q, 32'h00A, band_code, START_MARGIN, 32'h4152_0000);
    reg_write(band_reg(0, BAND_GAIN_LIMITS), limits);
    reg_write(band_reg(0, BAND_GAIN_CTRL), gain_ctrl);
    reg_write(band_reg(0, BAND_CORR_AVG), avg);
    reg_expect(band_reg(0, BAND_CORR_AVG), 32'h0007_FF77, avg, "CORR_AVG0");
    corr_model[0].set_limits(limits);
    corr_model[0].set_gain_ctrl(band_code | (START_MARGIN << 8));
    corr_model[0].set_gain_ctrl(gain_ctrl);
    corr_model[0].set_avg(avg);
    release_band(0, mode);
    $display("%0.1f ns: ARM band 0: white, leakage 0.5 at lag 60, ADAPT 0x00A, CORR_AVG %h, GAIN_CTRL %h, K %0d; band 1 muted",
             $realtime, avg, gain_ctrl, corr_k);
  endtask

  // Search at A_s = 1: an arm between the two captures of window 0
  task automatic test_arm_in_search();
    logic [31:0] status;
    bit closed;
    watchdog_ns = 1.2e6;
    corr_setup(32'h011, band_code | (START_MARGIN << 8), GAIN_LIMITS_RESET, CHECK_PASS);

    // Reset the core, so that the search starts with these settings. The band can take a
    // sample at gain_min before the manual code reaches it again.
    mute_allowed[0] = 1;
    pass_alt[0] = '{int'(GAIN_LIMITS_RESET[7:0]), -1};
    random_phase();
    core_rst_n = 0;
    wait_core(20);
    random_phase();
    core_rst_n = 1;
    corr_model[0].core_reset();
    wait_samples(8);
    mute_allowed[0] = 0;
    pass_alt[0] = '{-1, -1};
    corr_compare("after the core reset");

    // One capture of window 0
    corr_capture("window 0, first capture", closed);
    read_status(0, status);
    reg_expect(band_reg(0, BAND_CORR_STATUS), 32'hFFFF_FFFF, 32'h0001_0400,
               "CORR_STATUS0 with one capture of window 0");
    if (status[7:6] !== 2'(CAPTURE_DONE))
      fail($sformatf("capture state %0d with one capture added, not done", status[7:6]));

    // Arm again: the window is abandoned and the sweep starts again at window 0
    arm_between_captures("search window 0");
    reg_expect(band_reg(0, BAND_CORR_STATUS), 32'hFFFF_FFFF, 32'h0000_0400,
               "CORR_STATUS0 after a BAND_CMD arm between the captures of a window");

    // Window 0 takes two new captures
    corr_capture("window 0 again, first capture", closed);
    corr_capture("window 0 again, second capture", closed);
  endtask

  // Tracking: an arm between two captures of a tracking window, once after a confirmed estimate
  // and once after an invalid window
  task automatic test_arm_in_tracking();
    int gain_before;
    int windows;
    bit closed;
    watchdog_ns = 5.0e6;
    corr_setup(32'h010, 32'h0001_0000 | ((START_MARGIN + 2) << 8) | 32'(band_code),
               32'h0001_FF40, CHECK_PASS);
    pass_alt[0] = '{band_code - 1, band_code + 1};
    corr_compare("band 0 running, correlator held");

    // Search, then the first tracking window confirms the delay and moves the gain
    next_result("search");
    if (corr_model[0].result_tracking || !corr_model[0].result_valid ||
        corr_model[0].result_peak != 60)
      fail("band 0 search misses its leakage at lag 60");
    next_result("first tracking window");
    if (!corr_model[0].result_confirmed || corr_model[0].gain == band_code)
      fail("band 0's first tracking window confirms no estimate that moves the gain");

    // Arm between the two captures of the next window
    corr_capture("tracking window, first capture", closed);
    arm_between_captures("tracking after a confirmed estimate");
    gain_before = corr_model[0].gain;
    next_result("window after the abandoned one");
    if (!corr_model[0].result_valid || corr_model[0].result_confirmed)
      fail("the window after the abandoned one is not valid and unconfirmed");
    next_result("second window after the abandoned one");
    if (!corr_model[0].result_confirmed || corr_model[0].gain == gain_before)
      fail("the second window after the abandoned one does not move the gain");

    // Remove the leakage until a window is invalid, then arm between two captures
    stream0.tap_i = '{0, 0, 0, 0};
    stream0.tap_q = '{0, 0, 0, 0};
    $display("%0.1f ns: ARM band 0 leakage off", $realtime);
    windows = 0;
    do begin
      next_result("window without leakage");
      windows++;
    end while (corr_model[0].invalid_count == 0 && windows < 3 && errors < 8);
    if (corr_model[0].invalid_count == 0 || !corr_model[0].tracking)
      fail("no invalid tracking window without leakage");
    stream0.tap_i[0] = sext16(TAP_I);
    stream0.tap_q[0] = sext16(TAP_Q);
    $display("%0.1f ns: ARM band 0 leakage back at lag 60", $realtime);
    corr_capture("tracking window, first capture", closed);
    arm_between_captures("tracking after an invalid window");
    next_result("window after the second abandoned one");
    if (!corr_model[0].result_valid || corr_model[0].result_confirmed)
      fail("the window after the second abandoned one is not valid and unconfirmed");
  endtask

  // Core reset during register accesses

  // Zero-delay simulation cannot tear a register between the arrival times of its fan-in, so
  // these runs guard the port behavior alone: each access ends within 32 register cycles, later
  // accesses go on, and the band runs on written gain codes only. The structural check of the
  // crossings covers the torn edge itself.
  localparam int CAPTURE_WORD = 100;
  localparam int READ_TRIES = 6;
  localparam int WRITE_TRIES = 24;
  localparam logic [31:0] LIMITS = 32'h0002_FF48;
  localparam int GAIN_MIN = 'h48;
  localparam int GAIN_CODES[2] = '{'h87, 'h78};

  real access_valid_ns = 0.0;
  real access_taken_ns = 0.0;
  real access_done_ns = 0.0;

  // Note the register edge that takes a read and the one that takes its response
  bit register_edge_next = 0;

  always @(negedge clk_core)
    register_edge_next = reg_phase === 1'b1;

  always @(posedge clk_core) begin
    if (register_edge_next && s_axi_arvalid === 1'b1 && s_axi_arready === 1'b1)
      access_taken_ns = $realtime;
    if (register_edge_next && s_axi_rvalid === 1'b1 && s_axi_rready === 1'b1)
      access_done_ns = $realtime;
  end

  always @(posedge s_axi_arvalid)
    access_valid_ns = $realtime;

  // Assert the core reset, with band 0 allowed to send zeros
  task automatic core_reset_assert();
    mute_allowed[0] = 1;
    core_rst_n = 0;
  endtask

  task automatic check_in_core_reset(string what);
    logic [31:0] data;
    if (fe_mute !== 2'b11)
      fail($sformatf("%s: fe_mute is %b during the core reset", what, fe_mute));
    if (fe_gain0 !== 8'(GAIN_MIN))
      fail($sformatf("%s: fe_gain0 is %0d during the core reset, minimum %0d", what, fe_gain0,
                     GAIN_MIN));
    registers::expect_slverr(REG_STATUS, {what, ", STATUS during the core reset"});
    registers::expect_slverr(band_reg(0, BAND_GAIN), {what, ", GAIN during the core reset"});
    registers::expect_slverr(capture_addr(0, CAPTURE_WORD),
                             {what, ", capture during the core reset"});
    reg_read(band_reg(0, BAND_STATUS), data);
    if (data[2:0] !== 3'(STATE_RUNNING) || data[7:6] !== 2'(CAPTURE_EMPTY))
      fail($sformatf("%s: BAND_STATUS0 %h during the core reset, not running and empty", what,
                     data));
  endtask

  // Release the core reset at a random phase, and check the accesses after it
  task automatic core_reset_release(int gain, string what);
    logic [31:0] data;
    logic [1:0] resp;
    bit cut;
    int start;
    random_phase();
    core_rst_n = 1;
    start = core_cycle;
    do
      registers::read(REG_STATUS, 0, data, resp, cut);
    while (resp !== RESP_OKAY && core_cycle - start < 64);
    if (resp !== RESP_OKAY || data[2] !== 1'b0)
      fail($sformatf("%s: STATUS ends with %b and reads %h after the core reset", what, resp,
                     data));
    registers::expect_slverr(capture_addr(0, CAPTURE_WORD),
                             {what, ", capture read after the core reset"});
    start = core_cycle;
    while (fe_gain0 !== 8'(gain) && core_cycle - start < 200)
      @(posedge clk_core);
    if (fe_gain0 !== 8'(gain))
      fail($sformatf("%s: fe_gain0 is %0d after the core reset, manual code %0d", what, fe_gain0,
                     gain));
    reg_expect(band_reg(0, BAND_GAIN), 32'hFF, gain, {what, ", GAIN after the core reset"});
    wait_samples(8);
    mute_allowed[0] = 0;
    pass_gain[0] = gain;
    pass_alt[0] = '{-1, -1};
    wait_samples(4);
  endtask

  // Read a capture word of band 0, with the core reset asserted offset_ns after its valid
  task automatic read_try(string what, real offset_ns, logic [31:0] expected);
    logic [31:0] data;
    logic [1:0] resp;
    bit cut;
    bit taken_before = 0;
    access_taken_ns = 0.0;

    // The band may run a sample or two after the reset on the minimum code that the gain loop
    // holds during it
    pass_alt[0] = '{GAIN_MIN, -1};
    fork
      registers::read(capture_addr(0, CAPTURE_WORD), 0, data, resp, cut);
      begin
        @(posedge s_axi_arvalid);
        #(offset_ns);
        taken_before = access_taken_ns > access_valid_ns;
        core_reset_assert();
      end
    join
    if (cut)
      fail($sformatf("%s: capture read cut", what));
    else if (!(resp === RESP_OKAY && data === expected) &&
             !(resp === RESP_SLVERR && data === '0))
      fail($sformatf("%s: capture read ended with %b and %h, not OKAY with %h or SLVERR with 0",
                     what, resp, data, expected));
    if (!cut)
      $display("%0.1f ns: RESET %s: core reset %0.3f ns after the read's valid, %s, read ends %s in %0.1f register cycles",
               $realtime, what, offset_ns,
               taken_before ? "after the read was taken" : "before the read was taken",
               resp === RESP_OKAY ? "OKAY" : "SLVERR",
               (access_done_ns - access_valid_ns) / (2.0 * period_ns));

    // Later accesses complete, in the register file and at the core status
    wait_core(2);
    reg_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, {what, ", ID after the read"});
    reg_write(band_reg(1, BAND_OSC_THRESH), 32'h00A5_0000 + 32'(core_cycle & 16'hFFFF));
    reg_read(band_reg(1, BAND_OSC_THRESH), data);
    reg_write(band_reg(1, BAND_OSC_THRESH), ~data & 32'hFF_FFFF);
    reg_expect(band_reg(1, BAND_OSC_THRESH), 32'hFF_FFFF, ~data,
               {what, ", OSC_THRESH1 written back"});
    check_in_core_reset(what);
    core_reset_release(pass_gain[0], what);
  endtask

  // Write band 0's manual gain code, with the core reset asserted offset_ns after its valid
  task automatic write_try(string what, real offset_ns, int old_code, int new_code);
    logic [1:0] resp;
    bit cut;
    pass_gain[0] = new_code;
    pass_alt[0] = '{old_code, GAIN_MIN};
    mute_allowed[0] = 1;
    fork
      registers::write(band_reg(0, BAND_GAIN_CTRL), new_code | (START_MARGIN << 8), 4'hF, 0,
                       resp, cut);
      begin
        @(posedge s_axi_awvalid);
        #(offset_ns);
        core_reset_assert();
      end
    join
    if (cut || resp !== RESP_OKAY)
      fail($sformatf("%s: GAIN_CTRL0 write ended with %b", what, resp));
    wait_core(random_range(2, 24));
    check_in_core_reset(what);
    reg_expect(band_reg(0, BAND_GAIN_CTRL), 32'h1FFFF, new_code | (START_MARGIN << 8),
               {what, ", GAIN_CTRL0 during the core reset"});
    core_reset_release(new_code, what);
  endtask

  task automatic test_core_reset_access();
    logic [31:0] word;
    real taken_ns;
    real done_ns;
    real offset_ns;
    int code;
    watchdog_ns = 2.0e6;
    park_band(1);
    reg_write(REG_CORR_CTRL, 32'h0000_0103);

    // Band 0 passes its signal through at a manual code, with adaptation off
    band_setup(0, 20, 24, 16'h0000, 16'h0000, 32'h00A, GAIN_CODES[0], START_MARGIN,
               32'h5253_0000);
    reg_write(band_reg(0, BAND_GAIN_LIMITS), LIMITS);
    release_band(0, CHECK_PASS);
    wait_samples(4);

    // Time a capture read without a reset
    reg_write(band_reg(0, BAND_CMD), CMD_ARM);
    registers::wait_status(0, 1, CAPTURE_DONE, CAPTURE_LIMIT, "first capture");
    reg_read(capture_addr(0, CAPTURE_WORD), word);
    taken_ns = access_taken_ns - access_valid_ns;
    done_ns = access_done_ns - access_valid_ns;
    $display("%0.1f ns: RESET capture read taken %0.1f ns and answered %0.1f ns after its valid",
             $realtime, taken_ns, done_ns);

    // Before the register edge that takes the read, then during its fetch
    for (int k = 0; k < 2 * READ_TRIES && errors < 8; k++) begin
      if (k > 0) begin
        reg_write(band_reg(0, BAND_CMD), CMD_ARM);
        registers::wait_status(0, 1, CAPTURE_DONE, CAPTURE_LIMIT, "capture");
        reg_read(capture_addr(0, CAPTURE_WORD), word);
      end
      if (k < READ_TRIES)
        offset_ns = taken_ns - (real'(k) + real'(random_range(1, 999)) / 1000.0) *
                    (taken_ns / real'(READ_TRIES));
      else
        offset_ns = taken_ns + (real'(k - READ_TRIES) + real'(random_range(1, 999)) / 1000.0) *
                    ((done_ns - taken_ns) / real'(READ_TRIES));
      read_try($sformatf("capture read %0d", k), offset_ns, word);
    end

    // While a new gain code is sent to band 0
    for (int k = 0; k < WRITE_TRIES && errors < 8; k++) begin
      code = GAIN_CODES[(k + 1) % 2];
      offset_ns = (2.0 * real'(k) + real'(random_range(1, 1999)) / 1000.0) * period_ns;
      write_try($sformatf("gain write %0d", k), offset_ns, GAIN_CODES[k % 2], code);
      $display("%0.1f ns: RESET gain write %0d: core reset %0.1f core cycles after the write's valid, code %h in use",
               $realtime, k, offset_ns / period_ns, 8'(code));
    end
    if (axi.max_wait > 32)
      fail($sformatf("an access waited %0d register cycles", axi.max_wait));
    $display("%0.1f ns: RESET %0d accesses, longest wait %0d register cycles", $realtime,
             axi.accesses, axi.max_wait);
  endtask

  // Verdict
  task automatic finish_run();
    $display("RUN %s: %0.3f ms simulated, %0d register accesses, longest wait %0d register cycles",
             test_name, $realtime / 1.0e6, axi.accesses, axi.max_wait);
    $display("CHECKED band=0 reference=%0d gain=%0d unchecked=%0d mismatches=%0d",
             stream0.exact_total, stream0.pass_total, stream0.unchecked_total, stream0.mismatches);
    $display("CHECKED band=1 reference=%0d gain=%0d unchecked=%0d mismatches=%0d",
             stream1.exact_total, stream1.pass_total, stream1.unchecked_total, stream1.mismatches);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d failed checks", errors);
    $finish;
  endtask

  // Bring the block up, then hand over to the run that +test= names
  bit ready = 0;

  initial begin
    int unsigned seed;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "stop_in_init";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_seed(seed + 32'h0001_0000 * test_name.len() + test_name.getc(4));
    $display("%0.1f ns: run %s, seed %0d", $realtime, test_name, seed);
    case (test_name)
      "stop_in_init", "arm_in_search", "arm_in_tracking", "core_reset_access": ;
      default: begin
        fail($sformatf("no run named %s", test_name));
        $display("BENCH FAIL");
        $finish;
      end
    endcase
    bring_up();
    ready = 1;
  end

  // Give each run its own process, which keeps each compiled function small
  initial begin
    wait (ready);
    if (test_name == "stop_in_init") begin
      test_stop_in_init();
      finish_run();
    end
  end

  initial begin
    wait (ready);
    if (test_name == "arm_in_search") begin
      test_arm_in_search();
      finish_run();
    end
  end

  initial begin
    wait (ready);
    if (test_name == "arm_in_tracking") begin
      test_arm_in_tracking();
      finish_run();
    end
  end

  initial begin
    wait (ready);
    if (test_name == "core_reset_access") begin
      test_core_reset_access();
      finish_run();
    end
  end

endmodule
