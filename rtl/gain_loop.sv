// Gain loop and front-end outputs, core clock domain

module gain_loop (
  input  logic        clk_core,
  input  logic        rst_n,          // synchronized core reset

  // per band settings, 8 bits per band unless stated
  input  logic [1:0]  auto_mode,
  input  logic [15:0] manual_gain,
  input  logic [15:0] margin,
  input  logic [15:0] gain_min,
  input  logic [15:0] gain_max,
  input  logic [15:0] gain_step,

  // estimates
  input  logic [19:0] est_iso,
  input  logic [1:0]  est_update,

  // gain codes in use
  output logic [15:0] gain_code,
  output logic [1:0]  gain_update,    // one-cycle pulse when a code changes

  // front end
  input  logic [1:0]  band_mute,      // from the supervisors
  output logic [7:0]  fe_gain0,
  output logic [7:0]  fe_gain1,
  output logic [1:0]  fe_mute
);

endmodule
