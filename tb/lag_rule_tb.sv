// One-lag rule testbench
module afc_lag_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import afc_tb_pkg::*;
  import corr_ref_pkg::*;
  import guard_ref_pkg::*;
  import lag_ref_pkg::*;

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

  // With the filter frozen at zero each band transmits its received sample through the loop
  // gain, which the streams' pass-through check compares while the gain is automatic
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

  // Channels: a leakage tap of 0.5 (6 dB of isolation, 16 codes) at 45 degrees
  localparam logic [15:0] TAP_I = 16'h16A1;
  localparam logic [15:0] TAP_Q = 16'hE95F;
  localparam int CHANNEL_ISO = 16;
  localparam int SIGNAL_LEVEL = 600;

  // Every band runs 8 codes (2.5 dB) below unity loop gain with its filter frozen at zero, so the
  // leakage stays in the loop and its peak moves with the channel from the next capture on
  localparam int START_MARGIN = 8;
  localparam logic [31:0] ADAPT_OFF = 32'h006;
  localparam int GUARD = 2;

  // A window of the carrier's noise alone passes the guard test more often at a guard of 4 than
  // at 2, and this run's signal puts two such peaks far from the estimate, so the rule is seen
  // to refuse them
  localparam int REMOVED_GUARD = 4;
  localparam logic [31:0] REMOVED_SEED = 32'h4C41_0005;

  // The A1 carrier's lowest lag at 20 dB, and the margin programmed for it, 3 codes above the
  // white signal's for an estimate one lag off
  localparam int CARRIER_LOWEST = 18;
  localparam int CARRIER_MARGIN = START_MARGIN + 3;
  localparam int ONE_LAG_CODES = 3;

  // Longest wait from an arm to a held correlator: a capture is given up after 32,768 core
  // cycles, and processing takes about 2,300 more
  localparam int CAPTURE_LIMIT = 32768 + 4000;

  // Run state
  string test_name = "lag_boundary";
  real period_ns = 8.138;
  real band_period_ns[2];
  bit band_clock_on[2] = '{1'b1, 1'b1};
  real watchdog_ns = 2.0e6;
  int core_cycle = 0;

  // Correlator references, and release 1.4's for the white band of lag_white
  lag_band corr_model[2];
  corr_band plain_model;
  int corr_k = 1;
  int next_band = 0;
  bit served[2] = '{1'b1, 1'b1};
  logic [31:0] avg_value[2] = '{32'h0000_0422, 32'h0000_0422};
  int captures_added[2] = '{0, 0};
  int corr_held_cycle = 0;

  // Results of each band
  int track_windows[2] = '{0, 0};
  int track_valid[2] = '{0, 0};
  int band_delay[2] = '{0, 0};
  bit leakage_on[2] = '{1'b0, 1'b0};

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

  // Watchdog for every run
  initial begin
    forever begin
      #1000;
      if ($realtime > watchdog_ns) begin
        fail($sformatf("watchdog: run %s did not end within %0.1f ms", test_name,
                       watchdog_ns / 1.0e6));
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  // Register access
  task automatic reg_write(logic [15:0] addr, logic [31:0] data, logic [3:0] strb = 4'hF);
    logic [1:0] resp;
    bit cut;
    registers::write(addr, data, strb, 0, resp, cut);
    if (cut || resp !== RESP_OKAY)
      fail($sformatf("write of %h to %h with strobes %b ended with %b", data, addr, strb, resp));
  endtask

  task automatic reg_read(logic [15:0] addr, output logic [31:0] data);
    registers::read_check(addr, data);
  endtask

  task automatic reg_expect(logic [15:0] addr, logic [31:0] mask, logic [31:0] value, string what);
    registers::expect_value(addr, mask, value, what);
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  // Stream access by band number
  function automatic int stream_count(int b);
    return (b == 0) ? stream0.count : stream1.count;
  endfunction

  function automatic bit stream_running(int b);
    return (b == 0) ? stream0.running : stream1.running;
  endfunction

  function automatic logic [23:0] log_word(int b, bit transmitted, int n);
    if (b == 0)
      return transmitted ? stream0.tx_log[n % 4096] : stream0.rx_log[n % 4096];
    return transmitted ? stream1.tx_log[n % 4096] : stream1.rx_log[n % 4096];
  endfunction

  function automatic logic [7:0] fe_gain(int b);
    return (b == 0) ? fe_gain0 : fe_gain1;
  endfunction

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

  // Wait a random part of a core cycle, so that resets change at any phase
  task automatic random_phase();
    #(real'(random_range(1, 8000)) * period_ns / 8000.0);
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

  // Move or remove a band's leakage tap
  task automatic set_leakage(int b, int chan_delay, bit on);
    if (b == 0) begin
      stream0.chan_delay = chan_delay;
      stream0.tap_i[0] = on ? sext16(TAP_I) : 0;
      stream0.tap_q[0] = on ? sext16(TAP_Q) : 0;
    end else begin
      stream1.chan_delay = chan_delay;
      stream1.tap_i[0] = on ? sext16(TAP_I) : 0;
      stream1.tap_q[0] = on ? sext16(TAP_Q) : 0;
    end
    band_delay[b] = chan_delay;
    leakage_on[b] = on;
    if (on)
      $display("%0.1f ns: band %0d leakage at delay %0d", $realtime, b, chan_delay);
    else
      $display("%0.1f ns: band %0d leakage off", $realtime, b);
  endtask

  // Program band b for a white signal through a tap of 0.5, in manual gain, with its filter
  // frozen
  task automatic band_setup(int b, int chan_delay, int code, int margin, logic [31:0] seed);
    logic [31:0] params[PARAM_WORDS];
    int delay = chan_delay - 4;
    if (delay > 192)
      delay = 192;
    foreach (params[i])
      params[i] = '0;
    params[P_DELAY] = delay;
    params[P_MU] = 6;
    params[P_ADAPT] = 0;
    params[P_GAIN] = code;
    params[P_OSC_THRESH] = 32'hFF_FFFF;
    params[P_CKPT_LOG2] = 8;
    if (b == 0) begin
      stream0.params = params;
      stream0.signal_level = SIGNAL_LEVEL;
      stream0.signal_seed = seed;
      stream0.tap_i = '{0, 0, 0, 0};
      stream0.tap_q = '{0, 0, 0, 0};
    end else begin
      stream1.params = params;
      stream1.signal_level = SIGNAL_LEVEL;
      stream1.signal_seed = seed;
      stream1.tap_i = '{0, 0, 0, 0};
      stream1.tap_q = '{0, 0, 0, 0};
    end
    set_leakage(b, chan_delay, 1);
    registers::configure(b, delay, ADAPT_OFF, code | (margin << 8), 32'hFF_FFFF, 32'h8);
    corr_model[b].set_gain_ctrl(code | (margin << 8));
    if (plain_model != null && b == 1)
      plain_model.set_gain_ctrl(code | (margin << 8));
  endtask

  // Release a band's port reset at a random phase and start its stream cold
  task automatic release_band(int b, int mode);
    random_phase();
    if (b == 0)
      band0_rst_n = 1'b1;
    else
      band1_rst_n = 1'b1;
    if (b == 0)
      stream0.start(mode, 1);
    else
      stream1.start(mode, 1);
    wait_running(b);
  endtask

  // A1 carrier: the white signal through a 65-tap Hann-windowed sinc low-pass at 0.54 MHz of
  // 3.84 Msps, of unit energy, with taps of 14 fraction bits
  localparam int CARRIER_TAPS = 65;
  localparam real CARRIER_CUTOFF = 0.54 / 3.84;
  int carrier_tap[CARRIER_TAPS];

  task automatic carrier_on(int b);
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
    for (int n = 0; n < CARRIER_TAPS; n++)
      carrier_tap[n] = $rtoi(raw[n] * scale + (raw[n] < 0.0 ? -0.5 : 0.5));
    if (b == 0) begin
      stream0.carrier_tap = carrier_tap;
      stream0.carrier_length = CARRIER_TAPS;
    end else begin
      stream1.carrier_tap = carrier_tap;
      stream1.carrier_length = CARRIER_TAPS;
    end
    $display("%0.1f ns: band %0d carries the A1 carrier", $realtime, b);
  endtask

  // Margin in dB that a gain code leaves below the channel's loop gain of one
  function automatic real margin_db(int code);
    real gain = real'(16 + (code & 15)) * $pow(2.0, real'((code >> 4) & 15)) / 4096.0;
    real tap = $sqrt(real'(sext16(TAP_I)) ** 2 + real'(sext16(TAP_Q)) ** 2) / 16384.0;
    return -20.0 * $log10(gain * tap);
  endfunction

  // Correlator control word, running, with K
  function automatic logic [31:0] corr_ctrl(bit hold);
    return 32'h1 | (32'(hold) << 1) | (32'(corr_k) << 8);
  endfunction

  // Register value of CORR_AVG
  function automatic logic [31:0] avg_word(int search_log2, int track_log2, int lowest, int guard);
    return 32'(search_log2) | (32'(track_log2) << 4) | (32'(lowest) << 8) | (32'(guard) << 16);
  endfunction

  // Correlator register writes, mirrored into the references
  task automatic corr_write_avg(int b, logic [31:0] value);
    reg_write(band_reg(b, BAND_CORR_AVG), value);
    avg_value[b] = value;
    corr_model[b].set_avg(value);
    if (plain_model != null && b == 1)
      plain_model.set_avg(value);
    reg_expect(band_reg(b, BAND_CORR_AVG), 32'hFFFF_FFFF, value, "CORR_AVG");
  endtask

  task automatic corr_write_gain_ctrl(int b, logic [31:0] value);
    reg_write(band_reg(b, BAND_GAIN_CTRL), value);
    corr_model[b].set_gain_ctrl(value);
    if (plain_model != null && b == 1)
      plain_model.set_gain_ctrl(value);
  endtask

  task automatic corr_write_limits(int b, logic [31:0] value);
    reg_write(band_reg(b, BAND_GAIN_LIMITS), value);
    corr_model[b].set_limits(value);
    if (plain_model != null && b == 1)
      plain_model.set_limits(value);
  endtask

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

  // Compare every correlator field of both bands with the references, and band 1 with release
  // 1.4's reference while it has one
  task automatic corr_compare(string what);
    logic [31:0] status;
    logic [31:0] estimate;
    logic [31:0] gain;
    for (int b = 0; b < 2; b++) begin
      if (!served[b])
        continue;
      reg_read(band_reg(b, BAND_CORR_STATUS), status);
      reg_read(band_reg(b, BAND_ESTIMATE), estimate);
      reg_read(band_reg(b, BAND_GAIN), gain);
      if ((status & 32'h07FF_FF03) !== corr_model[b].status())
        fail($sformatf("%s: band %0d CORR_STATUS %h, the reference %h", what, b,
                       status & 32'h07FF_FF03, corr_model[b].status()));
      if ((estimate & 32'h8003_FFFF) !== corr_model[b].estimate())
        fail($sformatf("%s: band %0d ESTIMATE %h, the reference %h", what, b,
                       estimate & 32'h8003_FFFF, corr_model[b].estimate()));
      if (gain[7:0] !== 8'(corr_model[b].gain))
        fail($sformatf("%s: band %0d GAIN %0d, the reference %0d", what, b, gain[7:0],
                       corr_model[b].gain));
      if (fe_gain(b) !== 8'(corr_model[b].gain))
        fail($sformatf("%s: fe_gain%0d is %0d, the reference %0d", what, b, fe_gain(b),
                       corr_model[b].gain));
      if (b == 1 && plain_model != null) begin
        if ((status & 32'h07FF_FF03) !== plain_model.status())
          fail($sformatf("%s: band 1 CORR_STATUS %h, release 1.4's reference %h", what,
                         status & 32'h07FF_FF03, plain_model.status()));
        if ((estimate & 32'h8003_FFFF) !== plain_model.estimate())
          fail($sformatf("%s: band 1 ESTIMATE %h, release 1.4's reference %h", what,
                         estimate & 32'h8003_FFFF, plain_model.estimate()));
        if (gain[7:0] !== 8'(plain_model.gain))
          fail($sformatf("%s: band 1 GAIN %0d, release 1.4's reference %0d", what, gain[7:0],
                         plain_model.gain));
      end
    end
  endtask

  // Print a band's result and keep its figures
  task automatic report_result(int b, string what);
    lag_band model = corr_model[b];
    string verdict = "invalid";
    string test = "fails";
    string after = "";
    if (model.result_valid)
      verdict = "valid";
    if (model.result_confirmed)
      verdict = "valid and confirmed";
    if (model.result_test)
      test = "passes";
    if (!model.tracking)
      after = ", back to search";
    if (!model.result_tracking) begin
      $display("%0.1f ns: LAG band %0d %s: search result P %0d, iso %0d, %s", $realtime, b,
               what, model.result_peak, model.result_iso, verdict);
      return;
    end
    track_windows[b]++;
    if (model.result_valid)
      track_valid[b]++;
    $display("%0.1f ns: LAG band %0d %s: window at lag %0d, P %0d against estimate %0d, G_t %0d, guard test %s, %s, iso %0d, gain %0d, misses %0d%s",
             $realtime, b, what, model.l0, model.result_peak, model.result_estimate,
             model.result_guard, test, verdict, model.result_iso, model.gain,
             model.invalid_count, after);
  endtask

  // One paced capture of the band that the correlator serves next
  task automatic corr_capture(string what, output int b, output bit closed);
    logic [31:0] status;
    capture_samples capture;
    b = next_band;
    closed = 0;
    corr_release();
    corr_wait_held(what);
    reg_read(REG_STATUS, status);
    if (status[4] !== 1'(b))
      fail($sformatf("%s: STATUS shows band %0d added last, expected band %0d", what, status[4],
                     b));
    locate_capture(b, capture);
    if (capture == null)
      return;
    closed = corr_model[b].add(capture, corr_k);
    if (plain_model != null && b == 1)
      void'(plain_model.add(capture, corr_k));
    captures_added[b]++;

    // The correlator turns to the other band when a window ends
    if (!corr_model[b].open && served[1 - b])
      next_band = 1 - b;
    corr_compare(what);
    if (closed)
      report_result(b, what);
  endtask

  // Pace captures until band b gives its next result
  task automatic next_result(int b, string what);
    int added_band;
    bit closed;
    for (int i = 0; i < 80 && errors < 8; i++) begin
      corr_capture(what, added_band, closed);
      if (closed && added_band == b)
        return;
    end
    fail($sformatf("%s: no result of band %0d within 80 captures", what, b));
  endtask

  // Search band b at A_s = 0 and confirm the delay with its first tracking window
  task automatic acquire(int b, string what);
    int start = core_cycle;
    next_result(b, {what, ", search"});
    if (corr_model[b].result_tracking || !corr_model[b].result_valid ||
        corr_model[b].result_peak != band_delay[b])
      fail($sformatf("%s: band %0d search gives P %0d, %s, channel delay %0d", what, b,
                     corr_model[b].result_peak, corr_model[b].result_valid ? "valid" : "invalid",
                     band_delay[b]));
    next_result(b, {what, ", first tracking window"});
    if (!corr_model[b].result_confirmed || corr_model[b].result_peak != band_delay[b])
      fail($sformatf("%s: band %0d has no confirmed estimate at %0d", what, b, band_delay[b]));
    $display("%0.1f ns: LAG %s: band %0d tracks %0d after %0d core cycles", $realtime, what, b,
             band_delay[b], core_cycle - start);
  endtask

  // One tracking window of band b with the leakage at a given lag. The peak must fall on that
  // lag and pass the guard test alone, so the one-lag rule alone decides the outcome, which is
  // valid only when the peak lies within one lag of the published estimate.
  task automatic rule_window(int b, int lag, string what);
    int estimate = corr_model[b].delay;
    bit near = lag <= estimate + 1 && lag >= estimate - 1;
    string label = $sformatf("%s, P %0d against estimate %0d", what, lag, estimate);
    if (!corr_model[b].tracking)
      fail($sformatf("%s: band %0d is not tracking", label, b));
    if (lag != band_delay[b] || !leakage_on[b])
      set_leakage(b, lag, 1);
    next_result(b, label);
    if (!corr_model[b].result_tracking || corr_model[b].result_peak != lag)
      fail($sformatf("%s: band %0d peak at %0d, channel delay %0d", label, b,
                     corr_model[b].result_peak, lag));
    if (!corr_model[b].result_test)
      fail($sformatf("%s: band %0d window fails the guard test alone", label, b));
    if (corr_model[b].result_valid != (near || corr_model[b].result_guard == 0))
      fail($sformatf("%s: band %0d window is %s", label, b,
                     corr_model[b].result_valid ? "valid" : "invalid"));
  endtask

  // Start band 0 on a white signal with its leakage at a given delay, the guard on, and band 1
  // stopped with its clock off, which shortens the simulation
  task automatic start_band0(int delay, int lowest, int guard = GUARD,
                             logic [31:0] seed = 32'h4C41_0000);
    int code = 128 + CHANNEL_ISO - START_MARGIN;
    corr_model[0] = new();
    corr_model[1] = new();
    band_clock_on[1] = 0;
    served[1] = 0;
    reg_write(REG_CORR_CTRL, corr_ctrl(1));
    band_setup(0, delay, code, START_MARGIN, seed);
    corr_write_avg(0, avg_word(0, 0, lowest, guard));
    release_band(0, CHECK_EXACT);
    wait_core(64);
    corr_compare("band 0 running, correlator held");
    $display("LAG band 0: white, leakage 0.5 at %0d, K %0d, G_t %0d, F_l %0d, A_s 0, A_t 0, code %0d (%0.2f dB)",
             delay, corr_k, guard, lowest, code, margin_db(code));
  endtask

  // Peaks one and two lags either side of the estimate, up to the top lag. The window of an
  // estimate from 248 up starts at lag 240, so lag 255 is its last, and no peak can lie above
  // an estimate of 255. At the other end an estimate of 4 starts its window at 4, so no peak
  // lies below it. The estimate reads 0 only before the band's first valid search, when it is
  // not tracking, so the rule never compares with it.
  task automatic test_lag_boundary();
    watchdog_ns = 4.0e6;
    start_band0(253, 4);
    acquire(0, "acquisition at 253");
    rule_window(0, 255, "two lags above, at the top lag");
    rule_window(0, 251, "two lags below");
    rule_window(0, 254, "one lag above");
    rule_window(0, 255, "one lag above, at the top lag");
    rule_window(0, 253, "two lags below the top lag");
    rule_window(0, 254, "one lag below the top lag");
    if (corr_model[0].delay != 254 || !corr_model[0].tracking)
      fail("band 0 does not end tracking at 254");
    $display("%0.1f ns: LAG boundary: %0d windows, %0d valid, %0d refused by the rule alone",
             $realtime, track_windows[0], track_valid[0], corr_model[0].refused);
  endtask

  // A step of the leakage delay by two lags: four invalid windows, then a search finds the new
  // delay
  task automatic test_lag_step2();
    watchdog_ns = 6.0e6;
    start_band0(100, 4);
    acquire(0, "acquisition at 100");
    for (int w = 1; w <= INVALID_LIMIT; w++)
      rule_window(0, 102, $sformatf("step of two, window %0d", w));
    if (corr_model[0].tracking)
      fail("band 0 still tracks after four windows two lags off its estimate");
    else
      $display("%0.1f ns: LAG step of two: back to search after %0d windows, %0d refused by the rule alone",
               $realtime, INVALID_LIMIT, corr_model[0].refused);
    acquire(0, "acquisition at 102");
  endtask

  // A step of the leakage delay by 16 lags, out of the window: four invalid windows and a return
  // to search. A window of noise alone may pass the guard test; the rule refuses it unless its
  // peak lies next to the estimate.
  task automatic test_lag_step16();
    int estimate;
    watchdog_ns = 4.0e6;
    start_band0(100, 4);
    acquire(0, "acquisition at 100");
    set_leakage(0, 116, 1);
    estimate = corr_model[0].delay;
    for (int w = 1; w <= INVALID_LIMIT && errors < 8; w++) begin
      next_result(0, $sformatf("step of 16, window %0d", w));
      if (corr_model[0].result_valid)
        fail($sformatf("step of 16, window %0d: valid at P %0d", w, corr_model[0].result_peak));
    end
    if (corr_model[0].tracking)
      fail("band 0 still tracks after four windows that miss the leakage");
    if (corr_model[0].delay != estimate)
      fail("the estimate moved while the band missed its leakage");
    $display("%0.1f ns: LAG step of 16: back to search after %0d windows, %0d of them passed the guard test alone",
             $realtime, INVALID_LIMIT, corr_model[0].refused);
  endtask

  // The carrier loses its leakage once band 0 tracks it: every window is refused, no estimate
  // is confirmed, and the band returns to search after four windows
  task automatic test_lag_removed();
    int confirmed;
    int windows = 0;
    logic [31:0] estimate;
    watchdog_ns = 5.0e6;
    start_band0(40, CARRIER_LOWEST, REMOVED_GUARD, REMOVED_SEED);
    acquire(0, "acquisition at 40");

    // Track the carrier with windows of four captures
    carrier_on(0);
    corr_write_avg(0, avg_word(0, 2, CARRIER_LOWEST, REMOVED_GUARD));
    next_result(0, "carrier");
    if (!corr_model[0].result_valid || corr_model[0].result_peak > 41 ||
        corr_model[0].result_peak < 39)
      fail("band 0 does not track the carrier within one lag of 40");

    // Remove the leakage. Windows of noise alone pass or fail the guard test whatever their
    // number of captures, so they take one each.
    set_leakage(0, 40, 0);
    corr_write_avg(0, avg_word(0, 0, CARRIER_LOWEST, REMOVED_GUARD));
    confirmed = corr_model[0].confirmed_results;
    estimate = corr_model[0].estimate();
    while (corr_model[0].tracking && windows < INVALID_LIMIT + 2 && errors < 8) begin
      next_result(0, $sformatf("no leakage, window %0d", windows + 1));
      windows++;
      if (corr_model[0].result_valid)
        fail($sformatf("no leakage, window %0d: valid at P %0d", windows,
                       corr_model[0].result_peak));
    end
    if (corr_model[0].tracking || windows != INVALID_LIMIT)
      fail($sformatf("band 0 %s after %0d windows with no leakage",
                     corr_model[0].tracking ? "still tracks" : "returned to search", windows));
    if (corr_model[0].confirmed_results != confirmed)
      fail("an estimate was confirmed with no leakage");
    if (corr_model[0].estimate() != estimate)
      fail("ESTIMATE moved with no leakage");
    if (corr_model[0].refused == 0)
      fail("no window of noise passed the guard test, so the rule was not tested");
    $display("%0.1f ns: LAG removed: back to search after %0d windows, %0d of them passed the guard test alone, no estimate confirmed",
             $realtime, windows, corr_model[0].refused);
  endtask

  // The carrier's estimate one lag off its delay: the band keeps tracking, and the gain loop
  // holds the gain within its step of the target, which an estimate one lag off raises by up
  // to three codes
  task automatic test_lag_off_one();
    int code = 128 + CHANNEL_ISO - START_MARGIN;
    int target = 128 + CHANNEL_ISO - CARRIER_MARGIN;
    int step = 1;
    int off_one = 0;
    int off_one_valid = 0;
    int delays[6] = '{40, 40, 41, 41, 40, 40};
    watchdog_ns = 6.0e6;
    start_band0(40, CARRIER_LOWEST);
    acquire(0, "acquisition at 40");

    // Carrier in automatic gain, with windows of two captures. A new code reaches the band
    // before the bench has the window's result, so the gain moves by one code at a time and
    // the codes either side of the one in use are also accepted.
    carrier_on(0);
    pass_gain[0] = code;
    pass_alt[0] = '{code - step, code + step};
    stream0.mode = CHECK_PASS;
    corr_write_limits(0, 32'h0000_FF40 | (step << 16));
    corr_write_avg(0, avg_word(0, 1, CARRIER_LOWEST, GUARD));
    corr_write_gain_ctrl(0, 32'h0001_0000 | (CARRIER_MARGIN << 8) | 32'(code));
    $display("LAG band 0: carrier in automatic gain, margin %0d, target code %0d to %0d",
             CARRIER_MARGIN, target, target + ONE_LAG_CODES);
    foreach (delays[w]) begin
      int estimate = corr_model[0].delay;
      if (delays[w] != band_delay[0])
        set_leakage(0, delays[w], 1);
      if (estimate != band_delay[0]) begin
        off_one++;
        $display("%0.1f ns: LAG estimate %0d is one lag off the delay %0d", $realtime, estimate,
                 band_delay[0]);
      end
      next_result(0, $sformatf("carrier window %0d at %0d", w + 1, band_delay[0]));
      pass_gain[0] = corr_model[0].gain;
      pass_alt[0] = '{corr_model[0].gain - step, corr_model[0].gain + step};
      if (estimate != band_delay[0] && corr_model[0].result_valid)
        off_one_valid++;
      if (corr_model[0].result_valid != (corr_model[0].result_test &&
                                         corr_model[0].result_peak <= estimate + 1 &&
                                         corr_model[0].result_peak >= estimate - 1))
        fail($sformatf("carrier window %0d: P %0d against estimate %0d is %s", w + 1,
                       corr_model[0].result_peak, estimate,
                       corr_model[0].result_valid ? "valid" : "invalid"));
      if (!corr_model[0].tracking)
        fail($sformatf("carrier window %0d: band 0 returned to search", w + 1));
      if (corr_model[0].result_valid && (corr_model[0].result_peak > band_delay[0] + 1 ||
                                         corr_model[0].result_peak < band_delay[0] - 1))
        fail($sformatf("carrier window %0d: valid at P %0d, delay %0d", w + 1,
                       corr_model[0].result_peak, band_delay[0]));
      if (corr_model[0].gain < target - step ||
          corr_model[0].gain > target + ONE_LAG_CODES + step)
        fail($sformatf("carrier window %0d: gain %0d outside %0d to %0d", w + 1,
                       corr_model[0].gain, target - step, target + ONE_LAG_CODES + step));
    end
    if (off_one_valid == 0)
      fail("no window that started with its estimate one lag off the delay was valid");
    if (track_valid[0] * 4 < track_windows[0] * 3)
      fail($sformatf("%0d of %0d tracking windows valid", track_valid[0], track_windows[0]));
    $display("%0.1f ns: LAG off by one: %0d windows with the estimate one lag off, %0d of them valid, %0d of %0d tracking windows valid, gain %0d (%0.2f dB)",
             $realtime, off_one, off_one_valid, track_valid[0], track_windows[0], corr_model[0].gain,
             margin_db(corr_model[0].gain));
  endtask

  // A white band at G_t = 0 beside the guarded band 0: the same steps of two that band 0
  // refuses move band 1's estimate, as release 1.4's reference gives
  task automatic test_lag_white();
    int code = 128 + CHANNEL_ISO - START_MARGIN;
    int delays0[3] = '{38, 39, 41};
    int delays1[3] = '{74, 75, 73};
    watchdog_ns = 7.0e6;
    corr_model[0] = new();
    corr_model[1] = new();
    plain_model = new();
    reg_write(REG_CORR_CTRL, corr_ctrl(1));
    band_setup(0, 40, code, START_MARGIN, 32'h4C41_0000);
    corr_write_avg(0, avg_word(0, 0, 4, GUARD));
    band_setup(1, 72, code, START_MARGIN, 32'h4C41_0001);
    corr_write_avg(1, avg_word(0, 0, 4, 0));
    $display("LAG band 0: white, leakage at 40, G_t %0d; band 1: white, leakage at 72, G_t 0; both K %0d, A_s 0, A_t 0, code %0d",
             GUARD, corr_k, code);
    release_band(0, CHECK_EXACT);
    wait_core(random_range(20, 200));
    release_band(1, CHECK_EXACT);
    wait_core(64);
    corr_compare("both bands running, correlator held");

    // Both searches, then one window of each band confirms its delay
    next_result(0, "band 0 search");
    next_result(1, "band 1 search");
    for (int b = 0; b < 2; b++)
      if (corr_model[b].result_tracking || !corr_model[b].result_valid ||
          corr_model[b].result_peak != band_delay[b])
        fail($sformatf("band %0d search misses its delay %0d", b, band_delay[b]));
    next_result(0, "band 0 first tracking window");
    next_result(1, "band 1 first tracking window");
    for (int b = 0; b < 2; b++)
      if (!corr_model[b].result_confirmed)
        fail($sformatf("band %0d has no confirmed estimate", b));

    // Steps of two and one on each band, one window each
    foreach (delays0[w]) begin
      rule_window(0, delays0[w], $sformatf("guarded band, step %0d", w + 1));
      rule_window(1, delays1[w], $sformatf("white band, step %0d", w + 1));
    end
    if (corr_model[1].refused != 0 || corr_model[1].delay != 73)
      fail("band 1 does not follow its steps");
    $display("%0.1f ns: LAG white: band 1 %0d tracking windows, %0d valid, equal to release 1.4's reference; band 0 %0d refused",
             $realtime, track_windows[1], track_valid[1], corr_model[0].refused);
  endtask

  // Verdict
  task automatic finish_run();
    $display("LAG run %s: %0.3f ms simulated, captures added %0d and %0d, band 0 %0d tracking windows with %0d valid, band 1 %0d with %0d valid",
             test_name, $realtime / 1.0e6, captures_added[0], captures_added[1],
             track_windows[0], track_valid[0], track_windows[1], track_valid[1]);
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
      test_name = "lag_boundary";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_seed(seed + 32'h0001_0000 * test_name.len() + test_name.getc(4));
    $display("%0.1f ns: run %s, seed %0d", $realtime, test_name, seed);
    case (test_name)
      "lag_removed", "lag_off_one", "lag_boundary", "lag_step2", "lag_step16", "lag_white": ;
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
    if (test_name == "lag_removed") begin
      test_lag_removed();
      finish_run();
    end
  end

  initial begin
    wait (ready);
    if (test_name == "lag_off_one") begin
      test_lag_off_one();
      finish_run();
    end
  end

  initial begin
    wait (ready);
    if (test_name == "lag_boundary") begin
      test_lag_boundary();
      finish_run();
    end
  end

  initial begin
    wait (ready);
    if (test_name == "lag_step2") begin
      test_lag_step2();
      finish_run();
    end
  end

  initial begin
    wait (ready);
    if (test_name == "lag_step16") begin
      test_lag_step16();
      finish_run();
    end
  end

  initial begin
    wait (ready);
    if (test_name == "lag_white") begin
      test_lag_white();
      finish_run();
    end
  end

endmodule
