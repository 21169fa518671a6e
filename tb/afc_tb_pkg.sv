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
  localparam logic [31:0] ID_VALUE = 32'h4146_4301;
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

  // Correlate one capture as the core does
  function automatic void correlate(input logic [31:0] words[512], input int k,
                                    output int peak, output int iso, output bit valid);
    longint magnitude[256];
    longint sum_mag = 0;
    longint energy = 0;
    for (int lag = 0; lag < 256; lag++) begin
      longint c_i = 0;
      longint c_q = 0;
      longint larger;
      longint smaller;
      for (int i = 0; i < 128; i++) begin
        longint r_i = sext16(words[384 + i][31:16]);
        longint r_q = sext16(words[384 + i][15:0]);
        longint x_i = sext16(words[256 + i - lag][31:16]);
        longint x_q = sext16(words[256 + i - lag][15:0]);
        c_i += r_i * x_i + r_q * x_q;
        c_q += r_q * x_i - r_i * x_q;
      end
      if (c_i < 0)
        c_i = -c_i;
      if (c_q < 0)
        c_q = -c_q;
      larger = (c_i > c_q) ? c_i : c_q;
      smaller = (c_i > c_q) ? c_q : c_i;
      magnitude[lag] = larger + (smaller >>> 1);
    end

    // Search the peak from lag 4 on
    peak = 4;
    for (int lag = 4; lag < 256; lag++) begin
      if (magnitude[lag] > magnitude[peak])
        peak = lag;
      sum_mag += magnitude[lag];
    end
    for (int i = 0; i < 128; i++) begin
      longint x_i = sext16(words[256 + i - peak][31:16]);
      longint x_q = sext16(words[256 + i - peak][15:0]);
      energy += x_i * x_i + x_q * x_q;
    end
    valid = magnitude[peak] > 0 && magnitude[peak] * 64 >= sum_mag * k;
    iso = log16(energy) - log16(magnitude[peak]);
    if (iso < 0)
      iso = 0;
    if (iso > 1023)
      iso = 1023;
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
