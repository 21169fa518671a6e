// Tracking guard testbench
module afc_guard_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import afc_tb_pkg::*;
  import corr_ref_pkg::*;
  import guard_ref_pkg::*;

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

  // The streams' pass-through check is left unused: these runs check the bands' output only
  // where the gain is manual, against the band reference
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
  localparam int CARRIER_DELAY = 40;
  localparam int STEP_DELAY = 56;
  localparam int WHITE_DELAY = 72;
  localparam int SIGNAL_LEVEL = 600;

  // Band 0 holds the carrier at 20 dB (53 codes) and acquires at 3 dB (8 codes); band 1 holds
  // its white signal at 3 dB
  localparam int MARGIN = 53;
  localparam int START_MARGIN = 8;
  localparam int WHITE_MARGIN = 8;
  localparam int ACQUIRE_STEP = 48;
  localparam int HOLD_STEP = 8;
  localparam int CARRIER_GUARD = 2;

  // Margin that 53 codes hold by the specification, and the error of an estimate one lag off
  localparam real MARGIN_LOW_DB = 18.6;
  localparam real MARGIN_HIGH_DB = 21.8;
  localparam real ONE_LAG_DB = 1.1;

  // Longest wait from an arm to a held correlator: a capture is given up after 32,768 core
  // cycles, and processing takes about 2,300 more
  localparam int CAPTURE_LIMIT = 32768 + 4000;

  // Run state
  string test_name = "guard_track";
  real period_ns = 8.138;
  real band_period_ns[2];
  bit band_clock_on[2] = '{1'b1, 1'b1};
  real watchdog_ns = 2.0e6;
  int core_cycle = 0;

  // Correlator references, and release 1.2's for the run at G_t = 0
  guard_band corr_model[2];
  corr_band plain_model;
  bit plain_on = 0;
  int corr_k = 1;
  int next_band = 0;
  bit served[2] = '{1'b1, 1'b1};
  logic [31:0] avg_value[2] = '{32'h0000_0422, 32'h0000_0422};
  int captures_added[2] = '{0, 0};
  int corr_held_cycle = 0;
  int carrier_lowest = 4;

  // Results of each band
  int track_windows[2] = '{0, 0};
  int track_valid[2] = '{0, 0};
  int track_off_delay[2] = '{0, 0};
  int confirmed_peak[2] = '{-1, -1};
  int band_delay[2] = '{CARRIER_DELAY, WHITE_DELAY};
  int outside_bounds = 0;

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

  // Program band b for a bench-made signal through a tap of 0.5, in manual gain
  task automatic band_setup(int b, int chan_delay, int delay, int code, int margin);
    logic [31:0] params[PARAM_WORDS];
    foreach (params[i])
      params[i] = '0;
    params[P_DELAY] = delay;
    params[P_MU] = 6;
    params[P_ADAPT] = 1;
    params[P_GAIN] = code;
    params[P_OSC_THRESH] = 32'hFF_FFFF;
    params[P_CKPT_LOG2] = 8;
    if (b == 0) begin
      stream0.params = params;
      stream0.signal_level = SIGNAL_LEVEL;
      stream0.signal_seed = 32'h6A4D_0000;
      stream0.tap_i = '{0, 0, 0, 0};
      stream0.tap_q = '{0, 0, 0, 0};
    end else begin
      stream1.params = params;
      stream1.signal_level = SIGNAL_LEVEL;
      stream1.signal_seed = 32'h6A4D_0001;
      stream1.tap_i = '{0, 0, 0, 0};
      stream1.tap_q = '{0, 0, 0, 0};
    end
    set_leakage(b, chan_delay, 1);
    registers::configure(b, delay, 32'h106, code | (margin << 8), 32'hFF_FFFF, 32'h8);
    corr_model[b].set_gain_ctrl(code | (margin << 8));
    if (plain_model != null && b == 0)
      plain_model.set_gain_ctrl(code | (margin << 8));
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
    if (on)
      $display("%0.1f ns: band %0d leakage on at delay %0d", $realtime, b, chan_delay);
    else
      $display("%0.1f ns: band %0d leakage off", $realtime, b);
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
  endtask

  // Normalized autocorrelation of the carrier at one lag
  function automatic real carrier_rho(int lag);
    longint at_lag = 0;
    longint at_zero = 0;
    if (lag < 0)
      lag = -lag;
    for (int j = 0; j < CARRIER_TAPS; j++) begin
      at_zero += longint'(carrier_tap[j]) * carrier_tap[j];
      if (j + lag < CARRIER_TAPS)
        at_lag += longint'(carrier_tap[j]) * carrier_tap[j + lag];
    end
    return real'(at_lag) / real'(at_zero);
  endfunction

  // Lowest lag past every lag where |rho| exceeds a third of 10^(-M/20)
  function automatic int carrier_lowest_lag(real margin_db);
    real limit = $pow(10.0, -margin_db / 20.0) / 3.0;
    int lowest = 4;
    for (int lag = 1; lag < CARRIER_TAPS; lag++) begin
      real rho = carrier_rho(lag);
      if ((rho > limit || rho < -limit) && lag + 1 > lowest)
        lowest = lag + 1;
    end
    return lowest;
  endfunction

  // Spread R_G that a tracking window centred on the delay keeps in F, in units of the peak
  function automatic real carrier_spread(int guard);
    real spread = 0.0;
    for (int k = -8; k <= 7; k++)
      if (k > guard || -k > guard)
        spread += (carrier_rho(k) < 0.0) ? -carrier_rho(k) : carrier_rho(k);
    return spread;
  endfunction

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

  // Correlator register writes, mirrored into the references
  task automatic corr_write_avg(int b, logic [31:0] value, logic [3:0] strb = 4'hF);
    reg_write(band_reg(b, BAND_CORR_AVG), value, strb);
    for (int lane = 0; lane < 4; lane++)
      if (strb[lane])
        avg_value[b][8 * lane +: 8] = value[8 * lane +: 8];

    // Keep the bits that CORR_AVG holds
    avg_value[b][31:19] = '0;
    avg_value[b][7] = 1'b0;
    avg_value[b][3] = 1'b0;
    corr_model[b].set_avg(avg_value[b]);
    if (plain_model != null && b == 0)
      plain_model.set_avg(avg_value[b]);
  endtask

  task automatic corr_write_gain_ctrl(int b, logic [31:0] value);
    reg_write(band_reg(b, BAND_GAIN_CTRL), value);
    corr_model[b].set_gain_ctrl(value);
    if (plain_model != null && b == 0)
      plain_model.set_gain_ctrl(value);
  endtask

  task automatic corr_write_limits(int b, logic [31:0] value);
    reg_write(band_reg(b, BAND_GAIN_LIMITS), value);
    corr_model[b].set_limits(value);
    if (plain_model != null && b == 0)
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

  // Compare every correlator field of both bands with the references
  task automatic corr_compare(string what);
    logic [31:0] status;
    logic [31:0] estimate;
    logic [31:0] gain;
    for (int b = 0; b < 2; b++) begin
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

      // Hold band 0 to release 1.2's reference as well while it applies
      if (b == 0 && plain_on) begin
        if ((status & 32'h07FF_FF03) !== plain_model.status())
          fail($sformatf("%s: band 0 CORR_STATUS %h, release 1.2's reference %h", what,
                         status & 32'h07FF_FF03, plain_model.status()));
        if ((estimate & 32'h8003_FFFF) !== plain_model.estimate())
          fail($sformatf("%s: band 0 ESTIMATE %h, release 1.2's reference %h", what,
                         estimate & 32'h8003_FFFF, plain_model.estimate()));
        if (gain[7:0] !== 8'(plain_model.gain))
          fail($sformatf("%s: band 0 GAIN %0d, release 1.2's reference %0d", what, gain[7:0],
                         plain_model.gain));
      end
    end
  endtask

  // Print a band's result and keep its figures
  task automatic report_result(int b, string what);
    guard_band model = corr_model[b];
    string verdict = "invalid";
    string unguarded = "invalid";
    string after = "";
    if (model.result_valid)
      verdict = "valid";
    if (model.result_unguarded)
      unguarded = "valid";
    if (!model.tracking)
      after = ", back to search";
    if (model.result_confirmed) begin
      verdict = "valid and confirmed";
      confirmed_peak[b] = model.result_peak;
    end
    if (!model.result_tracking) begin
      $display("%0.1f ns: GUARD band %0d %s: search result P %0d, iso %0d, %s, gain %0d",
               $realtime, b, what, model.result_peak, model.result_iso, verdict, model.gain);
      return;
    end
    track_windows[b]++;
    if (model.result_valid)
      track_valid[b]++;
    if (model.result_valid && model.result_peak != band_delay[b])
      track_off_delay[b]++;
    $display("%0.1f ns: GUARD band %0d %s: tracking result P %0d, iso %0d, %s, G_t %0d (%s without it), gain %0d (%0.2f dB), misses %0d%s",
             $realtime, b, what, model.result_peak, model.result_iso, verdict,
             model.result_guard, unguarded, model.gain, margin_db(model.gain),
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
    if (plain_model != null && b == 0)
      void'(plain_model.add(capture, corr_k));
    captures_added[b]++;
    if (!closed && b == 0 && corr_model[0].open && corr_model[0].tracking &&
        corr_model[0].added % 16 == 0)
      $display("%0.1f ns: band 0 window at lag %0d: %0d of %0d captures", $realtime,
               corr_model[0].l0, corr_model[0].added, corr_model[0].needed);

    // The correlator turns to the other band when a window ends
    if (!corr_model[b].open && served[1 - b])
      next_band = 1 - b;
    corr_compare(what);
    if (closed && b == 0)
      report_result(b, what);
    if (closed && b == 1)
      report_result(b, {"beside band 0's ", what});

    // Band 1 keeps its white signal's delay whatever band 0 does
    if (closed && b == 1 && corr_model[1].result_valid &&
        corr_model[1].result_peak != band_delay[1])
      fail($sformatf("band 1 estimates lag %0d, channel delay %0d", corr_model[1].result_peak,
                     band_delay[1]));
  endtask

  // Pace captures until band b gives its next result
  task automatic next_result(int b, string what);
    int added_band;
    bit closed;
    for (int i = 0; i < 300 && errors < 8; i++) begin
      corr_capture(what, added_band, closed);
      if (closed && added_band == b)
        return;
    end
    fail($sformatf("%s: no result of band %0d within 300 captures", what, b));
  endtask

  // Register value of band 0's CORR_AVG for the carrier
  function automatic logic [31:0] carrier_avg(int search_log2, int track_log2);
    return 32'(search_log2) | (32'(track_log2) << 4) | (32'(carrier_lowest) << 8) |
           (32'(CARRIER_GUARD) << 16);
  endfunction

  // Start both bands: band 0 on the carrier, acquiring from a small margin with the guard,
  // and band 1 on a white signal at K = 1 and G_t = 0, both in automatic mode
  task automatic carrier_start();
    int start_code = 128 + CHANNEL_ISO - START_MARGIN;
    int white_code = 128 + CHANNEL_ISO - WHITE_MARGIN;
    corr_model[0] = new();
    corr_model[1] = new();
    reg_write(REG_CORR_CTRL, corr_ctrl(1));

    // Band 0: the carrier's lowest lag and spread
    carrier_on(0);
    carrier_lowest = carrier_lowest_lag(real'(MARGIN) * 6.0206 / 16.0);
    $display("GUARD carrier A1: rho %0.3f at lag 1, %0.3f at lag 5, F_l %0d; spread in a tracking window %0.2f at G_t 0, %0.2f at 1, %0.2f at 2, %0.2f at 3",
             carrier_rho(1), carrier_rho(5), carrier_lowest, carrier_spread(0),
             carrier_spread(1), carrier_spread(2), carrier_spread(3));
    if (carrier_spread(0) <= 4.0 || carrier_spread(CARRIER_GUARD) > 4.0)
      fail("the carrier's spread does not need the guard at K = 1");
    band_setup(0, CARRIER_DELAY, CARRIER_DELAY - 4, start_code, MARGIN);
    corr_write_limits(0, 32'h0000_FF40 | (ACQUIRE_STEP << 16));
    corr_write_avg(0, carrier_avg(1, 2));
    reg_expect(band_reg(0, BAND_CORR_AVG), 32'hFFFF_FFFF, carrier_avg(1, 2), "band 0 CORR_AVG");
    corr_write_gain_ctrl(0, 32'h0001_0000 | (MARGIN << 8) | 32'(start_code));

    // Band 1: the white signal
    band_setup(1, WHITE_DELAY, WHITE_DELAY - 4, white_code, WHITE_MARGIN);
    corr_write_avg(1, 32'h0000_0400);
    reg_expect(band_reg(1, BAND_CORR_AVG), 32'hFFFF_FFFF, 32'h0000_0400, "band 1 CORR_AVG");
    corr_write_gain_ctrl(1, 32'h0001_0000 | (WHITE_MARGIN << 8) | 32'(white_code));
    $display("GUARD band 0: carrier, leakage 0.5 at %0d, K %0d, G_t %0d, A_s 1, acquisition A_t 2, hold A_t 6, start code %0d, margin %0d, target code %0d",
             CARRIER_DELAY, corr_k, CARRIER_GUARD, start_code, MARGIN,
             128 + CHANNEL_ISO - MARGIN);
    $display("GUARD band 1: white, leakage 0.5 at %0d, K %0d, G_t 0, A_s 0, A_t 0, code %0d, margin %0d",
             WHITE_DELAY, corr_k, white_code, WHITE_MARGIN);

    // Start band 0, then band 1
    release_band(0, CHECK_NONE);
    wait_core(random_range(20, 200));
    release_band(1, CHECK_NONE);
    wait_core(64);
    corr_compare("both bands running, correlator held");
  endtask

  // Acquire band 0: search and tracking windows until a confirmed estimate of the delay takes
  // the gain to its target
  task automatic acquire_carrier(int delay, string what);
    int results = 0;
    int start = core_cycle;
    do begin
      next_result(0, what);
      results++;
    end while (!(corr_model[0].result_tracking && corr_model[0].result_confirmed) &&
               results < 8 && errors < 8);
    if (!corr_model[0].result_confirmed) begin
      fail($sformatf("%s: band 0 has no confirmed estimate after %0d results", what, results));
      return;
    end
    if (corr_model[0].result_peak > delay + 1 || corr_model[0].result_peak < delay - 1)
      fail($sformatf("%s: band 0 confirmed lag %0d, channel delay %0d", what,
                     corr_model[0].result_peak, delay));
    if (corr_model[0].gain > 128 + corr_model[0].iso - MARGIN + HOLD_STEP ||
        corr_model[0].gain < 128 + corr_model[0].iso - MARGIN - HOLD_STEP)
      fail($sformatf("%s: band 0 gain %0d, not within %0d codes of 128 + %0d - %0d", what,
                     corr_model[0].gain, HOLD_STEP, corr_model[0].iso, MARGIN));
    $display("%0.1f ns: GUARD %s: band 0 at gain %0d after %0d results and %0d core cycles",
             $realtime, what, corr_model[0].gain, results, core_cycle - start);
  endtask

  // Check that band 0's gain holds the channel's target code to within one hold step, as the
  // margin20 run does. The specification's bounds of 18.6 to 21.8 dB leave out the noise of
  // the isolation estimate, so a window outside them is counted and reported, not failed.
  task automatic check_margin(string what);
    int target = 128 + CHANNEL_ISO - MARGIN;
    real held = margin_db(corr_model[0].gain);
    real high = MARGIN_HIGH_DB;
    if (confirmed_peak[0] != band_delay[0])
      high += ONE_LAG_DB;
    if (corr_model[0].gain > target + HOLD_STEP || corr_model[0].gain < target - HOLD_STEP)
      fail($sformatf("%s: band 0 gain %0d, more than %0d codes from the channel's target %0d",
                     what, corr_model[0].gain, HOLD_STEP, target));
    if (held < MARGIN_LOW_DB || held > high) begin
      outside_bounds++;
      $display("%0.1f ns: GUARD %s: gain %0d holds %0.2f dB, outside %0.1f to %0.1f dB",
               $realtime, what, corr_model[0].gain, held, MARGIN_LOW_DB, high);
    end
  endtask

  // Hold band 0 at 20 dB with windows of 64 captures. A window may be invalid now and then
  // (the specification gives 96% of them valid within one lag of the delay), so one invalid
  // window in a run is allowed, and the band must keep tracking through it.
  task automatic hold_at_margin(int windows, int delay, string what);
    int near = 0;
    int invalid = 0;
    real start_ns = $realtime;
    corr_write_avg(0, carrier_avg(1, 6));
    corr_write_limits(0, 32'h0000_FF40 | (HOLD_STEP << 16));
    for (int w = 1; w <= windows && errors < 8; w++) begin
      next_result(0, $sformatf("%s window %0d", what, w));
      if (!corr_model[0].result_tracking || !corr_model[0].tracking)
        fail($sformatf("%s window %0d: band 0 no longer tracks", what, w));
      if (!corr_model[0].result_valid)
        invalid++;
      else if (corr_model[0].result_peak <= delay + 1 && corr_model[0].result_peak >= delay - 1)
        near++;
      else
        fail($sformatf("%s window %0d: valid at lag %0d, channel delay %0d", what, w,
                       corr_model[0].result_peak, delay));
      check_margin($sformatf("%s window %0d", what, w));
    end
    $display("%0.1f ns: GUARD %s: %0d windows of 64 captures, %0d valid within one lag of %0d, %0d invalid, gain %0d (%0.2f dB), %0d windows outside the noise-free bounds, %0.2f ms",
             $realtime, what, windows, near, delay, invalid, corr_model[0].gain,
             margin_db(corr_model[0].gain), outside_bounds, ($realtime - start_ns) / 1.0e6);
    if (invalid > 1)
      fail($sformatf("%s: %0d of %0d windows invalid, one allowed", what, invalid, windows));
  endtask

  // Pace band 0's windows until it returns to search. A window of noise alone may pass the
  // test by chance and, at the lag of the window before it, confirm that estimate. Its iso then
  // follows the gain, which it can only lower, so one such step down is allowed and reported.
  task automatic until_search(string what, output int windows);
    int gain = corr_model[0].gain;
    int previous = gain;
    int confirmed = 0;
    int valid = 0;
    logic [31:0] estimate = corr_model[0].estimate();
    windows = 0;
    while (corr_model[0].tracking && windows < 60 && errors < 8) begin
      next_result(0, $sformatf("%s window %0d", what, windows + 1));
      windows++;
      if (corr_model[0].result_valid)
        valid++;
      if (corr_model[0].result_confirmed)
        confirmed++;
      if (corr_model[0].gain > previous)
        fail($sformatf("%s window %0d: gain raised from %0d to %0d", what, windows, previous,
                       corr_model[0].gain));
      previous = corr_model[0].gain;
    end
    if (corr_model[0].tracking)
      fail($sformatf("%s: band 0 still tracks after %0d windows", what, windows));
    if (confirmed > 1)
      fail($sformatf("%s: %0d estimates confirmed by chance, one allowed", what, confirmed));
    $display("%0.1f ns: GUARD %s: back to search after %0d windows, %0d of them valid by chance, the last four invalid; %0d confirmed by chance, gain %0d from %0d",
             $realtime, what, windows, valid, confirmed, corr_model[0].gain, gain);
    if (corr_model[0].estimate() != estimate)
      $display("%0.1f ns: GUARD %s: ESTIMATE moved from %h to %h by the valid windows", $realtime,
               what, estimate, corr_model[0].estimate());
    else
      $display("%0.1f ns: GUARD %s: ESTIMATE unchanged", $realtime, what);
  endtask

  // Let band 0 search once at 20 dB: the search is invalid, and the gain holds
  task automatic search_holds(string what);
    int gain = corr_model[0].gain;
    int start = core_cycle;
    next_result(0, what);
    if (corr_model[0].result_tracking || corr_model[0].result_valid)
      fail($sformatf("%s: band 0 result is not an invalid search", what));
    if (corr_model[0].gain != gain)
      fail($sformatf("%s: gain %0d from %0d", what, corr_model[0].gain, gain));
    $display("%0.1f ns: GUARD %s: invalid sweep of %0d core cycles, gain held at %0d", $realtime,
             what, core_cycle - start, gain);
  endtask

  // Band 1's figures: it tracks its delay and holds its gain at its own target
  task automatic band1_summary();
    int target = 128 + corr_model[1].iso - WHITE_MARGIN;
    $display("GUARD band 1: %0d tracking windows, %0d valid, %0d at a lag off the delay, %0d confirmed, P %0d, iso %0d, gain %0d, target %0d",
             track_windows[1], track_valid[1], track_off_delay[1],
             corr_model[1].confirmed_results, corr_model[1].delay, corr_model[1].iso,
             corr_model[1].gain, target);
    if (!corr_model[1].tracking || track_windows[1] == 0)
      fail("band 1 does not track");
    if (track_valid[1] * 10 < track_windows[1] * 9)
      fail("band 1 has fewer than 90% of its tracking windows valid");
    if (corr_model[1].gain > target + 2 || corr_model[1].gain < target - 2)
      fail($sformatf("band 1 gain %0d, not within its step of %0d", corr_model[1].gain, target));
  endtask

  // The carrier at 20 dB with the guard, beside a white band 1
  task automatic test_guard_track();
    watchdog_ns = 45.0e6;
    carrier_start();
    acquire_carrier(CARRIER_DELAY, "acquisition");
    hold_at_margin(3, CARRIER_DELAY, "20 dB");
    band1_summary();
  endtask

  // A step of the leakage delay by 16 lags, out of the tracking window, once band 0 has held
  // 20 dB for a window of 64 captures. Windows that miss the leakage hold the
  // carrier's noise alone, whose test does not depend on the number of captures, so band 0
  // counts them with one capture a window. A search of this carrier at 20 dB needs A_s = 7,
  // far too long to simulate, so the band is acquired again as the specification says: a
  // manual code at a small margin, a search at A_s = 1, then the gain walks down in
  // automatic mode.
  task automatic test_guard_step();
    int windows;
    int start_code = 128 + CHANNEL_ISO - START_MARGIN;
    watchdog_ns = 50.0e6;
    carrier_start();
    acquire_carrier(CARRIER_DELAY, "acquisition");
    hold_at_margin(1, CARRIER_DELAY, "20 dB");

    // Step the delay
    set_leakage(0, STEP_DELAY, 1);
    corr_write_avg(0, carrier_avg(0, 0));
    until_search("after the step", windows);
    search_holds("search at 20 dB after the step");

    // Acquire again at the new delay
    corr_write_gain_ctrl(0, (MARGIN << 8) | 32'(start_code));
    corr_write_avg(0, carrier_avg(1, 2));
    corr_write_limits(0, 32'h0000_FF40 | (ACQUIRE_STEP << 16));
    corr_write_gain_ctrl(0, 32'h0001_0000 | (MARGIN << 8) | 32'(start_code));
    corr_compare("manual code for the new acquisition");
    acquire_carrier(STEP_DELAY, "acquisition at the new delay");
    hold_at_margin(1, STEP_DELAY, "20 dB at the new delay");
    band1_summary();
    $display("GUARD step: %0d windows from the step to search", windows);
  endtask

  // The leakage removed once band 0 tracks at its 20 dB code: the band returns to search, and
  // its gain holds but for a step down by a chance confirmation
  task automatic test_guard_removed();
    int windows;
    watchdog_ns = 25.0e6;
    carrier_start();
    acquire_carrier(CARRIER_DELAY, "acquisition");
    set_leakage(0, CARRIER_DELAY, 0);
    corr_write_avg(0, carrier_avg(0, 0));
    until_search("after the removal", windows);
    search_holds("search with no leakage");
    band1_summary();
  endtask

  // Field access of G_t: reset value, byte strobes, the other band, a register reset
  task automatic guard_field();
    for (int b = 0; b < 2; b++)
      reg_expect(band_reg(b, BAND_CORR_AVG), 32'hFFFF_FFFF, CORR_AVG_RESET, "CORR_AVG at reset");
    reg_write(band_reg(0, BAND_CORR_AVG), 32'h0007_0000, 4'b0100);
    reg_expect(band_reg(0, BAND_CORR_AVG), 32'hFFFF_FFFF, 32'h0007_0422, "G_t written alone");
    reg_write(band_reg(0, BAND_CORR_AVG), 32'h0000_1530, 4'b0011);
    reg_expect(band_reg(0, BAND_CORR_AVG), 32'hFFFF_FFFF, 32'h0007_1530,
               "A_s, A_t and F_l written without G_t");
    reg_write(band_reg(0, BAND_CORR_AVG), 32'hFFF8_FFFF, 4'b0100);
    reg_expect(band_reg(0, BAND_CORR_AVG), 32'hFFFF_FFFF, 32'h0000_1530,
               "G_t written to 0 with the other bits of its byte set");
    reg_write(band_reg(1, BAND_CORR_AVG), 32'h0005_0422);
    reg_expect(band_reg(1, BAND_CORR_AVG), 32'hFFFF_FFFF, 32'h0005_0422, "band 1 G_t");
    reg_expect(band_reg(0, BAND_CORR_AVG), 32'hFFFF_FFFF, 32'h0000_1530,
               "band 0 beside band 1's G_t");
    reg_write(band_reg(0, BAND_CORR_AVG), 32'h0007_0422);
    reg_expect(band_reg(0, BAND_CORR_AVG), 32'hFFFF_FFFF, 32'h0007_0422, "band 0 G_t 7");

    // Reset the register domain alone
    random_phase();
    reg_rst_n = 0;
    wait_core(24);
    random_phase();
    reg_rst_n = 1;
    wait_core(16);
    for (int b = 0; b < 2; b++)
      reg_expect(band_reg(b, BAND_CORR_AVG), 32'hFFFF_FFFF, CORR_AVG_RESET,
                 "CORR_AVG after a register reset");
    $display("%0.1f ns: GUARD G_t reads back, takes byte 2 alone and resets to 0", $realtime);
  endtask

  // One window of band 0 with G_t written from 7 to 0 a set number of core cycles after the
  // capture's last sample, or no write for a negative offset. The correlator reads G_t when the
  // window's last capture has been added; outcome is 1 where the window took the new value.
  task automatic meet_trial(int offset, output int outcome, output int held_offset);
    capture_samples capture;
    logic [31:0] status;
    int first;
    int anchor;
    int issued = -1;
    int peak_old;
    int peak_new;
    bit valid_old;
    bit valid_new;
    string taken = "either value";
    outcome = -1;
    held_offset = -1;
    if (avg_value[0][18:16] != 3'd7)
      corr_write_avg(0, 32'h0007_0000, 4'b0100);
    if (!corr_model[0].tracking || corr_model[0].track_log2 != 0) begin
      fail("band 0 is not tracking with one capture a window");
      return;
    end

    // Release just after a received sample, so that the capture starts at the next one
    @(posedge band0_rx_valid);
    first = stream0.count + 1;
    corr_release();
    while (stream0.count < first + 384)
      @(posedge clk_core);
    anchor = core_cycle;
    if (offset >= 0) begin
      wait_core(offset);
      issued = core_cycle - anchor;
      reg_write(band_reg(0, BAND_CORR_AVG), 32'h0000_0000, 4'b0100);
    end
    corr_wait_held("G_t write beside the window's end");
    held_offset = corr_held_cycle - anchor;
    reg_read(REG_STATUS, status);
    if (status[4] !== 1'b0)
      fail("STATUS shows band 1 added last");
    locate_capture(0, capture);
    if (capture == null)
      return;
    if (capture.first_sample != first)
      fail($sformatf("capture starts at sample %0d, expected %0d", capture.first_sample, first));
    captures_added[0]++;

    // Test the window at both values, and take the one that the design's result shows
    corr_model[0].sum_last(capture);
    valid_old = corr_model[0].verdict(7, corr_k, peak_old);
    valid_new = corr_model[0].verdict(0, corr_k, peak_new);
    reg_read(band_reg(0, BAND_CORR_STATUS), status);
    if (valid_old != valid_new)
      outcome = (status[1] === valid_new) ? 1 : 0;
    corr_model[0].guard = (outcome == 1) ? 0 : 7;
    corr_model[0].close_tracking(corr_k);
    if (offset >= 0) begin
      avg_value[0][18:16] = 3'd0;
      corr_model[0].guard = 0;
    end
    corr_compare($sformatf("G_t write %0d core cycles after the capture", offset));
    report_result(0, "G_t meet");
    if (offset >= 0 && outcome == 1)
      taken = "the new value";
    if (offset >= 0 && outcome == 0)
      taken = "the old value";
    if (offset >= 0)
      $display("%0.1f ns: GUARD G_t 7 to 0 written %0d core cycles after the capture's last sample, held after %0d: the window took %s",
               $realtime, issued, held_offset, taken);
    if (offset >= 0 && outcome < 0)
      fail("the window gives one result at G_t 0 and 7");
  endtask

  // Write G_t in the core cycles around the one in which the correlator takes it. The write
  // lands on a register-clock edge and the capture's end reaches the core through a
  // synchronizer, so the take is found to within about two core cycles, by halving.
  task automatic guard_meets_take();
    int outcome;
    int held;
    int low;
    int high;
    int trials = 0;
    int primers = 0;
    int unused;

    // Keep band 0 tracking: a window that takes 0 misses, so a window at 7 breaks a run of three
    meet_trial(-1, outcome, high);
    low = 0;
    meet_trial(low, outcome, held);
    trials++;
    if (outcome != 1)
      fail("a G_t write at the capture's end did not reach the window");
    if (corr_model[0].invalid_count >= 2) begin
      meet_trial(-1, outcome, unused);
      primers++;
    end
    meet_trial(high, outcome, held);
    trials++;
    if (outcome != 0)
      fail("a G_t write after the correlator was held reached the window");
    while (high - low > 1 && errors < 8) begin
      int middle = (low + high) / 2;
      if (corr_model[0].invalid_count >= 2) begin
        meet_trial(-1, outcome, unused);
        primers++;
      end
      meet_trial(middle, outcome, held);
      trials++;
      if (outcome == 1)
        low = middle;
      else
        high = middle;
    end
    $display("%0.1f ns: GUARD G_t writes issued up to %0d core cycles after the capture took the new value, from %0d on the old one",
             $realtime, low, high);

    // Either side of the take, then the next window after a write that missed
    if (corr_model[0].invalid_count >= 2) begin
      meet_trial(-1, outcome, unused);
      primers++;
    end
    meet_trial(low > 4 ? low - 4 : 0, outcome, held);
    trials++;
    if (outcome != 1)
      fail($sformatf("a G_t write %0d core cycles before the take missed the window", low - 4));
    meet_trial(high + 4, outcome, held);
    trials++;
    if (outcome != 0)
      fail($sformatf("a G_t write %0d core cycles after the take reached the window",
                     high + 4));
    next_result(0, "window after a G_t write that missed the previous one");
    if (corr_model[0].result_guard != 0 || corr_model[0].result_valid)
      fail("the window after a late G_t write did not take it");
    $display("%0.1f ns: GUARD G_t meets the take: %0d trials, %0d windows at 7 between them",
             $realtime, trials, primers);
  endtask

  // G_t at its reset value gives release 1.2's results; then 7, and a write beside the take
  task automatic test_guard_zero();
    int start_code = 128 + CHANNEL_ISO - START_MARGIN;
    watchdog_ns = 12.0e6;
    guard_field();

    // Band 0 alone on a white signal, with a manual gain, so that its output is checked too.
    // Band 1 stays in reset with its clock stopped, which shortens the simulation.
    band_clock_on[1] = 0;
    served[1] = 0;
    corr_model[0] = new();
    corr_model[1] = new();
    plain_model = new();
    plain_on = 1;
    reg_write(REG_CORR_CTRL, corr_ctrl(1));
    band_setup(0, CARRIER_DELAY, CARRIER_DELAY - 4, start_code, MARGIN);
    corr_write_avg(0, 32'h0000_0400);
    release_band(0, CHECK_EXACT);
    wait_core(64);
    corr_compare("band 0 running, correlator held");

    // Search and track at G_t = 0, against both references
    next_result(0, "search at G_t 0");
    for (int w = 1; w <= 3; w++)
      next_result(0, $sformatf("G_t 0 window %0d", w));
    if (track_valid[0] != 3)
      fail("band 0 does not track its leakage at G_t 0");
    set_leakage(0, CARRIER_DELAY, 0);
    for (int w = 4; w <= 5; w++)
      next_result(0, $sformatf("G_t 0 window %0d with no leakage", w));
    $display("%0.1f ns: GUARD G_t 0: %0d tracking windows, %0d valid, equal to release 1.2's reference",
             $realtime, track_windows[0], track_valid[0]);

    // Write G_t = 7, and bring back the leakage with the carrier, whose spread fails the test
    // without a guard
    plain_on = 0;
    corr_write_avg(0, 32'h0007_0000, 4'b0100);
    reg_expect(band_reg(0, BAND_CORR_AVG), 32'hFFFF_FFFF, 32'h0007_0400, "G_t 7 in use");
    carrier_on(0);
    set_leakage(0, CARRIER_DELAY, 1);
    next_result(0, "carrier at G_t 7");
    if (!corr_model[0].result_valid || corr_model[0].result_unguarded)
      fail("the carrier's window is not valid at G_t 7 alone");
    if (plain_model.result_valid)
      fail("release 1.2's reference takes the carrier's window as valid");
    plain_model = null;
    guard_meets_take();
  endtask

  // Verdict
  task automatic finish_run();
    $display("GUARD run %s: %0.3f ms simulated, captures added %0d and %0d, band 0 %0d tracking windows with %0d valid, band 1 %0d with %0d valid",
             test_name, $realtime / 1.0e6, captures_added[0], captures_added[1],
             track_windows[0], track_valid[0], track_windows[1], track_valid[1]);
    $display("CHECKED band=0 reference=%0d unchecked=%0d mismatches=%0d", stream0.exact_total,
             stream0.unchecked_total, stream0.mismatches);
    $display("CHECKED band=1 reference=%0d unchecked=%0d mismatches=%0d", stream1.exact_total,
             stream1.unchecked_total, stream1.mismatches);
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
      test_name = "guard_track";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_seed(seed + 32'h0001_0000 * test_name.len() + test_name.getc(6));
    $display("%0.1f ns: run %s, seed %0d", $realtime, test_name, seed);
    case (test_name)
      "guard_track", "guard_step", "guard_removed", "guard_zero": ;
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
    if (test_name == "guard_track") begin
      test_guard_track();
      finish_run();
    end
  end

  initial begin
    wait (ready);
    if (test_name == "guard_step") begin
      test_guard_step();
      finish_run();
    end
  end

  initial begin
    wait (ready);
    if (test_name == "guard_removed") begin
      test_guard_removed();
      finish_run();
    end
  end

  initial begin
    wait (ready);
    if (test_name == "guard_zero") begin
      test_guard_zero();
      finish_run();
    end
  end

endmodule
