// Testbench package
package afc_tb_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  // Global registers
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CORR_CTRL = 16'h0004;
  localparam logic [15:0] REG_MUTE_CTRL = 16'h0008;
  localparam logic [15:0] REG_STATUS = 16'h000C;

  // Band register offsets
  localparam logic [15:0] BAND_CMD = 16'h00;
  localparam logic [15:0] BAND_STATUS = 16'h04;
  localparam logic [15:0] BAND_DELAY = 16'h08;
  localparam logic [15:0] BAND_ADAPT = 16'h0C;
  localparam logic [15:0] BAND_GAIN_CTRL = 16'h10;
  localparam logic [15:0] BAND_GAIN_LIMITS = 16'h14;
  localparam logic [15:0] BAND_OSC_THRESH = 16'h18;
  localparam logic [15:0] BAND_OSC_CTRL = 16'h1C;
  localparam logic [15:0] BAND_GAIN = 16'h20;
  localparam logic [15:0] BAND_ESTIMATE = 16'h24;

  // Command bits
  localparam logic [31:0] CMD_STOP = 32'h1;
  localparam logic [31:0] CMD_RESTART = 32'h2;
  localparam logic [31:0] CMD_UNMUTE = 32'h4;
  localparam logic [31:0] CMD_ARM = 32'h8;

  // Reset values
  localparam logic [31:0] ID_VALUE = 32'h4146_4302;
  localparam logic [31:0] CORR_CTRL_RESET = 32'h0000_0101;
  localparam logic [31:0] DELAY_RESET = 32'h0000_0020;
  localparam logic [31:0] ADAPT_RESET = 32'h0000_010A;
  localparam logic [31:0] GAIN_CTRL_RESET = 32'h0000_1B80;
  localparam logic [31:0] GAIN_LIMITS_RESET = 32'h0002_FF40;
  localparam logic [31:0] OSC_THRESH_RESET = 32'h0040_0000;
  localparam logic [31:0] OSC_CTRL_RESET = 32'h0000_0008;

  // Responses
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // Band states in BAND_STATUS
  localparam int STATE_RESET = 0;
  localparam int STATE_RUNNING = 2;
  localparam int STATE_STOPPED = 4;
  localparam int STATE_LOST = 5;

  // Capture states in BAND_STATUS
  localparam int CAPTURE_EMPTY = 0;
  localparam int CAPTURE_ARMED = 1;
  localparam int CAPTURE_DONE = 2;

  // Words of a case's parameter file
  localparam int P_NSAMPLES = 0;
  localparam int P_DELAY = 1;
  localparam int P_MU = 2;
  localparam int P_ADAPT = 3;
  localparam int P_GAIN = 4;
  localparam int P_OSC_THRESH = 5;
  localparam int P_CKPT_LOG2 = 6;
  localparam int P_DET_ENABLE = 7;
  localparam int P_STOP_ON_OSC = 8;
  localparam int P_CHAN_DELAY = 9;
  localparam int P_CHAN_TAPS = 10;
  localparam int P_UNMUTE_AT = 14;
  localparam int P_FIRST_TRIP = 15;
  localparam int P_TRIPS = 16;
  localparam int P_BASE_END = 19;
  localparam int P_MUTED_END = 20;
  localparam int P_CORR_DELAY = 21;
  localparam int P_ISO_MIN = 22;
  localparam int P_ISO_MAX = 23;
  localparam int P_CORR_K = 24;
  localparam int PARAM_WORDS = 32;

  // How a band's transmitted samples are checked
  localparam int CHECK_NONE = 0;
  localparam int CHECK_EXACT = 1;
  localparam int CHECK_PASS = 2;

  int errors = 0;
  int unsigned random_state = 32'h1234_5678;

  // Seed the bench's own generator, so that every simulator draws the same
  function automatic void random_seed(int unsigned seed);
    random_state = seed ^ 32'h9E37_79B9;
    if (random_state == 0)
      random_state = 1;
  endfunction

  // Keep draws and failure reports in a class. Verilator copies a module or package task
  // into every caller but keeps one copy of a class method, which keeps the build short.
  class bench;

    static function automatic int unsigned next();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 17;
      random_state ^= random_state << 5;
      return random_state;
    endfunction

    static function automatic int range(int low, int high);
      if (high <= low)
        return low;
      return low + int'(next() % (high - low + 1));
    endfunction

    static function automatic void report(string message);
      errors++;
      $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
      if (errors >= 8) begin
        $display("BENCH FAIL: %0d failed checks, run ended", errors);
        $finish;
      end
    endfunction

  endclass

  // Report a failed check, and end the run after a few
  function automatic void fail(string message);
    bench::report(message);
  endfunction

  function automatic int unsigned random_next();
    return bench::next();
  endfunction

  // Draw from low to high inclusive
  function automatic int random_range(int low, int high);
    return bench::range(low, high);
  endfunction

  function automatic longint saturate(longint value, int bits);
    longint top = (longint'(1) <<< (bits - 1)) - 1;
    if (value > top)
      return top;
    if (value < -top - 1)
      return -top - 1;
    return value;
  endfunction

  function automatic longint sext12(logic [11:0] value);
    return longint'(signed'(value));
  endfunction

  function automatic longint sext16(logic [15:0] value);
    return longint'(signed'(value));
  endfunction

  // Bit-exact band reference, a port of the band part of the reference model. It steps once
  // for every sample the band transmits, so it follows warm starts and the rest of a run,
  // which the case files cannot.
  class band_reference;
    localparam int LANES = 2;
    localparam int LANE_TAPS = 32;

    // Settings in force
    int delay = 32;
    int mu = 10;
    bit adapt = 1;
    int gain = 128;
    longint osc_thresh = 'h40_0000;
    int ckpt_log2 = 8;
    bit det_enable = 1;
    bit stop_on_osc = 0;

    // Coefficient halves by lane, half and tap, and the base bit
    int coef_i[LANES][2][LANE_TAPS];
    int coef_q[LANES][2][LANE_TAPS];
    int base = 0;

    // Registers that every start clears
    int hist_i[256];
    int hist_q[256];
    int carry_i[LANES][2];
    int carry_q[LANES][2];
    int next_i = 0;
    int next_q = 0;
    int after_i = 0;
    int after_q = 0;
    int n = 0;
    longint power = 0;
    bit det_muted = 0;
    bit pending_checkpoint = 0;
    bit pending_restore = 0;
    int unmute_at = -1;

    // Events since the last start
    int trips = 0;
    int checkpoints = 0;
    int restores = 0;
    int stop_at = -1;

    // Take the settings that a case programs
    function void configure(logic [31:0] params[PARAM_WORDS]);
      delay = int'(params[P_DELAY]);
      mu = int'(params[P_MU]);
      adapt = params[P_ADAPT][0];
      gain = int'(params[P_GAIN]);
      osc_thresh = longint'(params[P_OSC_THRESH]);
      ckpt_log2 = int'(params[P_CKPT_LOG2]);
      det_enable = params[P_DET_ENABLE][0];
      stop_on_osc = params[P_STOP_ON_OSC][0];
    endfunction

    // Initialize as the band does after a reset; a warm start keeps both halves and the base
    function void start(bit cold);
      if (cold) begin
        for (int lane = 0; lane < LANES; lane++)
          for (int half = 0; half < 2; half++)
            for (int tap = 0; tap < LANE_TAPS; tap++) begin
              coef_i[lane][half][tap] = 0;
              coef_q[lane][half][tap] = 0;
            end
        base = 0;
      end
      foreach (hist_i[k]) begin
        hist_i[k] = 0;
        hist_q[k] = 0;
      end
      for (int lane = 0; lane < LANES; lane++)
        for (int j = 0; j < 2; j++) begin
          carry_i[lane][j] = 0;
          carry_q[lane][j] = 0;
        end
      next_i = 0;
      next_q = 0;
      after_i = 0;
      after_q = 0;
      n = 0;
      power = 0;
      det_muted = 0;
      pending_checkpoint = 0;
      pending_restore = 0;
      unmute_at = -1;
      trips = 0;
      checkpoints = 0;
      restores = 0;
      stop_at = -1;
    endfunction

    static function int sat(longint value, int bits);
      return int'(saturate(value, bits));
    endfunction

    // One received sample; returns the transmitted one as {i, q}
    function logic [23:0] step(logic [23:0] received);
      longint r_i;
      longint r_q;
      longint mantissa;
      int exponent;
      int y_i;
      int y_q;
      int e_i;
      int e_q;
      int u_i;
      int u_q;
      int x_i;
      int x_q;
      int checkpoint_log2;
      bit trip;
      r_i = sext12(received[23:12]);
      r_q = sext12(received[11:0]);
      mantissa = 16 + (gain & 15);
      exponent = (gain >> 4) & 15;

      // Take an unmute given for this sample
      if (unmute_at == n)
        det_muted = 0;

      // Cancel path, with the estimate of pass n, or 0 before the first one
      y_i = next_i;
      y_q = next_q;
      next_i = after_i;
      next_q = after_q;
      e_i = sat(r_i - y_i, 12);
      e_q = sat(r_q - y_q, 12);
      u_i = sat((((longint'(e_i) * mantissa) <<< exponent) + 2048) >>> 12, 12);
      u_q = sat((((longint'(e_q) * mantissa) <<< exponent) + 2048) >>> 12, 12);
      x_i = det_muted ? 0 : u_i;
      x_q = det_muted ? 0 : u_q;
      hist_i[n & 255] = x_i;
      hist_q[n & 255] = x_q;

      // Detector power average and trip
      power += (longint'(u_i) * u_i + longint'(u_q) * u_q - power) >>> 4;
      trip = det_enable && !det_muted && power > osc_thresh;

      // Pass n+2 starts at this sample
      run_pass(n + 2, e_i >= 0, e_q >= 0);

      // Requests raised by this sample
      if (trip) begin
        det_muted = 1;
        trips++;
        pending_restore = 1;
        if (stop_on_osc && stop_at < 0)
          stop_at = n;
      end
      checkpoint_log2 = (ckpt_log2 > 0 && ckpt_log2 < 4) ? 4 : ckpt_log2;
      if (checkpoint_log2 > 0 && ((n + 1) % (1 << checkpoint_log2)) == 0 && !det_muted)
        pending_checkpoint = 1;
      n++;
      return {12'(x_i), 12'(x_q)};
    endfunction

    function void run_pass(int m, bit positive_i, bit positive_q);
      int read_half;
      int write_half;
      int sign_i;
      int sign_q;
      int rounding;
      bit checkpoint;
      longint sum_i;
      longint sum_q;
      int address;
      int w_i;
      int w_q;
      int h_i;
      int h_q;
      int g_i;
      int g_q;
      int d_i;
      int d_q;
      int read_i[LANE_TAPS];
      int read_q[LANE_TAPS];
      int new_i[LANE_TAPS];
      int new_q[LANE_TAPS];
      read_half = base;
      write_half = base;
      sign_i = positive_i ? 1 : -1;
      sign_q = positive_q ? 1 : -1;
      rounding = (mu > 0) ? (1 << (mu - 1)) : 0;
      sum_i = 0;
      sum_q = 0;
      checkpoint = 0;

      // Choose the pass kind; a restore drops a checkpoint pending with it
      if (pending_restore) begin
        read_half = base ^ 1;
        restores++;
      end else if (pending_checkpoint) begin
        write_half = base ^ 1;
        checkpoint = 1;
        checkpoints++;
      end
      pending_restore = 0;
      pending_checkpoint = 0;

      for (int lane = 0; lane < LANES; lane++) begin
        for (int t = 0; t < LANE_TAPS; t++) begin
          address = (m - delay - (LANE_TAPS * lane + t)) & 255;
          read_i[t] = hist_i[address];
          read_q[t] = hist_q[address];
        end
        for (int t = 0; t < LANE_TAPS; t++) begin
          w_i = coef_i[lane][read_half][t];
          w_q = coef_q[lane][read_half][t];
          sum_i += longint'(w_i) * read_i[t] - longint'(w_q) * read_q[t];
          sum_q += longint'(w_i) * read_q[t] + longint'(w_q) * read_i[t];

          // Take h from two taps on, or from the carry registers
          if (t < LANE_TAPS - 2) begin
            h_i = read_i[t + 2];
            h_q = read_q[t + 2];
          end else begin
            h_i = carry_i[lane][t - (LANE_TAPS - 2)];
            h_q = carry_q[lane][t - (LANE_TAPS - 2)];
          end
          g_i = sign_i * h_i + sign_q * h_q;
          g_q = sign_q * h_i - sign_i * h_q;
          d_i = 0;
          d_q = 0;
          if (adapt) begin
            d_i = (g_i + rounding) >>> mu;
            d_q = (g_q + rounding) >>> mu;
          end
          new_i[t] = sat(longint'(w_i) + d_i, 16);
          new_q[t] = sat(longint'(w_q) + d_q, 16);
        end
        for (int t = 0; t < LANE_TAPS; t++) begin
          coef_i[lane][write_half][t] = new_i[t];
          coef_q[lane][write_half][t] = new_q[t];
        end
        carry_i[lane][1] = carry_i[lane][0];
        carry_q[lane][1] = carry_q[lane][0];
        carry_i[lane][0] = read_i[LANE_TAPS - 1];
        carry_q[lane][0] = read_q[LANE_TAPS - 1];

        // Round the estimate inside the loop. Verilator took the sum for its initial 0 when
        // this followed the loop.
        if (lane == LANES - 1) begin
          after_i = sat((sum_i + 8192) >>> 14, 14);
          after_q = sat((sum_q + 8192) >>> 14, 14);
        end
      end

      if (checkpoint)
        base ^= 1;
    endfunction

  endclass

  // Loop gain of the cancel path on one component
  function automatic logic [11:0] apply_gain(logic [11:0] error, int code);
    longint mantissa = 16 + (code & 15);
    int exponent = (code >> 4) & 15;
    longint value = ((sext12(error) * mantissa) <<< exponent) + 2048;
    return 12'(saturate(value >>> 12, 12));
  endfunction

  // Logarithm in steps of 1/16 octave
  function automatic int log16(longint value);
    int p = 0;
    longint fraction;
    if (value <= 0)
      return 0;
    for (int bit_index = 0; bit_index < 63; bit_index++)
      if (value >>> bit_index != 0)
        p = bit_index;
    if (p >= 4)
      fraction = (value >>> (p - 4)) & 15;
    else
      fraction = (value <<< (4 - p)) & 15;
    return 16 * p + int'(fraction);
  endfunction

  // Gain code after one valid estimate in automatic mode, gain_min winning over gain_max
  function automatic int gain_next(int gain, int iso, int margin, int gain_min, int gain_max,
                                   int step);
    int target = 128 + iso - margin;
    int change;
    if (target > gain_max)
      target = gain_max;
    if (target < gain_min)
      target = gain_min;
    change = target - gain;
    if (change > step)
      change = step;
    if (change < -step)
      change = -step;
    gain += change;
    if (gain > gain_max)
      gain = gain_max;
    if (gain < gain_min)
      gain = gain_min;
    return gain;
  endfunction

  function automatic logic [15:0] band_reg(int band, logic [15:0] offset);
    return 16'h0100 + 16'(band) * 16'h0100 + offset;
  endfunction

  function automatic logic [15:0] capture_addr(int band, int word_index);
    return 16'h1000 + 16'(band) * 16'h0800 + 16'(word_index) * 16'd4;
  endfunction

  // Requests to the register master, one at a time on each channel
  bit write_busy = 0;
  bit write_request = 0;
  logic [15:0] write_addr = '0;
  logic [31:0] write_data = '0;
  logic [3:0] write_strb = '0;
  bit write_hold = 0;
  logic [1:0] write_resp = '0;
  bit write_cut = 0;
  bit read_busy = 0;
  bit read_request = 0;
  logic [15:0] read_addr = '0;
  bit read_hold = 0;
  logic [31:0] read_data = '0;
  logic [1:0] read_resp = '0;
  bit read_cut = 0;

  // An access cut by a register reset fails unless a test allows it
  bit abort_ok = 0;
  bit tripped_seen[2] = '{1'b0, 1'b0};
  real core_period_ns = 8.138;

  // Register accesses and their checks
  class registers;

    static task automatic write(input logic [15:0] addr, input logic [31:0] data,
                                input logic [3:0] strb, input bit hold, output logic [1:0] resp,
                                output bit cut);
      while (write_busy)
        wait (!write_busy);
      write_busy = 1;
      write_addr = addr;
      write_data = data;
      write_strb = strb;
      write_hold = hold;
      write_request = 1;
      wait (!write_request);
      resp = write_resp;
      cut = write_cut;
      write_busy = 0;
    endtask

    static task automatic read(input logic [15:0] addr, input bit hold, output logic [31:0] data,
                               output logic [1:0] resp, output bit cut);
      while (read_busy)
        wait (!read_busy);
      read_busy = 1;
      read_addr = addr;
      read_hold = hold;
      read_request = 1;
      wait (!read_request);
      data = read_data;
      resp = read_resp;
      cut = read_cut;
      read_busy = 0;
    endtask

    static task automatic write_check(logic [15:0] addr, logic [31:0] data,
                                      logic [1:0] expect_resp);
      logic [1:0] resp;
      bit cut;
      write(addr, data, 4'hF, 0, resp, cut);
      if (!cut && resp !== expect_resp)
        fail($sformatf("write of %h to %h ended with %b, not %b", data, addr, resp, expect_resp));
    endtask

    static task automatic read_check(logic [15:0] addr, output logic [31:0] data);
      logic [1:0] resp;
      bit cut;
      read(addr, 0, data, resp, cut);
      if (!cut && resp !== RESP_OKAY)
        fail($sformatf("read of %h ended with %b", addr, resp));
    endtask

    static task automatic expect_value(logic [15:0] addr, logic [31:0] mask, logic [31:0] value,
                                       string what);
      logic [31:0] data;
      read_check(addr, data);
      if ((data & mask) !== (value & mask))
        fail($sformatf("%s: %h reads %h, expected %h", what, addr, data & mask, value & mask));
    endtask

    // A read of a target in reset ends at once with SLVERR and reads 0
    static task automatic expect_slverr(logic [15:0] addr, string what);
      logic [31:0] data;
      logic [1:0] resp;
      bit cut;
      read(addr, 0, data, resp, cut);
      if (!cut && (resp !== RESP_SLVERR || data !== '0))
        fail($sformatf("%s: read of %h ended with %b and %h, not SLVERR and 0", what, addr, resp,
                       data));
    endtask

    static task automatic band_status(int band, output logic [31:0] status);
      read_check(band_reg(band, BAND_STATUS), status);
      if (status[8] === 1'b1)
        tripped_seen[band] = 1;
    endtask

    // Program a band's settings and read them back
    static task automatic configure(int band, logic [31:0] delay, logic [31:0] adapt,
                                    logic [31:0] gain_ctrl, logic [31:0] threshold,
                                    logic [31:0] osc_ctrl);
      write_check(band_reg(band, BAND_DELAY), delay, RESP_OKAY);
      write_check(band_reg(band, BAND_ADAPT), adapt, RESP_OKAY);
      write_check(band_reg(band, BAND_GAIN_CTRL), gain_ctrl, RESP_OKAY);
      write_check(band_reg(band, BAND_OSC_THRESH), threshold, RESP_OKAY);
      write_check(band_reg(band, BAND_OSC_CTRL), osc_ctrl, RESP_OKAY);
      expect_value(band_reg(band, BAND_DELAY), 32'hFF, delay, "delay");
      expect_value(band_reg(band, BAND_ADAPT), 32'h10F, adapt, "adapt");
      expect_value(band_reg(band, BAND_GAIN_CTRL), 32'h1FFFF, gain_ctrl, "gain control");
      expect_value(band_reg(band, BAND_OSC_THRESH), 32'hFFFFFF, threshold, "threshold");
      expect_value(band_reg(band, BAND_OSC_CTRL), 32'h30F, osc_ctrl, "detector control");
    endtask

    // Poll a band's state, or its capture field, until it matches
    static task automatic wait_status(int band, bit capture, int value, int limit_cycles,
                                      string what);
      logic [31:0] status;
      real start = $realtime;
      forever begin
        band_status(band, status);
        if (!capture && status[2:0] == 3'(value))
          return;
        if (capture && status[7:6] == 2'(value))
          return;
        if ($realtime - start > limit_cycles * core_period_ns) begin
          fail($sformatf("band %0d %s: %s %0d, not %0d, after %0d core cycles", band, what,
                         capture ? "capture state" : "state",
                         capture ? status[7:6] : status[2:0], value, limit_cycles));
          return;
        end
        #((capture ? 16 : 4) * core_period_ns);
      end
    endtask

  endclass

endpackage
