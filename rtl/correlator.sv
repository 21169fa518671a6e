// Correlator, capture reads and estimates, core clock domain

module correlator (
  input  logic        clk_core,
  input  logic        rst_n,          // synchronized core reset

  // schedule and settings
  input  logic        corr_run,
  input  logic        corr_hold,
  input  logic [3:0]  noise_k,
  input  logic [1:0]  band_running,   // status_state == running, per band
  input  logic [3:0]  cap_state,      // per band, 2 bits each
  input  logic [1:0]  cap_done_pulse,
  output logic [1:0]  arm_request,    // one-cycle pulse to a supervisor

  // capture read ports, port B of each 512x32 wrapper
  output logic [1:0]  cap_read_en,
  output logic [17:0] cap_read_addr,  // 9 bits per band
  input  logic [63:0] cap_read_data,  // 32 bits per band
  input  logic [1:0]  cap_read_valid,

  // register reads of a capture, core clock
  input  logic        reg_cap_req,    // one-cycle pulse
  input  logic        reg_cap_band,
  input  logic [8:0]  reg_cap_word,
  output logic        reg_cap_ack,    // one-cycle pulse with data
  output logic [31:0] reg_cap_data,

  // estimates, per band
  output logic [15:0] est_delay,      // 8 bits per band
  output logic [19:0] est_iso,        // 10 bits per band
  output logic [1:0]  est_seen,       // a valid estimate since reset
  output logic [1:0]  est_update      // one-cycle pulse on each valid estimate
);

endmodule
