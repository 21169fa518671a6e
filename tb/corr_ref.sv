// Correlator reference
package corr_ref_pkg;
  timeunit 1ns;
  timeprecision 1ps;
  import afc_tb_pkg::*;

  // Correlator registers
  localparam logic [15:0] BAND_CORR_AVG = 16'h28;
  localparam logic [15:0] BAND_CORR_STATUS = 16'h2C;
  localparam logic [31:0] CORR_AVG_RESET = 32'h0000_0422;
  localparam logic [31:0] CORR_STATUS_RESET = 32'h0000_0400;

  localparam int WINDOW_LAGS = 16;
  localparam int SEARCH_WINDOWS = 16;
  localparam int FIRST_LAG = 4;
  localparam int LAST_LAG = 255;
  localparam int LAST_TRACK_START = 240;
  localparam int INVALID_LIMIT = 4;

  // Samples of one capture: transmitted words 0 to 383 and received words 384 to 511
  class capture_samples;
    int x_i[384];
    int x_q[384];
    int r_i[128];
    int r_q[128];
    int first_sample = -1;
  endclass

  function automatic int lowest_lag(int setting);
    if (setting < FIRST_LAG)
      return FIRST_LAG;
    if (setting > LAST_TRACK_START)
      return LAST_TRACK_START;
    return setting;
  endfunction

  function automatic longint magnitude(longint c_i, longint c_q);
    longint a = (c_i < 0) ? -c_i : c_i;
    longint b = (c_q < 0) ? -c_q : c_q;
    return (a > b) ? a + (b >>> 1) : b + (a >>> 1);
  endfunction

  function automatic int isolation(longint energy, longint mag);
    int iso = log16(energy) - log16(mag);
    if (iso < 0)
      return 0;
    if (iso > 1023)
      return 1023;
    return iso;
  endfunction

  // Search, tracking, estimates and gain code of one band, fed the captures that the
  // correlator adds. Settings are the register values in force; the bench writes CORR_AVG
  // only while another window is in progress, so either reading of a window's start agrees.
  class corr_band;

    // Settings
    int search_log2 = 2;
    int track_log2 = 2;
    int lowest = 4;
    bit automatic_mode = 0;
    int manual_code = 128;
    int margin = 27;
    int gain_min = 8'h40;
    int gain_max = 8'hFF;
    int gain_step = 2;

    // Search and tracking
    bit tracking = 0;
    int sweep_window = 0;
    int delay = 0;
    int iso = 0;
    bit seen = 0;
    int invalid_count = 0;
    bit last_valid = 0;
    bit chain = 0;
    int gain = 128;

    // Window in progress
    bit open = 0;
    int l0 = FIRST_LAG;
    int needed = 1;
    int added = 0;
    longint sum_i[WINDOW_LAGS];
    longint sum_q[WINDOW_LAGS];
    longint energy = 0;

    // Sweep so far
    int sweep_lowest = FIRST_LAG;
    int sweep_log2 = 2;
    longint sweep_mag[256];
    longint sweep_energy[SEARCH_WINDOWS];

    // Last result
    bit result_tracking = 0;
    int result_peak = 0;
    bit result_valid = 0;
    int result_iso = 0;
    bit result_confirmed = 0;
    int results = 0;
    int valid_results = 0;
    int confirmed_results = 0;

    // Clear as a core reset does; the gain restarts from the manual code
    function void core_reset();
      tracking = 0;
      sweep_window = 0;
      delay = 0;
      iso = 0;
      seen = 0;
      invalid_count = 0;
      last_valid = 0;
      chain = 0;
      open = 0;
      added = 0;
      restart_gain();
    endfunction

    function void restart_gain();
      gain = manual_code;
      clamp_gain();
    endfunction

    // gain_min wins over gain_max
    function void clamp_gain();
      if (gain > gain_max)
        gain = gain_max;
      if (gain < gain_min)
        gain = gain_min;
    endfunction

    function void set_avg(logic [31:0] value);
      search_log2 = int'(value[2:0]);
      track_log2 = int'(value[6:4]);
      lowest = int'(value[15:8]);
    endfunction

    function void set_gain_ctrl(logic [31:0] value);
      manual_code = int'(value[7:0]);
      margin = int'(value[15:8]);
      if (!value[16])
        gain = manual_code;
      automatic_mode = value[16];
      clamp_gain();
    endfunction

    function void set_limits(logic [31:0] value);
      gain_min = int'(value[7:0]);
      gain_max = int'(value[15:8]);
      gain_step = int'(value[23:16]);
      clamp_gain();
    endfunction

    // First lag of the window in progress, or of the next one
    function int next_l0();
      int start;
      if (open)
        return l0;
      if (!tracking)
        return FIRST_LAG + WINDOW_LAGS * sweep_window;
      start = delay - WINDOW_LAGS / 2;
      if (start > LAST_TRACK_START)
        start = LAST_TRACK_START;
      if (start < lowest_lag(lowest))
        start = lowest_lag(lowest);
      return start;
    endfunction

    // CORR_STATUS as the band's own fields show it
    function logic [31:0] status();
      logic [31:0] value = '0;
      value[0] = tracking;
      value[1] = last_valid;
      value[15:8] = 8'(next_l0());
      value[23:16] = open ? 8'(added) : 8'h0;
      value[26:24] = 3'(invalid_count);
      return value;
    endfunction

    function logic [31:0] estimate();
      return {seen, 13'h0, 10'(iso), 8'(delay)};
    endfunction

    // A stop, restart, reset or mute of the band ends its window, if it is in progress, without
    // a result, and breaks the chain of confirmation. So does a capture that is lost.
    function void abandon();
      open = 0;
      added = 0;
      chain = 0;
      if (!tracking)
        sweep_window = 0;
    endfunction

    function void open_window();
      if (tracking) begin
        needed = 1 << track_log2;
      end else begin
        if (sweep_window == 0) begin
          sweep_lowest = lowest_lag(lowest);
          sweep_log2 = search_log2;
        end
        needed = 1 << sweep_log2;
      end
      l0 = next_l0();
      open = 1;
      added = 0;
      energy = 0;
      foreach (sum_i[j]) begin
        sum_i[j] = 0;
        sum_q[j] = 0;
      end
    endfunction

    // Add one capture; returns 1 when it closes a window that gives a result
    function bit add(capture_samples capture, int k);
      int centre;
      if (!open)
        open_window();
      for (int j = 0; j < WINDOW_LAGS; j++) begin
        int lag = l0 + j;
        longint c_i = 0;
        longint c_q = 0;
        if (lag > LAST_LAG)
          break;
        for (int i = 0; i < 128; i++) begin
          longint x_i = capture.x_i[256 + i - lag];
          longint x_q = capture.x_q[256 + i - lag];
          c_i += capture.r_i[i] * x_i + capture.r_q[i] * x_q;
          c_q += capture.r_q[i] * x_i - capture.r_i[i] * x_q;
        end
        sum_i[j] += c_i;
        sum_q[j] += c_q;
      end
      centre = l0 + WINDOW_LAGS / 2;
      for (int i = 0; i < 128; i++)
        energy += longint'(capture.x_i[256 + i - centre]) * capture.x_i[256 + i - centre] +
                  longint'(capture.x_q[256 + i - centre]) * capture.x_q[256 + i - centre];
      added++;
      if (added < needed)
        return 0;

      // Close the window
      open = 0;
      added = 0;
      if (tracking) begin
        track_result(k);
        return 1;
      end
      for (int j = 0; j < WINDOW_LAGS && l0 + j <= LAST_LAG; j++)
        sweep_mag[l0 + j] = magnitude(sum_i[j], sum_q[j]);
      sweep_energy[sweep_window] = energy;
      sweep_window++;
      if (sweep_window < SEARCH_WINDOWS)
        return 0;
      search_result(k);
      return 1;
    endfunction

    function void search_result(int k);
      int peak = sweep_lowest;
      longint total = 0;
      for (int lag = sweep_lowest; lag <= LAST_LAG; lag++) begin
        if (sweep_mag[lag] > sweep_mag[peak])
          peak = lag;
        total += sweep_mag[lag];
      end
      result_tracking = 0;
      finish(peak, sweep_mag[peak] > 0 && sweep_mag[peak] * 64 >= total * k,
             isolation(sweep_energy[(peak - FIRST_LAG) / WINDOW_LAGS], sweep_mag[peak]));
      sweep_window = 0;
      if (result_valid) begin
        tracking = 1;
        invalid_count = 0;
      end
    endfunction

    function void track_result(int k);
      longint mag[WINDOW_LAGS];
      int peak = 0;
      longint total = 0;
      for (int j = 0; j < WINDOW_LAGS; j++) begin
        mag[j] = magnitude(sum_i[j], sum_q[j]);
        if (mag[j] > mag[peak])
          peak = j;
        total += mag[j];
      end
      result_tracking = 1;
      finish(l0 + peak, mag[peak] > 0 && mag[peak] * 4 >= (total - mag[peak]) * k,
             isolation(energy, mag[peak]));
      if (result_valid)
        invalid_count = 0;
      else begin
        invalid_count++;
        if (invalid_count == INVALID_LIMIT) begin
          tracking = 0;
          invalid_count = 0;
          sweep_window = 0;
        end
      end
    endfunction

    // Take a result; a valid one confirmed by the band's previous result moves the gain
    function void finish(int peak, bit valid, int new_iso);
      result_peak = peak;
      result_valid = valid;
      result_iso = new_iso;
      result_confirmed = valid && chain && peak == delay;
      results++;
      if (valid) begin
        delay = peak;
        iso = new_iso;
        seen = 1;
        valid_results++;
      end
      if (result_confirmed) begin
        confirmed_results++;
        if (automatic_mode)
          gain = gain_next(gain, iso, margin, gain_min, gain_max, gain_step);
      end
      last_valid = valid;
      chain = valid;
    endfunction

  endclass

endpackage
