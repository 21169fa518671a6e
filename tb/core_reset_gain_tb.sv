// Core reset gain testbench
module afc_core_reset_gain_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import afc_tb_pkg::*;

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

`ifdef SET_SYNC_LATE
  set_sync_late u_late ();
`endif

  // The streams run unchecked, so their pass-through inputs are idle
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

  // Settings: adaptation off, so that x = G r, and the correlator stopped, so that the loop
  // never moves a code
  localparam logic [31:0] ADAPT_OFF = 32'h0000_000A;
  localparam logic [31:0] CORR_STOPPED = 32'h0000_0100;
  localparam logic [31:0] LIMITS = 32'h0001_FF40;
  localparam logic [31:0] GAIN_HELD = 32'h0000_1496;
  localparam logic [31:0] GAIN_AUTOMATIC = 32'h0001_146E;

  // Gain codes: GAIN_CTRL's reset code, gain_min, the automatic write's manual code and the
  // manual code in use before each reset
  localparam int CODE_START = 'h80;
  localparam int CODE_MIN = 'h40;
  localparam int CODE_MANUAL = 'h6E;
  localparam int CODE_HELD = 'h96;

  // Classes of a transmitted sample after a reset
  localparam int CLASS_MUTED = 0;
  localparam int CLASS_MIN = 1;
  localparam int CLASS_MANUAL = 2;
  localparam int CLASS_HELD = 3;
  localparam int CLASS_OTHER = 4;
  localparam int CLASS_AMBIGUOUS = 5;
  localparam int CLASSES = 6;

  // Check stages of each band
  localparam int STAGE_START = 0;
  localparam int STAGE_PREPARE = 1;
  localparam int STAGE_HOLD = 2;
  localparam int STAGE_RESET = 3;

  // Kinds of failure, each reported once per band and counted after that
  localparam int FAULT_HELD = 0;
  localparam int FAULT_OTHER = 1;
  localparam int FAULT_MIN = 2;
  localparam int FAULT_LATE = 3;
  localparam int FAULT_LEFT = 4;
  localparam int FAULT_AMBIGUOUS = 5;
  localparam int FAULT_PREPARE = 6;
  localparam int FAULT_SETTLE = 7;
  localparam int FAULTS = 8;

  // The core's mute reaches a sample taken on the second band edge after core_rst_n falls.
  // Samples taken up to the third edge may still leave at the held code, and are not classed.
  localparam int SETTLE_EDGES = 3;

  // The first transfer after the release can carry gain_min, and the manual code follows once
  // the band has applied that one at a sample boundary and acknowledged it. The manual code is
  // then in use by the third sample after the release, so eight samples leave room for a late
  // synchronizer edge and still fail a lost transfer.
  localparam int MANUAL_BOUND = 8;
  localparam int HOLD_SAMPLES = MANUAL_BOUND + 2;

  // Samples at the held code before the automatic write
  localparam int HELD_SAMPLES = 3;

  // Least distance from the core edge that takes the release to any band edge, which keeps
  // every band edge of the crossings on the same side of its core edge for 30 core cycles
  localparam longint EDGE_GAP_PS = 500;

  // Band cycles from the planning to the first sample period that may take the reset, so that
  // band 1's samples can be moved and the automatic write reaches the core first
  localparam int PLAN_LEAD = 72;
  localparam int SAMPLE_SPACING = 32;
  localparam int LATENCY = 6;
  localparam int RING = 16;

  // Run state
  string test_name = "core_reset_gain";
  real period_ns = 8.138;
  real watchdog_ns = 1.0e6;
  int resets = 32;
  int gain_min_max = 0;
  int core_cycle = 0;
  bit summary_due = 0;

  // Clock periods and the last edge of each clock, in ps
  longint core_period_ps;
  longint band_period_ps[2];
  longint core_edge_ps = 0;
  longint band_edge_ps[2] = '{0, 0};
  int band_edges[2] = '{0, 0};

  // Take the time into a variable first. Verilator rounds $realtime to the time unit when it
  // is scaled in the same expression.
  function automatic longint now_ps();
    realtime now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  // Core clock at period_ns, with a whole number of ps in each half
  initial begin
    longint half_ps;
    clk_core = 0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.138;
    core_period_ns = period_ns;
    half_ps = longint'(period_ns * 500.0);
    core_period_ps = 2 * half_ps;
    forever
      #(real'(half_ps) / 1000.0) clk_core = ~clk_core;
  end

  // Run band 0 0.13% slower and band 1 0.19% faster than the core
  initial begin
    longint half_ps;
    clk_band0 = 0;
    #0.001;
    half_ps = longint'(period_ns * 1.0013 * 500.0);
    band_period_ps[0] = 2 * half_ps;
    #1.3;
    forever
      #(real'(half_ps) / 1000.0) clk_band0 = ~clk_band0;
  end

  initial begin
    longint half_ps;
    clk_band1 = 0;
    #0.001;
    half_ps = longint'(period_ns * 0.9981 * 500.0);
    band_period_ps[1] = 2 * half_ps;
    #2.9;
    forever
      #(real'(half_ps) / 1000.0) clk_band1 = ~clk_band1;
  end

  always @(posedge clk_core) begin
    core_cycle++;
    core_edge_ps = now_ps();
  end

  // Watchdog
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

  // Predict edges from the last one seen
  function automatic longint band_edge_time(int b, int edge_number);
    return band_edge_ps[b] + longint'(edge_number - band_edges[b]) * band_period_ps[b];
  endfunction

  function automatic int band_edge_before(int b, longint time_ps);
    return band_edges[b] + int'((time_ps - band_edge_ps[b]) / band_period_ps[b]);
  endfunction

  function automatic longint core_edge_after(longint time_ps);
    return core_edge_ps + ((time_ps - core_edge_ps) / core_period_ps + 1) * core_period_ps;
  endfunction

  // Check state of each band
  int stage[2] = '{STAGE_START, STAGE_START};
  int old_code[2] = '{CODE_START, CODE_START};
  int held_run[2] = '{0, 0};
  int fall_edge[2] = '{0, 0};
  int release_edge[2] = '{0, 0};
  bit released[2] = '{1'b0, 1'b0};
  int after_release[2] = '{0, 0};
  bit manual_reached[2] = '{1'b0, 1'b0};
  int manual_sample[2] = '{0, 0};
  int min_this_reset[2] = '{0, 0};
  int min_most[2] = '{0, 0};
  int manual_latest[2] = '{0, 0};
  int resets_done[2] = '{0, 0};
  int settle_total[2] = '{0, 0};
  int class_total[2][CLASSES];
  int fault_total[2][FAULTS];
  int phase_hits[2][SAMPLE_SPACING];
  int last_receive[2] = '{0, 0};

  // Received words by the band edge that took them
  logic [23:0] ring_word[2][RING];
  int ring_edge[2][RING];

  initial begin
    for (int b = 0; b < 2; b++) begin
      for (int c = 0; c < CLASSES; c++)
        class_total[b][c] = 0;
      for (int f = 0; f < FAULTS; f++)
        fault_total[b][f] = 0;
      for (int p = 0; p < SAMPLE_SPACING; p++)
        phase_hits[b][p] = 0;
      for (int s = 0; s < RING; s++) begin
        ring_word[b][s] = '0;
        ring_edge[b][s] = -1;
      end
    end
  end

  // Report the first failure of each kind for a band, and count the rest
  function automatic void fault(int b, int kind, string message);
    fault_total[b][kind]++;
    if (fault_total[b][kind] == 1)
      fail($sformatf("band %0d: %s", b, message));
  endfunction

  function automatic logic [23:0] gained(logic [23:0] received, int code);
    return {apply_gain(received[23:12], code), apply_gain(received[11:0], code)};
  endfunction

  // Note each band edge and the sample it takes
  function automatic void take_edge(int b, logic rx_valid, logic [23:0] word);
    band_edges[b]++;
    band_edge_ps[b] = now_ps();
    if (rx_valid === 1'b1) begin
      ring_word[b][band_edges[b] % RING] = word;
      ring_edge[b][band_edges[b] % RING] = band_edges[b];
      last_receive[b] = band_edges[b];
    end
  endfunction

  always @(posedge clk_band0)
    take_edge(0, band0_rx_valid, {band0_rx_i, band0_rx_q});

  always @(posedge clk_band1)
    take_edge(1, band1_rx_valid, {band1_rx_i, band1_rx_q});

  // Pair each transmitted sample with the received one, taken LATENCY edges before. The
  // streams check the latency and report a sample without a pair.
  function automatic void take_transmit(int b, logic [23:0] sent);
    int receive_edge = band_edges[b] + 1 - LATENCY;
    int slot = receive_edge % RING;
    if (ring_edge[b][slot] == receive_edge)
      classify(b, receive_edge, ring_word[b][slot], sent);
  endfunction

  always @(negedge clk_band0)
    if (band0_tx_valid === 1'b1)
      take_transmit(0, {band0_tx_i, band0_tx_q});

  always @(negedge clk_band1)
    if (band1_tx_valid === 1'b1)
      take_transmit(1, {band1_tx_i, band1_tx_q});

  // Class a sample by the codes that give it. A sample that two candidates give proves
  // neither: it counts as ambiguous, and fails where the held code is one of them.
  function automatic void classify(int b, int receive_edge, logic [23:0] received,
                                   logic [23:0] sent);
    bit muted = sent === '0;
    bit at_min = sent === gained(received, CODE_MIN);
    bit at_manual = sent === gained(received, CODE_MANUAL);
    bit at_held = sent === gained(received, CODE_HELD);
    bit at_old = sent === gained(received, old_code[b]);
    int fits = int'(muted) + int'(at_min) + int'(at_manual) + int'(at_held);
    int sample_class;
    string text = $sformatf("sample %h for received %h", sent, received);

    // Before the reset: the old code, then the held code alone
    if (stage[b] == STAGE_PREPARE) begin
      if (at_held && !at_old)
        held_run[b]++;
      else if (at_old && !at_held)
        held_run[b] = 0;
      else
        fault(b, FAULT_PREPARE, $sformatf("%s is neither code %0d nor the held code %0d",
                                          text, old_code[b], CODE_HELD));
      return;
    end
    if (stage[b] == STAGE_HOLD) begin
      if (!at_held || fits != 1)
        fault(b, FAULT_PREPARE,
              $sformatf("%s after the automatic write is not the held code %0d alone", text,
                        CODE_HELD));
      return;
    end
    if (stage[b] != STAGE_RESET)
      return;

    // Samples that the reset's mute may not have reached yet
    if (receive_edge <= fall_edge[b] + SETTLE_EDGES) begin
      settle_total[b]++;
      if (!muted && !at_held)
        fault(b, FAULT_SETTLE, $sformatf("%s as the reset asserts is neither muted nor at %0d",
                                         text, CODE_HELD));
      return;
    end

    if (released[b] && receive_edge > release_edge[b])
      after_release[b]++;
    if (fits == 0)
      sample_class = CLASS_OTHER;
    else if (fits > 1)
      sample_class = CLASS_AMBIGUOUS;
    else if (muted)
      sample_class = CLASS_MUTED;
    else if (at_min)
      sample_class = CLASS_MIN;
    else if (at_manual)
      sample_class = CLASS_MANUAL;
    else
      sample_class = CLASS_HELD;
    class_total[b][sample_class]++;

    case (sample_class)
      CLASS_MANUAL: begin
        if (!manual_reached[b]) begin
          manual_reached[b] = 1;
          manual_sample[b] = after_release[b];
          if (after_release[b] > manual_latest[b])
            manual_latest[b] = after_release[b];
        end
      end
      CLASS_MUTED, CLASS_MIN: begin
        if (manual_reached[b])
          fault(b, FAULT_LEFT, $sformatf("%s leaves the manual code %0d for %s", text,
                                         CODE_MANUAL, muted ? "a mute" : "gain_min"));
        if (sample_class == CLASS_MIN) begin
          min_this_reset[b]++;
          if (min_this_reset[b] > gain_min_max)
            fault(b, FAULT_MIN, $sformatf("%s is sample %0d at gain_min after the reset, %0d allowed",
                                          text, min_this_reset[b], gain_min_max));
        end
      end
      CLASS_HELD:
        fault(b, FAULT_HELD, $sformatf("%s is unmuted at the held code %0d after the core reset",
                                       text, CODE_HELD));
      CLASS_OTHER:
        fault(b, FAULT_OTHER, $sformatf("%s after the core reset fits no code and no mute",
                                        text));
      default:
        if (at_held || manual_reached[b])
          fault(b, FAULT_AMBIGUOUS,
                $sformatf("%s after the core reset fits %0d outcomes%s", text, fits,
                          at_held ? ", the held code among them" : ""));
    endcase

    if (!manual_reached[b] && after_release[b] >= MANUAL_BOUND)
      fault(b, FAULT_LATE, $sformatf("no sample at the manual code %0d within %0d samples after the release",
                                     CODE_MANUAL, MANUAL_BOUND));
  endfunction

  // Close a band's reset window when the next preparation starts
  function automatic void end_window(int b);
    if (stage[b] != STAGE_RESET)
      return;
    if (!manual_reached[b] && after_release[b] < MANUAL_BOUND)
      fault(b, FAULT_LATE, $sformatf("no sample at the manual code %0d in the %0d samples after the release",
                                     CODE_MANUAL, after_release[b]));
    if (min_this_reset[b] > min_most[b])
      min_most[b] = min_this_reset[b];
    resets_done[b]++;
    old_code[b] = CODE_MANUAL;
  endfunction

  // Register access
  task automatic reg_write(logic [15:0] addr, logic [31:0] data);
    registers::write_check(addr, data, RESP_OKAY);
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  // Fill both streams with a white signal whose components keep a magnitude of 256 to 700,
  // so that the muted, 64, 110 and 150 outputs of one sample never coincide
  task automatic load_signal();
    int unsigned state = 32'h4352_4701;
    int part[2];
    for (int n = 0; n < 2048; n++) begin
      for (int c = 0; c < 2; c++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        part[c] = 256 + int'(state % 445);
        if (state[31])
          part[c] = -part[c];
      end
      stream0.signal_mem[n] = {1'b0, 12'(part[0]), 12'(part[1])};
      stream1.signal_mem[n] = {1'b0, 12'(part[1]), 12'(-part[0])};
    end
    stream0.nsamples = 2048;
    stream1.nsamples = 2048;
    stream0.signal_level = 0;
    stream1.signal_level = 0;
  endtask

  // Power up with every reset asserted, program both bands and start them cold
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
    load_signal();
    wait_core(12);
    #(0.37 * period_ns);
    reg_rst_n = 1;
    wait_core(3);
    #(0.61 * period_ns);
    core_rst_n = 1;
    wait_core(16);
    axi.phase_check = 1;
    registers::expect_value(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "identification");
    reg_write(REG_CORR_CTRL, CORR_STOPPED);
    for (int b = 0; b < 2; b++) begin
      reg_write(band_reg(b, BAND_ADAPT), ADAPT_OFF);
      reg_write(band_reg(b, BAND_GAIN_LIMITS), LIMITS);
      registers::expect_value(band_reg(b, BAND_GAIN_LIMITS), 32'hFF_FFFF, LIMITS, "gain limits");
    end
    #(0.29 * period_ns);
    band0_rst_n = 1;
    stream0.start(CHECK_NONE, 1);
    wait_core(5);
    #(0.43 * period_ns);
    band1_rst_n = 1;
    stream1.start(CHECK_NONE, 1);
    while (!(stream0.running && stream1.running) && core_cycle < 40 * SAMPLE_SPACING)
      @(posedge clk_core);
    if (!(stream0.running && stream1.running))
      fail("the bands do not transmit after their cold start");
    $display("%0.1f ns: both bands transmit at code %0d, adaptation off, correlator stopped",
             $realtime, CODE_START);
  endtask

  // Wait until both bands meet a condition, or a number of their samples has passed
  task automatic wait_held(int limit_samples, output bit done);
    int start = core_cycle;
    done = 0;
    while (core_cycle - start < limit_samples * SAMPLE_SPACING) begin
      if (held_run[0] >= HELD_SAMPLES && held_run[1] >= HELD_SAMPLES) begin
        done = 1;
        return;
      end
      @(posedge clk_core);
    end
  endtask

  task automatic wait_window(int limit_samples);
    int start = core_cycle;
    while (core_cycle - start < limit_samples * SAMPLE_SPACING) begin
      if (after_release[0] >= HOLD_SAMPLES && after_release[1] >= HOLD_SAMPLES)
        return;
      @(posedge clk_core);
    end
  endtask

  // One reset. The core edge that takes the release lies phase0 band cycles after a sample
  // edge of band 0 and phase1 band cycles after one of band 1. Band 1's samples are moved for
  // it by one gap of up to 63 cycles while both bands still transmit at the held code. Both
  // bands' edges keep EDGE_GAP_PS from that core edge, so that zero-delay ordering never
  // decides which band edge takes a crossing.
  task automatic reset_once(int index);
    int phase0 = index % SAMPLE_SPACING;
    int phase1 = (index * 13 + 7) % SAMPLE_SPACING;
    int length = 4 + (index * 4) % 9;
    int first;
    int edge0;
    int edge1;
    int offer1;
    int earliest;
    int measured[2];
    longint edge0_ps;
    longint sample_ps;
    longint gap0;
    longint gap1;
    longint release_ps;
    longint fall_ps;
    bit planned;
    bit done;

    // Prepare: the held code in manual mode, then automatic mode with the new manual code
    for (int b = 0; b < 2; b++) begin
      end_window(b);
      stage[b] = STAGE_PREPARE;
      held_run[b] = 0;
    end
    reg_write(band_reg(0, BAND_GAIN_CTRL), GAIN_HELD);
    reg_write(band_reg(1, BAND_GAIN_CTRL), GAIN_HELD);
    wait_held(16, done);
    if (!done) begin
      fail($sformatf("reset %0d: the bands do not transmit at the held code %0d", index,
                     CODE_HELD));
      return;
    end
    stage[0] = STAGE_HOLD;
    stage[1] = STAGE_HOLD;
    reg_write(band_reg(0, BAND_GAIN_CTRL), GAIN_AUTOMATIC);
    reg_write(band_reg(1, BAND_GAIN_CTRL), GAIN_AUTOMATIC);

    // Plan just after band 1 has taken or skipped a sample, so that its stream is idle
    @(posedge clk_band1);
    #3;
    first = stream0.next_offer + 1;
    while (first < band_edges[0] + PLAN_LEAD)
      first += SAMPLE_SPACING;
    planned = 0;
    for (int attempt = 0; attempt < 16 && !planned; attempt++) begin
      edge0 = first + attempt * SAMPLE_SPACING + phase0;
      edge0_ps = band_edge_time(0, edge0);
      sample_ps = core_edge_after(edge0_ps);
      gap0 = sample_ps - edge0_ps;
      edge1 = band_edge_before(1, sample_ps);
      gap1 = sample_ps - band_edge_time(1, edge1);
      earliest = stream1.offer_edge - 1 + SAMPLE_SPACING;
      if (earliest < band_edges[1] + 2)
        earliest = band_edges[1] + 2;
      offer1 = edge1 - phase1 - 1;
      while (offer1 - SAMPLE_SPACING >= earliest)
        offer1 -= SAMPLE_SPACING;
      release_ps = edge0_ps + gap0 / 2;
      fall_ps = release_ps - longint'(length) * core_period_ps;
      planned = gap0 >= EDGE_GAP_PS && band_period_ps[0] - gap0 >= EDGE_GAP_PS &&
                gap1 >= EDGE_GAP_PS && band_period_ps[1] - gap1 >= EDGE_GAP_PS &&
                offer1 >= earliest && fall_ps > now_ps() + 32 * core_period_ps;
    end
    if (!planned) begin
      fail($sformatf("reset %0d: no sample period fits phases %0d and %0d", index, phase0,
                     phase1));
      return;
    end
    stream1.next_offer = offer1;

    // Assert the core reset for length core cycles
    #(real'(fall_ps - now_ps()) / 1000.0);
    core_rst_n = 0;
    for (int b = 0; b < 2; b++) begin
      stage[b] = STAGE_RESET;
      fall_edge[b] = band_edges[b];
      released[b] = 0;
      after_release[b] = 0;
      manual_reached[b] = 0;
      min_this_reset[b] = 0;
    end
    #(real'(release_ps - now_ps()) / 1000.0);
    if (fe_mute !== 2'b11 || fe_gain0 !== 8'(CODE_MIN) || fe_gain1 !== 8'(CODE_MIN))
      fail($sformatf("reset %0d: fe_mute %b, fe_gain0 %0d and fe_gain1 %0d in the core reset, not 11 and gain_min %0d",
                     index, fe_mute, fe_gain0, fe_gain1, CODE_MIN));
    core_rst_n = 1;
    for (int b = 0; b < 2; b++) begin
      release_edge[b] = band_edges[b];
      released[b] = 1;
    end

    // Check the phases just after the core edge that takes the release
    #(real'(sample_ps + 100 - now_ps()) / 1000.0);
    if (core_edge_ps != sample_ps)
      fail($sformatf("reset %0d: core edge at %0d ps, predicted at %0d ps", index, core_edge_ps,
                     sample_ps));
    for (int b = 0; b < 2; b++) begin
      measured[b] = band_edges[b] - last_receive[b];
      if (measured[b] >= 0 && measured[b] < SAMPLE_SPACING)
        phase_hits[b][measured[b]]++;
    end
    if (band_edges[0] != edge0 || measured[0] != phase0)
      fail($sformatf("reset %0d: band 0 at edge %0d, phase %0d, planned edge %0d, phase %0d",
                     index, band_edges[0], measured[0], edge0, phase0));
    if (band_edges[1] != edge1 || measured[1] != phase1)
      fail($sformatf("reset %0d: band 1 at edge %0d, phase %0d, planned edge %0d, phase %0d",
                     index, band_edges[1], measured[1], edge1, phase1));

    // Watch both bands for HOLD_SAMPLES samples after the release
    wait_window(HOLD_SAMPLES + 6);
    if (fe_gain0 !== 8'(CODE_MANUAL) || fe_gain1 !== 8'(CODE_MANUAL))
      fail($sformatf("reset %0d: fe_gain0 %0d and fe_gain1 %0d after the core reset, not %0d",
                     index, fe_gain0, fe_gain1, CODE_MANUAL));
    $display("%0.1f ns: RESET %0d: %0d core cycles, release %0d ps before the core edge, phases %0d and %0d; manual code from sample %0d and %0d, gain_min samples %0d and %0d",
             $realtime, index, length, sample_ps - release_ps, measured[0], measured[1],
             manual_reached[0] ? manual_sample[0] : -1, manual_reached[1] ? manual_sample[1] : -1,
             min_this_reset[0], min_this_reset[1]);
  endtask

  // Verdict
  task automatic finish_run();
    int covered;
    for (int b = 0; b < 2; b++)
      end_window(b);
    summary_due = 1;
    #1;
    $display("RUN %s: %0.3f ms simulated, %0d resets, gain_min limit %0d per reset", test_name,
             $realtime / 1.0e6, resets, gain_min_max);
    for (int b = 0; b < 2; b++) begin
      covered = 0;
      for (int p = 0; p < SAMPLE_SPACING; p++)
        if (phase_hits[b][p] > 0)
          covered++;
      $display("SUMMARY band %0d: resets %0d, samples muted %0d, gain_min %0d, manual %0d, held %0d, other %0d, ambiguous %0d, settling %0d; gain_min at most %0d per reset; manual code by sample %0d; phases %0d of %0d",
               b, resets_done[b], class_total[b][CLASS_MUTED], class_total[b][CLASS_MIN],
               class_total[b][CLASS_MANUAL], class_total[b][CLASS_HELD],
               class_total[b][CLASS_OTHER], class_total[b][CLASS_AMBIGUOUS], settle_total[b],
               min_most[b], manual_latest[b], covered, SAMPLE_SPACING);
      if (errors > 0)
        $display("FAULTS band %0d: held %0d, other %0d, gain_min %0d, late %0d, left %0d, ambiguous %0d, before the reset %0d, as it asserts %0d",
                 b, fault_total[b][FAULT_HELD], fault_total[b][FAULT_OTHER],
                 fault_total[b][FAULT_MIN], fault_total[b][FAULT_LATE], fault_total[b][FAULT_LEFT],
                 fault_total[b][FAULT_AMBIGUOUS], fault_total[b][FAULT_PREPARE],
                 fault_total[b][FAULT_SETTLE]);
      if (resets >= SAMPLE_SPACING && covered < SAMPLE_SPACING)
        fail($sformatf("band %0d: the releases reached %0d of the %0d phases", b, covered,
                       SAMPLE_SPACING));
    end
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d failed checks", errors);
    $finish;
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "core_reset_gain";
    if (!$value$plusargs("resets=%d", resets))
      resets = 32;
    if (!$value$plusargs("gain_min_max=%d", gain_min_max))
      gain_min_max = 0;
    random_seed(32'h4352_0001);
    $display("%0.1f ns: run %s, %0d resets, gain_min limit %0d", $realtime, test_name, resets,
             gain_min_max);
    if (test_name != "core_reset_gain") begin
      fail($sformatf("no run named %s", test_name));
      $display("BENCH FAIL");
      $finish;
    end
    watchdog_ns = 0.2e6 + real'(resets) * 20.0e3;
    bring_up();
    for (int index = 0; index < resets && errors < 8; index++)
      reset_once(index);
    finish_run();
  end

endmodule
