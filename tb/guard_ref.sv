// Correlator reference with the tracking guard
package guard_ref_pkg;
  timeunit 1ns;
  timeprecision 1ps;
  import afc_tb_pkg::*;
  import corr_ref_pkg::*;

  // A band of the correlator reference whose tracking test leaves the lags within G_t of the
  // peak out of F. Search, scheduling, estimates and gain are the base class's.
  class guard_band extends corr_band;

    // G_t in force, and what the last tracking result took
    int guard = 0;
    int result_guard = 0;
    bit result_unguarded = 0;

    function void set_avg(logic [31:0] value);
      super.set_avg(value);
      guard = int'(value[18:16]);
    endfunction

    // Add one capture; returns 1 when it closes a window that gives a result
    function bit add(capture_samples capture, int k);
      if (!open)
        open_window();
      if (!tracking || added + 1 < needed)
        return super.add(capture, k);
      sum_last(capture);
      close_tracking(k);
      return 1;
    endfunction

    // Sum the last capture of a tracking window and leave the window open for its test. The
    // base class sums it while one more capture is asked for, so that it closes nothing.
    function void sum_last(capture_samples capture);
      if (!open)
        open_window();
      needed++;
      void'(super.add(capture, 0));
      needed--;
    endfunction

    // Outcome of the open window's test at a given guard, and its peak
    function bit verdict(int guard_value, int k, output int peak_lag);
      longint mag[WINDOW_LAGS];
      longint floor_sum = 0;
      int peak = 0;
      for (int j = 0; j < WINDOW_LAGS; j++) begin
        mag[j] = magnitude(sum_i[j], sum_q[j]);
        if (mag[j] > mag[peak])
          peak = j;
      end
      for (int j = 0; j < WINDOW_LAGS; j++)
        if (j - peak > guard_value || peak - j > guard_value)
          floor_sum += mag[j];
      peak_lag = l0 + peak;

      // With the guard on, the peak must also lie within one lag of the published estimate
      if (guard_value != 0 && (peak_lag > delay + 1 || peak_lag < delay - 1))
        return 0;
      return mag[peak] > 0 && mag[peak] * 4 >= floor_sum * k;
    endfunction

    // Close a tracking window with the guard in force
    function void close_tracking(int k);
      int peak;
      int unguarded_peak;
      bit valid;
      valid = verdict(guard, k, peak);
      result_unguarded = verdict(0, k, unguarded_peak);
      result_guard = guard;
      open = 0;
      added = 0;
      result_tracking = 1;
      finish(peak, valid, isolation(energy, magnitude(sum_i[peak - l0], sum_q[peak - l0])));
      if (result_valid) begin
        invalid_count = 0;
      end else begin
        invalid_count++;
        if (invalid_count == INVALID_LIMIT) begin
          tracking = 0;
          invalid_count = 0;
          sweep_window = 0;
        end
      end
    endfunction

  endclass

endpackage
