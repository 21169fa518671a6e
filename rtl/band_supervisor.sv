// Band supervisor, core clock domain

module band_supervisor (
  input  logic        clk_core,
  input  logic        core_rst_n,     // synchronized core reset
  input  logic        band_port_rst_n,// raw band port reset, asynchronous
  input  logic        test_mode,

  // to the band
  output logic        soft_rst,
  output logic        set_req,
  output logic [7:0]  set_delay,
  output logic [3:0]  set_mu,
  output logic        set_adapt,
  output logic [7:0]  set_gain,
  output logic [23:0] set_osc_thresh,
  output logic [3:0]  set_ckpt_log2,
  output logic        set_det_enable,
  output logic        set_stop_on_osc,
  output logic        mute_req,
  output logic        stop_cmd,
  output logic        unmute_cmd,
  output logic        cap_arm,
  output logic        start_cold,
  output logic        start_base,

  // from the band
  input  logic        set_ack,
  input  logic        heartbeat,
  input  logic [1:0]  band_state,
  input  logic        det_muted,
  input  logic        base,
  input  logic        osc_trip,
  input  logic        cap_done,

  // settings from the core's copies of the registers
  input  logic [7:0]  cfg_delay,
  input  logic [3:0]  cfg_mu,
  input  logic        cfg_adapt,
  input  logic [23:0] cfg_osc_thresh,
  input  logic [3:0]  cfg_ckpt_log2,
  input  logic        cfg_det_enable,
  input  logic        cfg_stop_on_osc,
  input  logic        cfg_update,     // pulse: copies changed, send again
  input  logic [7:0]  gain_code,      // from the gain loop
  input  logic        gain_update,    // pulse: gain code changed

  // commands, one-cycle pulses on clk_core
  input  logic        cmd_stop,
  input  logic        cmd_restart,
  input  logic        cmd_unmute,
  input  logic        cmd_arm,        // from the correlator or a register write
  input  logic        mute_in,        // software mute, front-end request or core reset

  // status to the core
  output logic [2:0]  status_state,   // 0 reset, 1 init, 2 running, 3 stopping, 4 stopped, 5 lost
  output logic        status_det_muted,
  output logic        status_base,
  output logic        status_cold,
  output logic        osc_trip_pulse,
  output logic [1:0]  cap_state,      // 0 empty, 1 armed, 2 done
  output logic        cap_done_pulse,
  output logic        band_in_reset,  // band in reset or lost: its commands end with SLVERR
  output logic        band_mute       // to fe_mute
);

endmodule
