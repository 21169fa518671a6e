// Band datapath and control, band clock domain

module afc_band #(
  parameter int LANES = 2
) (
  // clock, resets and test
  input  logic        clk_band,      // raw port clock, before the root gate
  input  logic        port_rst_n,    // raw port reset, asynchronous
  input  logic        soft_rst,      // soft reset from the supervisor, clk_core flop
  input  logic        test_mode,

  // converter streams
  input  logic        rx_valid,
  input  logic [11:0] rx_i,
  input  logic [11:0] rx_q,
  output logic        tx_valid,
  output logic [11:0] tx_i,
  output logic [11:0] tx_q,

  // settings from the core, held while set_req differs from set_ack
  input  logic        set_req,
  input  logic [7:0]  set_delay,
  input  logic [3:0]  set_mu,
  input  logic        set_adapt,
  input  logic [7:0]  set_gain,
  input  logic [23:0] set_osc_thresh,
  input  logic [3:0]  set_ckpt_log2,
  input  logic        set_det_enable,
  input  logic        set_stop_on_osc,
  output logic        set_ack,

  // commands from the core
  input  logic        mute_req,      // level
  input  logic        stop_cmd,      // toggle
  input  logic        unmute_cmd,    // toggle
  input  logic        cap_arm,       // toggle
  input  logic        start_cold,    // level, stable during reset
  input  logic        start_base,    // level, stable during reset

  // status to the core
  output logic        heartbeat,     // toggle on the twin branch, reset by port reset only
  output logic [1:0]  state,         // Gray: 00 init, 01 running, 11 stopping, 10 stopped
  output logic        det_muted,
  output logic        base,
  output logic        osc_trip,      // toggle
  output logic        cap_done,      // toggle

  // capture write port
  output logic        cap_clk,
  output logic        cap_we,
  output logic [8:0]  cap_addr,
  output logic [31:0] cap_wdata
);

endmodule
