// Albiorix-AFC top-level testbench
module afc_tb;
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

  // Core cycles that a window of the correlator may take at the reset values: four captures
  // of about 14,700 each, with room for a capture that it gives up
  localparam int CORRELATION_CYCLES = 160000;

  // Run state
  string test_name = "workload";
  real period_ns = 8.138;
  real band_period_ns[2];
  real nominal_band_period[2];
  bit band_clock_on[2] = '{1'b1, 1'b1};
  real watchdog_ns = 2.0e6;
  int core_cycle = 0;
  bit traffic_on = 0;
  bit traffic_done = 1;
  int captures_checked = 0;
  bit last_cut = 0;
  logic [31:0] capture_words[512];
  logic [31:0] case_params[2][PARAM_WORDS];
  int gain_min_code[2] = '{8'h40, 8'h40};
  int manual_gain[2] = '{128, 128};

  // Front-end outputs expected, -1 where free
  bit fe_check = 0;
  int fe_gain_expect[2] = '{-1, -1};
  int fe_mute_expect[2] = '{-1, -1};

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
  // every phase; a test stops a clock by clearing band_clock_on
  initial begin
    clk_band0 = 0;
    #0.001;
    band_period_ns[0] = period_ns * 1.0013;
    nominal_band_period[0] = band_period_ns[0];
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
    nominal_band_period[1] = band_period_ns[1];
    #2.9;
    forever begin
      #(band_period_ns[1] / 2.0);
      if (band_clock_on[1])
        clk_band1 = ~clk_band1;
    end
  end

  always @(posedge clk_core)
    core_cycle++;

  // Time of each band's last clock edge
  real last_band_edge[2] = '{0.0, 0.0};

  always @(posedge clk_band0)
    last_band_edge[0] = $realtime;

  always @(posedge clk_band1)
    last_band_edge[1] = $realtime;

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

  // Check the front-end outputs against what the test expects
  always @(negedge clk_core) begin
    if (fe_check) begin
      if ($isunknown({fe_gain0, fe_gain1, fe_mute})) begin
        fail($sformatf("front-end outputs unknown: gain %h %h mute %b", fe_gain0, fe_gain1,
                       fe_mute));
        fe_check = 0;
      end
      for (int b = 0; b < 2; b++) begin
        if (fe_gain_expect[b] >= 0 && fe_gain(b) !== 8'(fe_gain_expect[b])) begin
          fail($sformatf("fe_gain%0d is %0d, expected %0d", b, fe_gain(b), fe_gain_expect[b]));
          fe_gain_expect[b] = -1;
        end
        if (fe_mute_expect[b] >= 0 && fe_mute[b] !== 1'(fe_mute_expect[b])) begin
          fail($sformatf("fe_mute[%0d] is %b, expected %0d", b, fe_mute[b], fe_mute_expect[b]));
          fe_mute_expect[b] = -1;
        end
      end
    end
  end

  function automatic logic [7:0] fe_gain(int b);
    return (b == 0) ? fe_gain0 : fe_gain1;
  endfunction

  // Register access
  task automatic reg_write(logic [15:0] addr, logic [31:0] data,
                           logic [1:0] expect_resp = RESP_OKAY);
    registers::write_check(addr, data, expect_resp);
  endtask

  task automatic reg_write_resp(logic [15:0] addr, logic [31:0] data, output logic [1:0] resp,
                                output bit cut);
    registers::write(addr, data, 4'hF, 0, resp, cut);
  endtask

  task automatic reg_read(logic [15:0] addr, output logic [31:0] data);
    registers::read_check(addr, data);
  endtask

  task automatic reg_read_resp(logic [15:0] addr, output logic [31:0] data,
                               output logic [1:0] resp, output bit cut);
    registers::read(addr, 0, data, resp, cut);
  endtask

  task automatic reg_expect(logic [15:0] addr, logic [31:0] mask, logic [31:0] value, string what);
    registers::expect_value(addr, mask, value, what);
  endtask

  task automatic expect_slverr(logic [15:0] addr, string what);
    registers::expect_slverr(addr, what);
  endtask

  task automatic read_status(int b, output logic [31:0] status);
    registers::band_status(b, status);
  endtask

  task automatic wait_state(int b, int state, int limit_cycles, string what);
    registers::wait_status(b, 0, state, limit_cycles, what);
  endtask

  task automatic wait_capture(int b, int state, int limit_cycles, string what);
    registers::wait_status(b, 1, state, limit_cycles, what);
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic wait_samples(int samples);
    wait_core(samples * 32);
  endtask

  // Stream control by band number
  task automatic stream_load(int b, string name);
    if (b == 0) begin
      stream0.load_name = name;
      stream0.load_request = 1;
      wait (!stream0.load_request);
      case_params[0] = stream0.params;
    end else begin
      stream1.load_name = name;
      stream1.load_request = 1;
      wait (!stream1.load_request);
      case_params[1] = stream1.params;
    end
  endtask

  task automatic stream_start(int b, int mode, bit cold);
    if (b == 0)
      stream0.start(mode, cold);
    else
      stream1.start(mode, cold);
  endtask

  task automatic stream_unmute_at(int b, int n);
    if (b == 0)
      stream0.unmute_at(n);
    else
      stream1.unmute_at(n);
  endtask

  task automatic stream_expect_stop(int b);
    if (b == 0)
      stream0.expect_stop();
    else
      stream1.expect_stop();
  endtask

  task automatic stream_forbid(int b);
    if (b == 0)
      stream0.forbid_tx();
    else
      stream1.forbid_tx();
  endtask

  task automatic stream_mode(int b, int mode);
    if (b == 0)
      stream0.mode = mode;
    else
      stream1.mode = mode;
  endtask

  // Gain expected through the loop, up to two others allowed, and the mute
  task automatic stream_pass(int b, int gain, int alt_a, int alt_b, bit allowed, bit required);
    pass_gain[b] = gain;
    pass_alt[b] = '{alt_a, alt_b};
    mute_allowed[b] = allowed;
    mute_required[b] = required;
  endtask

  task automatic stream_spacing(int b, int low, int high);
    if (b == 0) begin
      stream0.spacing_min = low;
      stream0.spacing_max = high;
    end else begin
      stream1.spacing_min = low;
      stream1.spacing_max = high;
    end
  endtask

  // Received (0) or transmitted (1) word of a sample since the stream's start
  function automatic logic [23:0] log_word(int b, bit transmitted, int n);
    if (b == 0)
      return transmitted ? stream0.tx_log[n % 4096] : stream0.rx_log[n % 4096];
    return transmitted ? stream1.tx_log[n % 4096] : stream1.rx_log[n % 4096];
  endfunction

  function automatic int stream_count(int b);
    return (b == 0) ? stream0.count : stream1.count;
  endfunction

  function automatic bit stream_running(int b);
    return (b == 0) ? stream0.running : stream1.running;
  endfunction

  function automatic int stream_exact(int b);
    return (b == 0) ? stream0.exact_total : stream1.exact_total;
  endfunction

  function automatic bit stream_known(int b);
    return (b == 0) ? stream0.reference_known : stream1.reference_known;
  endfunction

  function automatic int stream_nsamples(int b);
    return (b == 0) ? stream0.nsamples : stream1.nsamples;
  endfunction

  function automatic logic [31:0] stream_param(int b, int index);
    return case_params[b][index];
  endfunction

  function automatic int stream_find_capture(int b, int first);
    return (b == 0) ? stream0.find_capture(capture_words, first) :
                      stream1.find_capture(capture_words, first);
  endfunction

  // Wait until a stream counts n samples since its start
  task automatic wait_count(int b, int n, int limit_samples);
    int start = core_cycle;
    while (stream_count(b) < n) begin
      @(posedge clk_core);
      if (core_cycle - start > limit_samples * 34) begin
        fail($sformatf("band %0d reached sample %0d, not %0d", b, stream_count(b), n));
        return;
      end
    end
  endtask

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

  task automatic set_band_reset(int b, logic level);
    if (b == 0)
      band0_rst_n = level;
    else
      band1_rst_n = level;
  endtask

  // Wait a random part of a core cycle, so that resets change at any phase
  task automatic random_phase();
    #(real'(random_range(1, 8000)) * period_ns / 8000.0);
  endtask

  // Settle a front-end output on its expected value, then hold it there
  task automatic settle_fe_gain(int b, int value, int limit_cycles, string what);
    fe_gain_expect[b] = -1;
    for (int i = 0; i < limit_cycles; i++) begin
      @(negedge clk_core);
      if (fe_gain(b) === 8'(value)) begin
        fe_gain_expect[b] = value;
        return;
      end
    end
    fail($sformatf("%s: fe_gain%0d is %0d, not %0d, after %0d core cycles", what, b, fe_gain(b),
                   value, limit_cycles));
  endtask

  task automatic settle_fe_mute(int b, int value, int limit_cycles, string what);
    fe_mute_expect[b] = -1;
    for (int i = 0; i < limit_cycles; i++) begin
      @(negedge clk_core);
      if (fe_mute[b] === 1'(value)) begin
        fe_mute_expect[b] = value;
        return;
      end
    end
    fail($sformatf("%s: fe_mute[%0d] is %b, not %0d, after %0d core cycles", what, b, fe_mute[b],
                   value, limit_cycles));
  endtask

  // Program a band's registers from its case
  task automatic configure_band(int b, bit pass_through);
    logic [31:0] adapt;
    logic [31:0] osc_ctrl;
    adapt = case_params[b][P_MU] | ((pass_through ? 0 : case_params[b][P_ADAPT]) << 8);
    osc_ctrl = case_params[b][P_CKPT_LOG2] |
               ((pass_through ? 0 : case_params[b][P_DET_ENABLE]) << 8) |
               (case_params[b][P_STOP_ON_OSC] << 9);
    manual_gain[b] = int'(case_params[b][P_GAIN]);
    registers::configure(b, case_params[b][P_DELAY], adapt, manual_gain[b] | (32'd27 << 8),
                         case_params[b][P_OSC_THRESH], osc_ctrl);
    stream_pass(b, manual_gain[b], -1, -1, 0, 0);
  endtask

  // Release a band's port reset at a random phase and start its stream cold
  task automatic release_band(int b, int mode);
    fe_mute_expect[b] = -1;
    fe_gain_expect[b] = -1;
    random_phase();
    set_band_reset(b, 1'b1);
    stream_start(b, mode, 1);
  endtask

  // Check what a band's port reset shows at the ports and registers
  task automatic check_band_in_reset(int b);
    logic [31:0] data;
    if (fe_mute[b] !== 1'b1)
      fail($sformatf("fe_mute[%0d] is %b during the band's port reset", b, fe_mute[b]));
    reg_write(band_reg(b, BAND_CMD), CMD_UNMUTE, RESP_SLVERR);
    expect_slverr(capture_addr(b, random_range(0, 511)), "capture read in the band's reset");
    reg_read(band_reg(b, BAND_STATUS), data);
    if (data[2:0] !== 3'(STATE_RESET))
      fail($sformatf("band %0d state %0d during its port reset", b, data[2:0]));
  endtask

  // Check a band's start type and base bit soon after it transmits
  task automatic check_start(int b, int cold, int base, string what);
    logic [31:0] status;
    read_status(b, status);
    if (status[2:0] !== 3'(STATE_RUNNING))
      fail($sformatf("band %0d %s: state %0d, not running", b, what, status[2:0]));
    if (cold >= 0 && status[5] !== 1'(cold))
      fail($sformatf("band %0d %s: start type %s, expected %s", b, what,
                     status[5] ? "cold" : "warm", cold ? "cold" : "warm"));
    if (base >= 0 && status[4] !== 1'(base))
      fail($sformatf("band %0d %s: base bit %b, expected %0d", b, what, status[4], base));
  endtask

  // Read a whole capture; ok is 0 if any word ends with SLVERR
  task automatic read_capture(int b, output bit ok);
    logic [31:0] data;
    logic [1:0] resp;
    ok = 1;
    for (int w = 0; w < 512; w++) begin
      reg_read_resp(capture_addr(b, w), data, resp, last_cut);
      if (resp !== RESP_OKAY) begin
        ok = 0;
        return;
      end
      capture_words[w] = data;
    end
  endtask

  // Read a done capture and find it in the samples the band sent and took
  task automatic check_capture(int b, int first, int last, string what);
    bit ok;
    int n0;
    read_capture(b, ok);
    if (!ok) begin
      fail($sformatf("band %0d %s: capture read ended with SLVERR", b, what));
      return;
    end
    n0 = stream_find_capture(b, first);
    if (n0 < 0)
      fail($sformatf("band %0d %s: capture matches no 384 samples from sample %0d", b, what,
                     first));
    else if (last >= 0 && n0 > last)
      fail($sformatf("band %0d %s: capture starts at sample %0d, expected %0d to %0d", b, what,
                     n0, first, last));
    else begin
      captures_checked++;
      $display("%0.1f ns: band %0d capture starts at sample %0d and matches", $realtime, b, n0);
    end
  endtask

  // Read the first words of a done capture and check where it starts
  task automatic check_capture_start(int b, int first, int last, string what);
    logic [31:0] data;
    logic [1:0] resp;
    int n0;
    for (int w = 0; w < 16; w++) begin
      reg_read_resp(capture_addr(b, w), data, resp, last_cut);
      if (resp !== RESP_OKAY) begin
        fail($sformatf("band %0d %s: capture read ended with %b", b, what, resp));
        return;
      end
      capture_words[w] = data;
    end
    n0 = (b == 0) ? stream0.find_capture_start(capture_words, 16, first, last) :
                    stream1.find_capture_start(capture_words, 16, first, last);
    if (n0 < 0)
      fail($sformatf("band %0d %s: capture does not start at samples %0d to %0d", b, what,
                     first, last));
    else
      $display("%0.1f ns: band %0d capture starts at sample %0d", $realtime, b, n0);
  endtask

  // Check that a band runs its whole case bit for bit
  task automatic require_exact(int b, int samples, string what);
    if (samples <= 0 || stream_exact(b) < samples)
      fail($sformatf("band %0d %s: %0d samples compared with the model, %0d expected", b, what,
                     stream_exact(b), samples));
    else
      $display("%0.1f ns: band %0d %s: %0d samples equal the model", $realtime, b, what,
               stream_exact(b));
  endtask

  // Keep the register port busy beside a test
  task automatic traffic(bit read_captures);
    logic [31:0] data;
    logic [1:0] resp;
    bit ok;
    int last_capture[2] = '{-1, -1};
    traffic_done = 0;
    while (traffic_on) begin
      for (int b = 0; b < 2 && traffic_on; b++) begin
        reg_read_resp(band_reg(b, BAND_STATUS), data, resp, last_cut);
        if (!last_cut && resp === RESP_OKAY && stream_running(b) &&
            data[2:0] !== 3'(STATE_RUNNING))
          fail($sformatf("band %0d state %0d while it transmits", b, data[2:0]));

        // Read each new done capture once. Hold the correlator meanwhile, because it adds a
        // capture in less time than the 512 reads take and then arms the next one.
        if (traffic_on && read_captures && !last_cut && resp === RESP_OKAY &&
            data[7:6] == 2'(CAPTURE_DONE) && stream_count(b) != last_capture[b]) begin
          last_capture[b] = stream_count(b);
          reg_write(REG_CORR_CTRL, CORR_CTRL_RESET | 32'h2);
          read_capture(b, ok);
          reg_write(REG_CORR_CTRL, CORR_CTRL_RESET);
          if (ok) begin
            if (stream_find_capture(b, 0) < 0)
              fail($sformatf("band %0d capture matches none of its samples", b));
            else begin
              captures_checked++;
              $display("%0.1f ns: band %0d capture read and matched", $realtime, b);
            end
          end else begin
            read_status(b, data);
            if (data[7:6] == 2'(CAPTURE_DONE))
              fail($sformatf("band %0d capture read ended with SLVERR while done", b));
          end
        end
        if (!traffic_on)
          break;
        reg_read_resp(band_reg(b, BAND_ESTIMATE), data, resp, last_cut);
        if (!traffic_on)
          break;
        reg_read_resp(band_reg(b, BAND_GAIN), data, resp, last_cut);
        if (!last_cut && resp === RESP_OKAY && stream_running(b) &&
            data[7:0] !== 8'(manual_gain[b]))
          fail($sformatf("band %0d GAIN reads %0d, manual code %0d", b, data[7:0],
                         manual_gain[b]));
        if (!traffic_on)
          break;
        reg_write(band_reg(b, BAND_GAIN_CTRL), manual_gain[b] | (32'd27 << 8));
      end
      if (traffic_on)
        reg_read(REG_STATUS, data);
      wait_core(random_range(0, 24));
    end
    traffic_done = 1;
  endtask

  task automatic stop_traffic();
    traffic_on = 0;
    while (!traffic_done)
      @(posedge clk_core);
  endtask

  // Power up with every reset asserted
  task automatic bring_up();
    // Give every reset a falling edge, so that it acts from any start state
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
    fe_check = 1;
    settle_fe_mute(0, 1, 16, "band 0 in reset");
    settle_fe_mute(1, 1, 16, "band 1 in reset");
    $display("%0.1f ns: core and register domains out of reset", $realtime);
  endtask

  // Start band 1 a little after band 0
  task automatic start_bands(int mode0, int mode1);
    fork
      release_band(0, mode0);
      begin
        wait_core(random_range(20, 200));
        release_band(1, mode1);
      end
    join
    wait_running(0);
    wait_running(1);
  endtask

  // Power workload
  task automatic test_workload();
    int total = 850;
    watchdog_ns = 1.2e6;
    stream_load(0, "workload_b0");
    stream_load(1, "workload_b1");
    configure_band(0, 0);
    configure_band(1, 0);
    start_bands(CHECK_EXACT, CHECK_EXACT);
    settle_fe_gain(0, manual_gain[0], 64, "workload");
    settle_fe_gain(1, manual_gain[1], 64, "workload");
    settle_fe_mute(0, 0, 64, "workload");
    settle_fe_mute(1, 0, 64, "workload");

    // Keep the register port, the correlator and both bands busy
    axi.random_ready = 1;
    traffic_on = 1;
    fork
      traffic(1);
    join_none
    wait_count(0, stream0.nsamples, stream0.nsamples + 80);
    wait_count(1, stream1.nsamples, stream1.nsamples + 80);
    require_exact(0, stream0.nsamples, "workload");
    require_exact(1, stream1.nsamples, "workload");
    $display("%0.1f ns: cases done, both bands keep running with the correlator", $realtime);
    wait_count(0, total, total);
    wait_count(1, total, total);
    stop_traffic();
    axi.random_ready = 0;
    if (captures_checked == 0)
      fail("no capture was done and read in the workload");
    $display("FIGURE sample_period_cycles %0d",
             (stream0.max_interval > stream1.max_interval) ? stream0.max_interval :
                                                             stream1.max_interval);
    if (stream0.max_interval > 32 || stream1.max_interval > 32)
      fail("a band needed more than 32 cycles per sample");
  endtask

  // Stop a band by command, and check that it stops with the reference's base bit
  task automatic graceful_stop(int b, output int base);
    logic [31:0] status;
    int expected;
    stream_expect_stop(b);
    fe_mute_expect[b] = -1;
    fe_gain_expect[b] = -1;
    fork
      watch_stop_report(b);
    join_none
    reg_write(band_reg(b, BAND_CMD), CMD_STOP);
    wait_state(b, STATE_STOPPED, 20 * 34, "after a stop command");
    stream_forbid(b);
    check_stop_report(b);
    read_status(b, status);
    base = status[4];
    expected = (b == 0) ? stream0.reference.base : stream1.reference.base;
    if (stream_known(b) && base != expected)
      fail($sformatf("band %0d stopped with base bit %0d, the reference with %0d", b, base,
                     expected));
    $display("%0.1f ns: band %0d stopped by command after sample %0d, base bit %0d", $realtime,
             b, stream_count(b) - 1, base);
  endtask

  // Restart a band by command; cold is -1 where either start type is accepted, which the
  // reference cannot follow
  task automatic restart_command(int b, int mode, int cold, int base);
    logic [31:0] status;
    if (cold < 0 && mode == CHECK_EXACT)
      fail("an exact check needs the start type");
    reg_write(band_reg(b, BAND_CMD), CMD_RESTART);
    stream_start(b, mode, cold == 1);
    wait_running(b);
    read_status(b, status);
    if (cold < 0) begin
      $display("%0.1f ns: band %0d restarted %s by command", $realtime, b,
               status[5] ? "cold" : "warm");
      if (status[5] === 1'b1)
        base = 0;
    end else
      $display("%0.1f ns: band %0d restarted by command", $realtime, b);
    check_start(b, cold, (cold == 1) ? 0 : base, "after a restart command");
  endtask

  // Reset a band through its port for longer than the loss timeout
  task automatic port_reset(int b, int cycles);
    stream_expect_stop(b);
    fe_mute_expect[b] = -1;
    fe_gain_expect[b] = -1;
    random_phase();
    set_band_reset(b, 1'b0);
    wait_core(24);
    check_band_in_reset(b);
    wait_core(cycles - 24);
    release_band(b, CHECK_EXACT);
    wait_running(b);
    check_start(b, 1, 0, "after a port reset");
  endtask

  // Stop a band's clock, then let it restart cold
  task automatic clock_loss(int b, int cycles);
    logic [31:0] status;
    stream_expect_stop(b);
    fe_mute_expect[b] = -1;
    fe_gain_expect[b] = -1;
    band_clock_on[b] = 0;
    wait_core(56);
    read_status(b, status);
    if (status[2:0] !== 3'(STATE_LOST))
      fail($sformatf("band %0d state %0d with its clock stopped, not lost", b, status[2:0]));
    reg_write(band_reg(b, BAND_CMD), CMD_UNMUTE, RESP_SLVERR);
    wait_core(cycles - 56 - 12);

    // Return the clock at a third of its rate first. Its heartbeat then changes only every
    // 12 core cycles, so the band must stay lost.
    band_period_ns[b] = 3.0 * nominal_band_period[b];
    band_clock_on[b] = 1;
    wait_core(240);
    read_status(b, status);
    if (status[2:0] !== 3'(STATE_LOST))
      fail($sformatf("band %0d state %0d with its clock back at a third of its rate, not lost",
                     b, status[2:0]));
    band_period_ns[b] = nominal_band_period[b];
    stream_start(b, CHECK_EXACT, 1);
    wait_running(b);
    check_start(b, 1, 0, "after a clock loss");
  endtask

  // Wait for the next checkpoint pass of a running band
  task automatic wait_checkpoint(int b);
    int log2 = (b == 0) ? stream0.reference.ckpt_log2 : stream1.reference.ckpt_log2;
    int period = 1 << log2;
    int target = ((stream_count(b) - 1) / period + 1) * period + 1;
    if (log2 == 0) begin
      fail($sformatf("band %0d case has no checkpoints", b));
      return;
    end
    wait_count(b, target, period + 8);
  endtask

  // Wait a random number of band cycles, as the band clock runs
  task automatic wait_band_cycles(int b, int cycles);
    if (b == 0)
      repeat (cycles) @(posedge clk_band0);
    else
      repeat (cycles) @(posedge clk_band1);
  endtask

  // Stop-restart records. A stop runs from its first action to the restarted band's first
  // exact sample, and the other band's samples compared in that time show it kept running.
  int stop_count[2] = '{0, 0};
  int abrupt_count[2] = '{0, 0};
  int stop_begin_cycle = 0;
  int stop_begin_other = 0;

  task automatic stop_begins(int b);
    stop_begin_cycle = core_cycle;
    stop_begin_other = stream_exact(1 - b);
  endtask

  task automatic stop_ends(int b, string kind, string restart);
    bit cold = (b == 0) ? stream0.last_start_cold : stream1.last_start_cold;
    int samples = (b == 0) ? stream0.last_restart : stream1.last_restart;
    stop_count[b]++;
    if (kind == "abrupt")
      abrupt_count[b]++;
    $display("STOP band=%0d number=%0d kind=%s restart=%s start=%s restart_samples=%0d cycles=%0d other_exact=%0d",
             b, stop_count[b], kind, restart, cold ? "cold" : "warm", samples,
             core_cycle - stop_begin_cycle, stream_exact(1 - b) - stop_begin_other);
  endtask

  // One stop of band b. Slots 0 and 3 stop by command, restart warm and then lose the clock,
  // slots 1 and 4 stop by command and restart by a port reset, and slots 2 and 5 lose the
  // clock with a port reset over its return or ending before it.
  task automatic stop_event(int b, int slot);
    int base;
    logic [31:0] status;

    // Let the taps adapt well away from zero before a stop that restarts warm
    if (slot == 0 || slot == 3)
      wait_count(b, 128, 136);

    // Stop by command
    stop_begins(b);
    if (slot != 2 && slot != 5) begin
      graceful_stop(b, base);
      wait_samples(random_range(1, 3));
    end

    // Interrupt the clock of the stopped band
    if (slot == 0) begin
      band_clock_on[b] = 0;
      wait_core(random_range(80, 200));
      band_clock_on[b] = 1;
      $display("%0.1f ns: band %0d clock back while stopped", $realtime, b);
      wait_samples(16);
      read_status(b, status);
      if (status[2:0] == 3'(STATE_RUNNING))
        fail($sformatf("band %0d runs after a clock loss while stopped", b));
    end

    // Restart warm, then lose the clock mid-pass or mid-capture. The history starts from zeros,
    // so the kept taps show in the output only from sample D on, and the band runs past it.
    if (slot == 0 || slot == 3) begin
      restart_command(b, CHECK_EXACT, 0, base);
      stop_ends(b, "graceful", "command");
      if (slot == 3) begin
        reg_write(band_reg(b, BAND_CMD), CMD_ARM);
        wait_samples(random_range(70, 100));
        read_status(b, status);
        if (status[7:6] !== 2'(CAPTURE_ARMED))
          fail($sformatf("band %0d capture state %0d after an arm command", b, status[7:6]));
      end else
        wait_samples(random_range(70, 100));
      wait_band_cycles(b, random_range(0, 31));
      stop_begins(b);
      clock_loss(b, random_range(90, 300));
      stop_ends(b, "abrupt", "clock_return");
    end

    // Restart by a port reset
    if (slot == 1 || slot == 4) begin
      port_reset(b, random_range(100, 300));
      stop_ends(b, "graceful", "port_reset");
    end

    // Lose the clock mid-transfer or mid-checkpoint
    if (slot == 2 || slot == 5) begin
      if (slot == 2) begin
        reg_write(band_reg(b, BAND_GAIN_CTRL), manual_gain[b] | (32'd27 << 8));
        wait_core(random_range(0, 6));
      end else begin
        wait_checkpoint(b);
        wait_band_cycles(b, random_range(2, 20));
      end
      stream_expect_stop(b);
      fe_mute_expect[b] = -1;
      fe_gain_expect[b] = -1;
      stop_begins(b);
      band_clock_on[b] = 0;
      $display("%0.1f ns: band %0d clock stopped %s", $realtime, b,
               slot == 2 ? "after a settings write" : "in a checkpoint pass");
      wait_core(random_range(10, 100));
      random_phase();
      set_band_reset(b, 1'b0);
      wait_core(24);
      check_band_in_reset(b);
      wait_core(random_range(60, 180));

      // Return the clock under the reset or after it
      if (slot == 2) begin
        band_clock_on[b] = 1;
        wait_core(random_range(100, 200));
        random_phase();
        set_band_reset(b, 1'b1);
      end else begin
        random_phase();
        set_band_reset(b, 1'b1);
        wait_core(random_range(60, 120));
        band_clock_on[b] = 1;
      end
      stream_start(b, CHECK_EXACT, 1);
      wait_running(b);
      stop_ends(b, "abrupt", "port_reset");
      check_start(b, 1, 0, "after a port reset over a clock loss");
    end
  endtask

  // Eight stops per band, interleaved, half of them abrupt
  task automatic test_stop_restart();
    int start;
    watchdog_ns = 1.5e6;
    stream_load(0, "long_b0");
    stream_load(1, "long_b1");
    configure_band(0, 0);
    configure_band(1, 0);

    // Checkpoint every 32 samples, so that graceful stops leave either base bit and two
    // different halves for the warm starts
    for (int b = 0; b < 2; b++) begin
      reg_write(band_reg(b, BAND_OSC_CTRL), 32'd5 | (case_params[b][P_DET_ENABLE] << 8) |
                                            (case_params[b][P_STOP_ON_OSC] << 9));
      if (b == 0)
        stream0.ckpt_log2_override = 5;
      else
        stream1.ckpt_log2_override = 5;
    end
    start = core_cycle;
    start_bands(CHECK_EXACT, CHECK_EXACT);
    for (int slot = 0; slot < 6; slot++) begin
      for (int b = 0; b < 2; b++) begin
        $display("%0.1f ns: stop-restart event %0d of band %0d", $realtime, slot, b);
        stop_event(b, slot);
        wait_samples(random_range(3, 8));
      end
    end
    wait_samples(4);
    require_exact(0, 20, "stop-restart");
    require_exact(1, 20, "stop-restart");
    $display("%0.1f ns: stop-restart run took %0d core cycles", $realtime, core_cycle - start);
    $display("RUN cycles=%0d", core_cycle - start);
    if (core_cycle - start >= 50000)
      fail($sformatf("stop-restart run took %0d core cycles, not under 50,000",
                     core_cycle - start));
    for (int b = 0; b < 2; b++)
      if (stop_count[b] != 8 || abrupt_count[b] != 4)
        fail($sformatf("band %0d made %0d stops, %0d of them abrupt, not 8 and 4", b,
                       stop_count[b], abrupt_count[b]));
  endtask

  // Core reset alone, both bands in pass-through
  task automatic test_reset_core();
    logic [31:0] data;
    logic [1:0] resp;
    int lengths[3] = '{6, 150, 700};
    int new_gain[2];
    int old_gain[2];
    int reads;
    int reset_start;
    int changes;
    int settled_gain[2];
    watchdog_ns = 1.5e6;
    stream_load(0, "workload_b0");
    stream_load(1, "workload_b1");
    configure_band(0, 1);
    configure_band(1, 1);
    gain_min_code = '{8'h48, 8'h50};
    reg_write(band_reg(0, BAND_GAIN_LIMITS), 32'h0002_FF48);
    reg_write(band_reg(1, BAND_GAIN_LIMITS), 32'h0002_FF50);
    start_bands(CHECK_PASS, CHECK_PASS);
    settle_fe_gain(0, manual_gain[0], 64, "core reset run");
    settle_fe_gain(1, manual_gain[1], 64, "core reset run");
    settle_fe_mute(0, 0, 64, "core reset run");
    settle_fe_mute(1, 0, 64, "core reset run");

    for (int round = 0; round < 3; round++) begin
      // Send one or two gain codes, so the crossing toggles stand at either parity
      changes = random_range(1, 2);
      settled_gain = manual_gain;
      for (int change = 0; change < changes; change++) begin
        for (int b = 0; b < 2; b++) begin
          old_gain[b] = manual_gain[b];
          manual_gain[b] = random_range('h70, 'h90);
          fe_gain_expect[b] = -1;
          stream_pass(b, manual_gain[b], old_gain[b], settled_gain[b], 0, 0);
          reg_write(band_reg(b, BAND_GAIN_CTRL), manual_gain[b] | (32'd27 << 8));
        end
        wait_samples(random_range(0, 3));
      end
      wait_samples(4);
      for (int b = 0; b < 2; b++) begin
        stream_pass(b, manual_gain[b], -1, -1, 0, 0);
        settle_fe_gain(b, manual_gain[b], 64, "gain change");
      end

      // Reset the core in mid-traffic
      $display("%0.1f ns: core reset of %0d core cycles", $realtime, lengths[round]);
      reg_write(band_reg(0, BAND_CMD), CMD_ARM);
      for (int b = 0; b < 2; b++) begin
        fe_gain_expect[b] = -1;
        fe_mute_expect[b] = -1;
        old_gain[b] = manual_gain[b];
        stream_pass(b, manual_gain[b], gain_min_code[b], -1, 1, 0);
      end
      random_phase();
      core_rst_n = 0;
      reset_start = core_cycle;
      wait_core(2);
      if (fe_mute !== 2'b11)
        fail($sformatf("fe_mute is %b during the core reset", fe_mute));
      for (int b = 0; b < 2; b++)
        if (fe_gain(b) !== 8'(gain_min_code[b]))
          fail($sformatf("fe_gain%0d is %0d during the core reset, minimum %0d", b, fe_gain(b),
                         gain_min_code[b]));
      if (lengths[round] > 100) begin
        fe_mute_expect = '{1, 1};
        fe_gain_expect[0] = gain_min_code[0];
        fe_gain_expect[1] = gain_min_code[1];
        expect_slverr(REG_STATUS, "STATUS during the core reset");
        expect_slverr(band_reg(0, BAND_GAIN), "GAIN during the core reset");
        expect_slverr(band_reg(1, BAND_ESTIMATE), "ESTIMATE during the core reset");
        expect_slverr(capture_addr(round % 2, random_range(0, 511)),
                      "capture during the core reset");
        reg_expect(band_reg(1, BAND_GAIN_LIMITS), 32'hFFFFFF, 32'h0002_FF50,
                   "register file during the core reset");
        reg_expect(band_reg(0, BAND_STATUS), 32'hC7, STATE_RUNNING,
                   "band status during the core reset");

        // Expect zeros while the core is in reset
        wait_samples(2);
        stream_pass(0, manual_gain[0], -1, -1, 0, 1);
        stream_pass(1, manual_gain[1], -1, -1, 0, 1);

        // Write new gain codes during the reset
        for (int b = 0; b < 2; b++) begin
          new_gain[b] = random_range('h70, 'h90);
          stream_pass(b, manual_gain[b], gain_min_code[b], new_gain[b], 1, 0);
          reg_write(band_reg(b, BAND_GAIN_CTRL), new_gain[b] | (32'd27 << 8));
        end
      end else
        new_gain = manual_gain;
      while (core_cycle - reset_start < lengths[round])
        @(posedge clk_core);

      // Access STATUS back to back from the release
      fe_mute_expect = '{-1, -1};
      fe_gain_expect = '{-1, -1};
      random_phase();
      core_rst_n = 1;
      reads = 0;
      do begin
        reg_read_resp(REG_STATUS, data, resp, last_cut);
        reads++;
      end while (resp !== RESP_OKAY && reads < 12);
      if (resp !== RESP_OKAY)
        fail("STATUS still ends with SLVERR after the core reset");
      else if (data[2] !== 1'b0)
        fail("STATUS shows the core in reset after it");
      $display("%0.1f ns: STATUS answers after %0d reads from the core reset's release",
               $realtime, reads);
      for (int b = 0; b < 2; b++) begin
        read_status(b, data);
        if (data[7:6] == 2'(CAPTURE_DONE))
          fail($sformatf("band %0d capture done right after the core reset", b));
      end

      // Check that each band applies the new gain
      for (int b = 0; b < 2; b++) begin
        manual_gain[b] = new_gain[b];
        stream_pass(b, manual_gain[b], old_gain[b], gain_min_code[b], 1, 0);
      end
      settle_fe_gain(0, manual_gain[0], 200, "after the core reset");
      settle_fe_gain(1, manual_gain[1], 200, "after the core reset");
      settle_fe_mute(0, 0, 200, "after the core reset");
      settle_fe_mute(1, 0, 200, "after the core reset");
      wait_samples(6);
      stream_pass(0, manual_gain[0], -1, -1, 0, 0);
      stream_pass(1, manual_gain[1], -1, -1, 0, 0);
      wait_samples(random_range(4, 10));
    end

    // Mute band 0 by software
    stream_pass(0, manual_gain[0], -1, -1, 1, 0);
    reg_write(REG_MUTE_CTRL, 32'h1);
    settle_fe_mute(0, 1, 64, "software mute");
    wait_samples(3);
    stream_pass(0, manual_gain[0], -1, -1, 0, 1);
    reg_expect(REG_STATUS, 32'h3, 32'h1, "front-end mute in force");
    wait_samples(4);
    stream_pass(0, manual_gain[0], -1, -1, 1, 0);
    reg_write(REG_MUTE_CTRL, 32'h0);
    settle_fe_mute(0, 0, 64, "software unmute");
    wait_samples(3);
    stream_pass(0, manual_gain[0], -1, -1, 0, 0);
    wait_samples(4);

    // Mute both bands by the front end's request
    stream_pass(0, manual_gain[0], -1, -1, 1, 0);
    stream_pass(1, manual_gain[1], -1, -1, 1, 0);
    random_phase();
    fe_mute_req = 1;
    settle_fe_mute(0, 1, 16, "mute request");
    settle_fe_mute(1, 1, 16, "mute request");
    wait_samples(3);
    stream_pass(0, manual_gain[0], -1, -1, 0, 1);
    stream_pass(1, manual_gain[1], -1, -1, 0, 1);
    wait_samples(4);
    stream_pass(0, manual_gain[0], -1, -1, 1, 0);
    stream_pass(1, manual_gain[1], -1, -1, 1, 0);
    random_phase();
    fe_mute_req = 0;
    settle_fe_mute(0, 0, 64, "mute request released");
    settle_fe_mute(1, 0, 64, "mute request released");
    wait_samples(3);
    stream_pass(0, manual_gain[0], -1, -1, 0, 0);
    stream_pass(1, manual_gain[1], -1, -1, 0, 0);
    wait_samples(4);
    mute_request_edges();

    // Lose band 1's clock during a long core reset
    $display("%0.1f ns: band 1 clock lost during a long core reset", $realtime);
    fe_mute_expect = '{-1, -1};
    fe_gain_expect = '{-1, -1};
    stream_pass(0, manual_gain[0], gain_min_code[0], -1, 1, 0);
    stream_pass(1, manual_gain[1], gain_min_code[1], -1, 1, 0);
    random_phase();
    core_rst_n = 0;
    wait_samples(2);
    stream_pass(0, manual_gain[0], -1, -1, 0, 1);
    stream_pass(1, manual_gain[1], -1, -1, 0, 1);
    wait_core(random_range(0, 250));
    stream_expect_stop(1);
    band_clock_on[1] = 0;
    wait_core(random_range(100, 200));
    band_clock_on[1] = 1;
    stream_start(1, CHECK_PASS, 1);
    wait_running(1);
    wait_samples(8);
    stream_pass(0, manual_gain[0], gain_min_code[0], -1, 1, 0);
    stream_pass(1, manual_gain[1], gain_min_code[1], -1, 1, 0);
    random_phase();
    core_rst_n = 1;
    settle_fe_gain(0, manual_gain[0], 200, "after the long core reset");
    settle_fe_gain(1, manual_gain[1], 200, "after the long core reset");
    wait_samples(6);
    stream_pass(0, manual_gain[0], -1, -1, 0, 0);
    stream_pass(1, manual_gain[1], -1, -1, 0, 0);
    wait_samples(8);
    detector_behind_transfer(0);
    if (stream0.pass_total < 100 || stream1.pass_total < 100)
      fail("too few samples checked through the loop gain");
  endtask

  // Enable the detector, with a threshold it exceeds, while a gain transfer is in flight.
  // The enable may only follow in the next transfer, which leaves once the first has been
  // applied at its sample n. The detector then trips at sample n + 1 at the earliest and
  // mutes from n + 2, three samples after the last one with the old gain. Samples are spaced
  // 96 cycles apart to keep the first transfer in flight while the enable is written.
  task automatic detector_behind_transfer(int b);
    int old_gain = manual_gain[b];
    int start;
    int last_old = -1;
    int first_muted = -1;
    logic [23:0] rx;
    logic [23:0] tx;
    logic [23:0] with_old;
    logic [23:0] with_new;
    reg_write(band_reg(b, BAND_OSC_THRESH), 32'h100);
    stream_spacing(b, 96, 96);
    wait_count(b, stream_count(b) + 4, 16);

    // Change the gain just after a received sample, then enable the detector once the new
    // code shows at the front end
    if (b == 0)
      @(posedge band0_rx_valid);
    else
      @(posedge band1_rx_valid);
    start = stream_count(b);
    manual_gain[b] = old_gain + 3;
    stream_pass(b, manual_gain[b], old_gain, -1, 1, 0);
    reg_write(band_reg(b, BAND_GAIN_CTRL), manual_gain[b] | (32'd27 << 8));
    settle_fe_gain(b, manual_gain[b], 64, "gain written ahead of the detector enable");
    reg_write(band_reg(b, BAND_OSC_CTRL), 32'h108);
    wait_count(b, start + 6, 24);

    // Find the last sample with the old gain and the first one muted
    for (int n = start; n < stream_count(b) && first_muted < 0; n++) begin
      rx = log_word(b, 0, n);
      tx = log_word(b, 1, n);
      with_old = {apply_gain(rx[23:12], old_gain), apply_gain(rx[11:0], old_gain)};
      with_new = {apply_gain(rx[23:12], manual_gain[b]), apply_gain(rx[11:0], manual_gain[b])};
      if (tx === with_old && tx !== with_new)
        last_old = n;
      if (tx === '0 && with_old !== '0 && with_new !== '0)
        first_muted = n;
    end
    if (last_old < 0 || first_muted < 0)
      fail($sformatf("band %0d: last sample with the old gain %0d, first muted %0d", b, last_old,
                     first_muted));
    else if (first_muted - last_old < 3)
      fail($sformatf("band %0d muted at sample %0d, %0d after its last with the old gain: %s", b,
                     first_muted, first_muted - last_old,
                     "the detector enable came with the gain transfer"));
    else
      $display("%0.1f ns: band %0d last sample with the old gain %0d, first muted %0d",
               $realtime, b, last_old, first_muted);

    // Disable the detector, unmute and return to the usual spacing
    reg_write(band_reg(b, BAND_OSC_CTRL), 32'h008);
    reg_write(band_reg(b, BAND_OSC_THRESH), stream_param(b, P_OSC_THRESH));
    wait_count(b, stream_count(b) + 2, 8);
    reg_write(band_reg(b, BAND_CMD), CMD_UNMUTE);
    stream_spacing(b, 32, 32);
    wait_samples(4);
    stream_pass(b, manual_gain[b], -1, -1, 0, 0);
    wait_samples(4);
  endtask

  // Register reset alone, with the accesses that meet it
  task automatic register_reset(int cycles);
    logic [31:0] status_data;
    logic [1:0] status_resp;
    logic [1:0] delay_resp;
    bit status_cut;
    bit delay_cut;
    int gain0 = manual_gain[0];
    int gain1 = manual_gain[1];
    fe_gain_expect = '{gain0, gain1};
    random_phase();
    reg_rst_n = 0;
    $display("%0.1f ns: register reset of %0d core cycles", $realtime, cycles);

    // Offer a read and a write through the reset, taken in its first cycle after
    fork
      registers::read(band_reg(1, BAND_STATUS), 1, status_data, status_resp, status_cut);
      registers::write(band_reg(0, BAND_DELAY), 32'h40, 4'hF, 1, delay_resp, delay_cut);
      begin
        if (cycles > 0)
          wait_core(cycles);
        else
          #(period_ns * 0.4);
        stream_mode(0, CHECK_NONE);
        stream_mode(1, CHECK_NONE);
        fe_gain_expect = '{-1, -1};
        reg_rst_n = 1;
      end
    join
    if (status_cut || delay_cut)
      fail("access offered through the register reset got no response");
    if (status_resp !== RESP_OKAY || status_data[2:0] !== 3'(STATE_RUNNING))
      fail($sformatf("BAND_STATUS read in the first cycle after the register reset: %b %h",
                     status_resp, status_data));
    if (delay_resp !== RESP_OKAY)
      fail($sformatf("write in the first cycle after the register reset: %b", delay_resp));

    // Check that both bands still show running
    for (int b = 0; b < 2; b++)
      reg_expect(band_reg(b, BAND_STATUS), 32'h7, STATE_RUNNING,
                 "band status in the first accesses after the register reset");

    // Check the defaults and their use
    reg_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "after the register reset");
    reg_expect(REG_CORR_CTRL, 32'hF03, CORR_CTRL_RESET, "after the register reset");
    reg_expect(REG_MUTE_CTRL, 32'h3, 0, "after the register reset");
    for (int b = 0; b < 2; b++) begin
      reg_expect(band_reg(b, BAND_DELAY), 32'hFF, b == 0 ? 32'h40 : DELAY_RESET,
                 "after the register reset");
      reg_expect(band_reg(b, BAND_ADAPT), 32'h10F, ADAPT_RESET, "after the register reset");
      reg_expect(band_reg(b, BAND_GAIN_CTRL), 32'h1FFFF, GAIN_CTRL_RESET,
                 "after the register reset");
      reg_expect(band_reg(b, BAND_GAIN_LIMITS), 32'hFFFFFF, GAIN_LIMITS_RESET,
                 "after the register reset");
      reg_expect(band_reg(b, BAND_OSC_THRESH), 32'hFFFFFF, OSC_THRESH_RESET,
                 "after the register reset");
      reg_expect(band_reg(b, BAND_OSC_CTRL), 32'h30F, OSC_CTRL_RESET, "after the register reset");
      settle_fe_gain(b, GAIN_CTRL_RESET[7:0], 400, "default gain after the register reset");
    end
  endtask

  // Assert the register reset while a traffic access is in flight
  task automatic register_reset_in_traffic(int cycles);
    traffic_on = 1;
    fork
      traffic(0);
    join_none
    wait_samples(random_range(2, 6));
    while (!(read_busy || write_busy))
      @(posedge clk_core);
    wait_core(random_range(0, 3));
    traffic_on = 0;
    abort_ok = 1;
    register_reset(cycles);
    stop_traffic();
    abort_ok = 0;
  endtask

  task automatic test_reset_reg();
    logic [31:0] old_value;
    logic [31:0] read_data;
    logic [1:0] read_resp;
    logic [1:0] write_resp;
    watchdog_ns = 1.5e6;
    stream_load(0, "long_b0");
    stream_load(1, "long_b1");
    configure_band(0, 0);
    configure_band(1, 0);
    start_bands(CHECK_EXACT, CHECK_EXACT);
    settle_fe_gain(0, manual_gain[0], 64, "register reset run");
    settle_fe_gain(1, manual_gain[1], 64, "register reset run");

    // Check the map, byte strobes and read-only fields
    reg_expect(16'h0010, 32'hFFFF_FFFF, 0, "unmapped address");
    reg_expect(16'h0300, 32'hFFFF_FFFF, 0, "unmapped address");
    reg_expect(16'h2000, 32'hFFFF_FFFF, 0, "unmapped address");
    reg_write(16'h0010, 32'hFFFF_FFFF);
    reg_expect(16'h0010, 32'hFFFF_FFFF, 0, "unmapped address after a write");
    reg_write(REG_ID, 32'h0);
    reg_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "identification after a write");
    reg_expect(band_reg(0, BAND_CMD), 32'hFFFF_FFFF, 0, "command register");
    registers::write(band_reg(0, BAND_GAIN_LIMITS), 32'h00AA_BBCC, 4'b0010, 0, write_resp,
                     last_cut);
    reg_expect(band_reg(0, BAND_GAIN_LIMITS), 32'hFFFFFF, 32'h0002_BB40, "byte strobe");
    registers::write(band_reg(0, BAND_GAIN_LIMITS), 32'h0003_E040, 4'b0101, 0, read_resp,
                     last_cut);
    reg_expect(band_reg(0, BAND_GAIN_LIMITS), 32'hFFFFFF, 32'h0003_BB40, "byte strobes");
    if (write_resp !== RESP_OKAY || read_resp !== RESP_OKAY)
      fail("strobed write ended with an error");

    // Offer a read and a write of one register together
    reg_read(REG_CORR_CTRL, old_value);
    fork
      registers::read(REG_CORR_CTRL, 0, read_data, read_resp, last_cut);
      registers::write(REG_CORR_CTRL, 32'h0000_0301, 4'hF, 0, write_resp, last_cut);
    join
    if (read_resp !== RESP_OKAY || write_resp !== RESP_OKAY)
      fail("read and write of one register ended with an error");
    else if (read_data[11:0] !== old_value[11:0] && read_data[11:0] !== 12'h301)
      fail($sformatf("read beside a write returned %h", read_data));
    else if (read_data[11:0] !== old_value[11:0])
      $display("%0.1f ns: read beside a write was served after it", $realtime);
    reg_expect(REG_CORR_CTRL, 32'hF03, 32'h301, "after a write");
    read_meets_write();
    reg_write(band_reg(1, BAND_GAIN_CTRL), manual_gain[1] | (32'd40 << 8));
    reg_write(band_reg(1, BAND_GAIN_LIMITS), 32'h0004_F044);

    // Reset the register domain in mid-traffic
    register_reset_in_traffic(random_range(150, 400));

    // Program the cases again and restart both bands cold
    for (int b = 0; b < 2; b++) begin
      stream_expect_stop(b);
      fe_gain_expect[b] = -1;
      set_band_reset(b, 1'b0);
    end
    configure_band(0, 0);
    configure_band(1, 0);
    wait_core(40);
    start_bands(CHECK_EXACT, CHECK_EXACT);
    settle_fe_gain(0, manual_gain[0], 64, "register reset run");
    settle_fe_gain(1, manual_gain[1], 64, "register reset run");
    wait_samples(random_range(20, 40));

    // Pulse the register reset for under a core cycle
    register_reset_in_traffic(0);
    wait_samples(6);

    // Reset the register domain 0 to 9 core cycles after a gain write has completed, while
    // the write is still on its way to the core. Each time the core must load the default
    // gain code and keep it. The core sees the reset only after its catch synchronizer, so
    // the written code may show for a few core cycles around the reset.
    for (int delay = 0; delay < 10; delay++) begin
      fe_gain_expect[0] = -1;
      reg_write(band_reg(0, BAND_GAIN_CTRL), 32'h0000_1B90);
      wait_core(delay);
      random_phase();
      reg_rst_n = 0;
      wait_core(random_range(1, 6));
      random_phase();
      reg_rst_n = 1;
      wait_core(16);
      settle_fe_gain(0, GAIN_CTRL_RESET[7:0], 1, "default gain after a write cut by the reset");
      wait_core(64);
      reg_expect(band_reg(0, BAND_GAIN_CTRL), 32'h1FFFF, GAIN_CTRL_RESET,
                 "after a write cut by the register reset");
    end
    $display("%0.1f ns: ten register resets behind a gain write gave the default gain",
             $realtime);
    require_exact(0, 20, "before the register reset");
    require_exact(1, 20, "before the register reset");
  endtask

  // Pulse a band's port reset for 0.5 ns just after a core edge, ending 0.3 to 5.3 ns before
  // a band edge. The band then leaves reset before the core has cleared its end of the
  // crossings, which is the tightest case for a command toggle that the reset must drop.
  task automatic pulse_band_reset(int b);
    real gap;
    int tries = 0;
    stream_expect_stop(b);
    fe_mute_expect[b] = -1;
    do begin
      @(posedge clk_core);
      gap = last_band_edge[b] + band_period_ns[b] - $realtime;
      tries++;
    end while ((gap < 1.0 || gap > 6.0) && tries < 2000);
    if (tries >= 2000)
      fail($sformatf("no core edge found 1 to 6 ns before a band %0d edge", b));
    #0.2;
    set_band_reset(b, 1'b0);
    #0.5;
    set_band_reset(b, 1'b1);
    stream_start(b, CHECK_EXACT, 1);
    $display("%0.1f ns: band %0d port reset pulsed %0.2f ns before its clock edge", $realtime, b,
             gap - 0.7);
  endtask

  // Port reset of band b alone, long once and then at random phases and widths
  task automatic test_reset_band(int b);
    int other = 1 - b;
    int first_okay;
    int release_edge;
    int widths[5] = '{0, 1, 3, 20, 70};
    int arm_count;
    logic [1:0] resp;
    logic [31:0] status;
    watchdog_ns = 3.0e6;
    stream_load(b, b == 0 ? "long_b0" : "long_b1");
    stream_load(other, other == 0 ? "long_b0" : "long_b1");
    configure_band(0, 0);
    configure_band(1, 0);
    start_bands(CHECK_EXACT, CHECK_EXACT);
    settle_fe_mute(b, 0, 64, "band reset run");
    settle_fe_mute(other, 0, 64, "band reset run");
    wait_samples(random_range(10, 30));

    // Reset the band while a capture fills
    reg_write(band_reg(b, BAND_CMD), CMD_ARM);
    wait_samples(random_range(1, 4));
    reg_write(band_reg(b, BAND_GAIN_CTRL), manual_gain[b] | (32'd27 << 8));
    stream_expect_stop(b);
    fe_mute_expect[b] = -1;
    random_phase();
    set_band_reset(b, 1'b0);
    $display("%0.1f ns: band %0d port reset", $realtime, b);
    wait_core(24);
    check_band_in_reset(b);
    fe_mute_expect[b] = 1;
    wait_core(random_range(60, 200));

    // Write commands back to back from the release
    first_okay = -1;
    fork
      begin
        fe_mute_expect[b] = -1;
        random_phase();
        set_band_reset(b, 1'b1);
        release_edge = axi.reg_cycle;
        stream_start(b, CHECK_EXACT, 1);
      end
      begin
        for (int i = 0; i < 24; i++) begin
          reg_write_resp(band_reg(b, BAND_CMD), CMD_UNMUTE, resp, last_cut);
          if (resp === RESP_OKAY && first_okay < 0)
            first_okay = axi.last_write_edge;
          else if (resp !== RESP_OKAY && first_okay >= 0)
            fail($sformatf("band %0d command ended with %b after an OKAY", b, resp));
        end
      end
    join
    if (first_okay < 0)
      fail($sformatf("band %0d commands still end with SLVERR after its reset", b));
    else if (first_okay - release_edge > 8)
      fail($sformatf("band %0d commands end with SLVERR for %0d register cycles after its reset",
                     b, first_okay - release_edge));
    else
      $display("%0.1f ns: band %0d commands accepted %0d register cycles after the release",
               $realtime, b, first_okay - release_edge);
    wait_running(b);
    check_start(b, 1, 0, "after its port reset");
    settle_fe_mute(b, 0, 200, "after the band reset");
    reg_expect(band_reg(b, BAND_DELAY), 32'hFF, stream_param(b, P_DELAY), "after the band reset");
    reg_expect(band_reg(b, BAND_GAIN_CTRL), 32'hFF, manual_gain[b], "after the band reset");

    // Reset at random phases and widths
    for (int i = 0; i < 5; i++) begin
      wait_samples(random_range(0, 12));
      if (i % 2 == 0)
        wait_core(random_range(0, 250));
      stream_expect_stop(b);
      fe_mute_expect[b] = -1;
      random_phase();
      set_band_reset(b, 1'b0);
      if (widths[i] == 0)
        #(real'(random_range(200, 2000)) / 1000.0);
      else
        wait_core(widths[i]);
      random_phase();
      set_band_reset(b, 1'b1);
      stream_start(b, CHECK_EXACT, 1);
      if (i % 2 == 1)
        wait_running(b);
    end
    wait_running(b);
    $display("%0.1f ns: band %0d restarted after five resets at random phases", $realtime, b);
    wait_samples(20);

    // Check that the correlator goes on
    wait_capture(other, CAPTURE_ARMED, CORRELATION_CYCLES + 800 * 32,
                 "correlator after band resets");
    reg_write(REG_CORR_CTRL, CORR_CTRL_RESET | 32'h2);
    wait_capture(other, CAPTURE_DONE, 420 * 34, "correlator after band resets");
    check_capture(other, 0, -1, "after the other band's resets");
    require_exact(other, 300, "beside the resets");
    require_exact(b, 20, "after its resets");

    // Reset the band with an odd number of arms sent, while armed and then while done, and
    // check that each capture after the reset starts at its own arm
    reg_write(band_reg(b, BAND_CMD), CMD_ARM);
    wait_samples(random_range(2, 20));
    for (int trial = 0; trial < 2; trial++) begin
      pulse_band_reset(b);
      wait_running(b);
      wait_samples(random_range(2, 6));
      read_status(b, status);
      if (status[7:6] !== 2'(CAPTURE_EMPTY))
        fail($sformatf("band %0d capture state %0d after a short reset, not empty", b,
                       status[7:6]));
      expect_slverr(capture_addr(b, random_range(0, 511)), "capture read after a short reset");
      reg_write(band_reg(b, BAND_CMD), CMD_ARM);
      arm_count = stream_count(b);
      wait_capture(b, CAPTURE_DONE, 420 * 34, "arm after a short reset");
      check_capture_start(b, arm_count, arm_count + 2, "arm after a short reset");
    end
    port_reset_over_stopped_clock(b);
    wait_samples(20);
    require_exact(b, 40, "after its short resets");
  endtask

  // Bulk delay at both ends of its range
  task automatic test_delay();
    int values[6] = '{0, 3, 4, 192, 193, 255};
    int clamped[6] = '{4, 4, 4, 192, 192, 192};
    watchdog_ns = 1.0e6;
    for (int i = 0; i < 6; i++) begin
      reg_write(band_reg(i % 2, BAND_DELAY), values[i]);
      reg_expect(band_reg(i % 2, BAND_DELAY), 32'hFF, clamped[i], "delay clamp");
    end
    stream_load(0, "delay4");
    stream_load(1, "delay192");
    configure_band(0, 0);
    configure_band(1, 0);

    // Space received samples 32 to 36 cycles apart
    stream0.spacing_max = 35;
    stream1.spacing_max = 36;
    start_bands(CHECK_EXACT, CHECK_EXACT);
    wait_count(0, stream0.nsamples, stream0.nsamples + 80);
    wait_count(1, stream1.nsamples, stream1.nsamples + 80);
    require_exact(0, stream0.nsamples, "delay 4");
    require_exact(1, stream1.nsamples, "delay 192");

    // Restart band 0 cold on a leakage that drives its taps into saturation
    stream_expect_stop(0);
    fe_mute_expect[0] = -1;
    random_phase();
    set_band_reset(0, 1'b0);
    wait_core(24);
    check_band_in_reset(0);
    stream_load(0, "tap_saturation");
    configure_band(0, 0);
    release_band(0, CHECK_EXACT);
    wait_running(0);
    check_start(0, 1, 0, "before the saturation case");
    wait_count(0, stream0.nsamples, stream0.nsamples + 80);
    require_exact(0, stream0.nsamples, "tap saturation");
  endtask

  // Follow a case's trip and unmute
  task automatic follow_trip(int b);
    int trip = int'(stream_param(b, P_FIRST_TRIP));
    int unmute = int'(stream_param(b, P_UNMUTE_AT));
    logic [31:0] status;
    if (stream_param(b, P_TRIPS) == 0 || unmute == 0) begin
      fail($sformatf("band %0d case has no trip and unmute", b));
      return;
    end
    wait_count(b, trip + 3, trip + 80);
    tripped_seen[b] = 0;
    read_status(b, status);
    if (status[3] !== 1'b1 || !tripped_seen[b])
      fail($sformatf("band %0d status %h after the trip at sample %0d", b, status[8:0], trip));
    read_status(b, status);
    if (status[8] !== 1'b0)
      fail($sformatf("band %0d trip flag did not clear on read", b));

    // Unmute so that the command applies to sample unmute
    wait_count(b, unmute, unmute - trip + 80);
    stream_unmute_at(b, unmute);
    reg_write(band_reg(b, BAND_CMD), CMD_UNMUTE);
    wait_samples(2);
    read_status(b, status);
    if (status[3] !== 1'b0)
      fail($sformatf("band %0d still muted by the detector after an unmute", b));
    $display("%0.1f ns: band %0d tripped at %0d and was unmuted at %0d", $realtime, b, trip,
             unmute);
  endtask

  // Compare the base bit and mute at a case's end
  task automatic check_end_state(int b);
    logic [31:0] status;
    int samples = stream_nsamples(b);
    int period = 1 << stream_param(b, P_CKPT_LOG2);
    if (samples % period == 0) begin
      fail($sformatf("band %0d case ends on a checkpoint request", b));
      return;
    end
    wait_count(b, samples + 2, 8);
    read_status(b, status);
    if (status[4] !== case_params[b][P_BASE_END][0] ||
        status[3] !== case_params[b][P_MUTED_END][0])
      fail($sformatf("band %0d ends with base %b and mute %b, the model with %0d and %0d", b,
                     status[4], status[3], stream_param(b, P_BASE_END),
                     stream_param(b, P_MUTED_END)));
  endtask

  // Checkpoints and restore, then a trip before the first checkpoint of a cold start
  task automatic test_ckpt();
    int base;
    watchdog_ns = 1.2e6;
    stream_load(0, "ckpt_restore");
    stream_load(1, "cold_trip");
    configure_band(0, 0);
    configure_band(1, 0);
    start_bands(CHECK_EXACT, CHECK_EXACT);
    fork
      follow_trip(0);
      follow_trip(1);
    join
    wait_count(0, stream0.nsamples, stream0.nsamples + 80);
    wait_count(1, stream1.nsamples, stream1.nsamples + 80);
    require_exact(0, stream0.nsamples, "checkpoint and restore");
    require_exact(1, stream1.nsamples, "trip before the first checkpoint");
    check_end_state(0);
    check_end_state(1);

    // Restart warm after one more checkpoint
    wait_checkpoint(0);
    wait_samples(2);
    graceful_stop(0, base);
    if (base != 1 - int'(stream_param(0, P_BASE_END)))
      fail($sformatf("band 0 base bit %0d after one more checkpoint", base));
    wait_samples(random_range(1, 4));
    restart_command(0, CHECK_EXACT, 0, base);
    wait_samples(random_range(4, 12));

    // Stop band 0 in a checkpoint pass, with both halves written by now
    wait_checkpoint(0);
    wait_band_cycles(0, random_range(2, 20));
    stream_expect_stop(0);
    band_clock_on[0] = 0;
    $display("%0.1f ns: band 0 clock stopped in a checkpoint pass", $realtime);
    wait_core(60);
    stream_load(0, "cold_trip");
    configure_band(0, 0);
    wait_core(40);
    band_clock_on[0] = 1;
    stream_start(0, CHECK_EXACT, 1);
    wait_running(0);
    check_start(0, 1, 0, "after a clock loss");
    follow_trip(0);
    wait_count(0, stream0.nsamples, stream0.nsamples + 80);
    require_exact(0, stream0.nsamples, "trip after a cold start over old coefficients");

    // Run the checkpoint case on band 1 too, from a port reset
    stream_expect_stop(1);
    fe_mute_expect[1] = -1;
    random_phase();
    set_band_reset(1, 1'b0);
    wait_core(24);
    check_band_in_reset(1);
    stream_load(1, "ckpt_restore");
    configure_band(1, 0);
    release_band(1, CHECK_EXACT);
    wait_running(1);
    check_start(1, 1, 0, "before the checkpoint case");
    follow_trip(1);
    wait_count(1, stream1.nsamples, stream1.nsamples + 80);
    require_exact(1, stream1.nsamples, "checkpoint and restore");
    check_end_state(1);
  endtask

  // Captures: a detector stop while armed, then reads while armed, filling and done
  task automatic test_capture();
    logic [31:0] status;
    int arm_count;
    watchdog_ns = 3.0e6;
    stream_load(0, "workload_b0");
    stream_load(1, "long_b1");
    configure_band(0, 1);
    reg_write(band_reg(0, BAND_OSC_THRESH), 32'hFF_FFFF);
    reg_write(band_reg(0, BAND_OSC_CTRL), 32'h308);
    configure_band(1, 0);

    // Start band 0 first, so the correlator arms it first
    release_band(0, CHECK_PASS);
    wait_running(0);
    wait_samples(4);
    release_band(1, CHECK_EXACT);
    wait_capture(0, CAPTURE_ARMED, 600 * 34, "first arm");
    wait_samples(random_range(2, 30));

    // Trip the detector while the capture fills; stop_on_osc stops the band
    stream_expect_stop(0);
    stream_pass(0, manual_gain[0], -1, -1, 1, 0);
    tripped_seen[0] = 0;
    reg_write(band_reg(0, BAND_OSC_THRESH), 32'h100);
    wait_state(0, STATE_STOPPED, 30 * 34, "after a detector stop");
    stream_forbid(0);
    read_status(0, status);
    $display("%0.1f ns: band 0 stopped by its detector, status %h", $realtime, status[8:0]);
    if (status[3] !== 1'b1 || !tripped_seen[0])
      fail("band 0 stopped without a detector trip in its status");
    if (status[7:6] !== 2'(CAPTURE_EMPTY))
      fail($sformatf("band 0 capture state %0d after its stop, not empty", status[7:6]));
    expect_slverr(capture_addr(0, 5), "capture read of a stopped band");

    // Check that the correlator moves on to band 1
    wait_capture(1, CAPTURE_ARMED, CORRELATION_CYCLES + 500 * 34, "after band 0 stopped");
    reg_write(REG_CORR_CTRL, CORR_CTRL_RESET | 32'h2);
    wait_capture(1, CAPTURE_DONE, 420 * 34, "after band 0 stopped");
    check_capture(1, 0, -1, "after band 0 stopped");
    read_status(0, status);
    if (status[2:0] !== 3'(STATE_STOPPED))
      fail($sformatf("band 0 state %0d, not stopped", status[2:0]));

    // Restart band 0 warm
    reg_write(REG_CORR_CTRL, CORR_CTRL_RESET & ~32'h1);
    reg_write(band_reg(0, BAND_OSC_THRESH), 32'hFF_FFFF);
    stream_pass(0, manual_gain[0], -1, -1, 0, 0);
    restart_command(0, CHECK_PASS, 0, -1);
    read_status(0, status);
    if (status[3] !== 1'b0)
      fail("band 0 still muted by its detector after a restart");

    // Read the capture while empty, armed and filling
    read_status(0, status);
    if (status[7:6] === 2'(CAPTURE_DONE))
      fail("band 0 capture done before an arm");
    expect_slverr(capture_addr(0, 0), "capture read while empty");
    reg_write(band_reg(0, BAND_CMD), CMD_ARM);
    arm_count = stream0.count;
    expect_slverr(capture_addr(0, random_range(0, 511)), "capture read while armed");
    read_status(0, status);
    if (status[7:6] !== 2'(CAPTURE_ARMED))
      fail($sformatf("band 0 capture state %0d after an arm command", status[7:6]));
    wait_samples(120);
    expect_slverr(capture_addr(0, random_range(0, 511)), "capture read while filling");
    reg_write(band_reg(0, BAND_CMD), CMD_ARM);
    wait_capture(0, CAPTURE_DONE, 300 * 34, "manual arm");
    check_capture(0, arm_count, arm_count + 2, "after a manual arm");

    // Restart while running, then restart during a stop in progress; both start warm
    stream_expect_stop(0);
    reg_write(band_reg(0, BAND_CMD), CMD_RESTART);
    stream_start(0, CHECK_PASS, 0);
    wait_running(0);
    check_start(0, 0, -1, "after a restart while running");
    wait_samples(random_range(2, 6));
    stream_expect_stop(0);
    reg_write(band_reg(0, BAND_CMD), CMD_STOP);
    wait_core(random_range(0, 40));
    reg_write(band_reg(0, BAND_CMD), CMD_RESTART);
    stream_start(0, CHECK_PASS, 0);
    wait_running(0);
    check_start(0, 0, -1, "after a restart during a stop");
    wait_samples(4);
    require_exact(1, 300, "beside the captures");
    stop_meets_detector(0);
  endtask

  `include "corr_runs.svh"
  `include "mutant_runs.svh"
  `include "open_runs.svh"

  // Figures and verdict
  task automatic finish_run();
    int latency;
    int restart;
    latency = (stream0.max_latency > stream1.max_latency) ? stream0.max_latency :
                                                           stream1.max_latency;
    restart = (stream0.max_restart > stream1.max_restart) ? stream0.max_restart :
                                                           stream1.max_restart;
    if (latency > 0)
      $display("FIGURE rx_to_tx_cycles %0d", latency);
    if (restart > 0)
      $display("FIGURE restart_samples %0d", restart);
    $display("FIGURE register_wait_cycles %0d", axi.max_wait);
    $display("CHECKED band=0 reference=%0d gain=%0d loose=%0d unchecked=%0d mismatches=%0d",
             stream0.exact_total, stream0.pass_total - stream0.loose_total, stream0.loose_total,
             stream0.unchecked_total, stream0.mismatches);
    $display("CHECKED band=1 reference=%0d gain=%0d loose=%0d unchecked=%0d mismatches=%0d",
             stream1.exact_total, stream1.pass_total - stream1.loose_total, stream1.loose_total,
             stream1.unchecked_total, stream1.mismatches);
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
    int unsigned seed;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_seed(seed + 32'h0001_0000 * test_name.len() + test_name.getc(0));
    $display("%0.1f ns: run %s, seed %0d", $realtime, test_name, seed);
    case (test_name)
      "workload", "stop_restart", "reset_core", "reset_reg", "reset_band0", "reset_band1",
      "delay", "ckpt", "capture", "corr", "margin20", "carrier": ;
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
    if (test_name == "workload") begin
      test_workload();
      finish_run();
    end
  end

  initial begin
    wait (ready);
    if (test_name == "stop_restart") begin
      test_stop_restart();
      finish_run();
    end
  end

  initial begin
    wait (ready);
    if (test_name == "reset_core") begin
      test_reset_core();
      finish_run();
    end
  end

  initial begin
    wait (ready);
    if (test_name == "reset_reg") begin
      test_reset_reg();
      finish_run();
    end
  end

  initial begin
    wait (ready);
    if (test_name == "reset_band0" || test_name == "reset_band1") begin
      test_reset_band(test_name == "reset_band0" ? 0 : 1);
      finish_run();
    end
  end

  initial begin
    wait (ready);
    if (test_name == "delay") begin
      test_delay();
      finish_run();
    end
  end

  initial begin
    wait (ready);
    if (test_name == "ckpt") begin
      test_ckpt();
      finish_run();
    end
  end

  initial begin
    wait (ready);
    if (test_name == "capture") begin
      test_capture();
      finish_run();
    end
  end

  initial begin
    wait (ready);
    if (test_name == "corr") begin
      test_corr();
      finish_run();
    end
  end

  initial begin
    wait (ready);
    if (test_name == "margin20") begin
      test_margin20();
      finish_run();
    end
  end

  initial begin
    wait (ready);
    if (test_name == "carrier") begin
      test_carrier();
      finish_run();
    end
  end

endmodule
