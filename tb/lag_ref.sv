// Correlator reference of the one-lag rule
package lag_ref_pkg;
  timeunit 1ns;
  timeprecision 1ps;
  import afc_tb_pkg::*;
  import corr_ref_pkg::*;
  import guard_ref_pkg::*;

  // A guarded band that also keeps, for each tracking result, the estimate that the window was
  // held to and the outcome of the guard test alone, which release 1.4 gives
  class lag_band extends guard_band;

    int result_estimate = 0;
    bit result_test = 0;
    int refused = 0;

    // Guard test of the open window without the one-lag rule
    function bit guard_test(int guard_value, int k);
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
      return mag[peak] > 0 && mag[peak] * 4 >= floor_sum * k;
    endfunction

    // Add one capture; returns 1 when it closes a window that gives a result. A tracking
    // window's test is repeated without the rule before the window closes.
    function bit add(capture_samples capture, int k);
      if (!open)
        open_window();
      if (!tracking || added + 1 < needed)
        return super.add(capture, k);
      sum_last(capture);
      result_estimate = delay;
      result_test = guard_test(guard, k);
      close_tracking(k);
      if (result_test && !result_valid)
        refused++;
      return 1;
    endfunction

  endclass

endpackage
