// Band clock and reset control

module band_clkctl (
  input  logic       clk_band,
  input  logic       port_rst_n,
  input  logic       soft_rst,
  input  logic       test_mode,

  // sequencer phase, from the gated branch
  input  logic       seq_running,
  input  logic       seq_stopping,
  input  logic       seq_drained,

  output logic       clk_gated,
  output logic       rst_n,
  output logic       write_rst_n,
  output logic       heartbeat,
  output logic [1:0] state
);

  localparam logic [1:0] STATE_INIT     = 2'b00;
  localparam logic [1:0] STATE_RUNNING  = 2'b01;
  localparam logic [1:0] STATE_STOPPING = 2'b11;
  localparam logic [1:0] STATE_STOPPED  = 2'b10;

  logic       clk_twin;
  logic       band_arst_n;
  logic       write_in_reset;
  logic       twin_rst_n;
  logic       port_twin_rst_n;
  logic       gate_enable;
  logic [1:0] heartbeat_count;

  // Mask the soft reset in test mode to avoid resetting the band while the
  // core's scan chains shift.
  assign band_arst_n = port_rst_n & (test_mode | ~soft_rst);

  // Root gate and its twin
  clock_gate u_root_gate (
    .clk         (clk_band),
    .enable      (gate_enable),
    .test_enable (test_mode),
    .gated_clk   (clk_gated)
  );

  clock_gate u_twin_gate (
    .clk         (clk_band),
    .enable      (1'b1),
    .test_enable (test_mode),
    .gated_clk   (clk_twin)
  );

  // Band reset on the gated clock
  reset_sync u_band_reset (
    .clk       (clk_gated),
    .arst_n    (band_arst_n),
    .test_mode (test_mode),
    .rst_n     (rst_n)
  );

  // Band reset caught on the gated clock, for the memories' write enables, so
  // that a reset that asserts while the band clock runs changes them only on
  // a clock edge
  reset_catch u_write_reset (
    .clk       (clk_gated),
    .arst_n    (band_arst_n),
    .test_mode (test_mode),
    .in_reset  (write_in_reset)
  );

  assign write_rst_n = !write_in_reset;

  // Band reset on the twin clock
  reset_sync u_twin_reset (
    .clk       (clk_twin),
    .arst_n    (band_arst_n),
    .test_mode (test_mode),
    .rst_n     (twin_rst_n)
  );

  // Port reset alone, for the heartbeat
  reset_sync u_port_reset (
    .clk       (clk_twin),
    .arst_n    (port_rst_n),
    .test_mode (test_mode),
    .rst_n     (port_twin_rst_n)
  );

  // Stop sequencer and gate enable
  // The enable resets to 1, which keeps the gate open while the band is in
  // reset. Once stopped, only a reset opens it again.
  always_ff @(posedge clk_twin or negedge twin_rst_n) begin
    if (!twin_rst_n) begin
      gate_enable <= 1'b1;
      state       <= STATE_INIT;
    end else if (state != STATE_STOPPED) begin
      if (seq_drained) begin
        gate_enable <= 1'b0;
        state       <= STATE_STOPPED;
      end else if (seq_stopping) begin
        state <= STATE_STOPPING;
      end else if (seq_running) begin
        state <= STATE_RUNNING;
      end
    end
  end

  // Heartbeat
  // Toggle every fourth cycle. The core then sees steady runs between
  // changes even when both clocks have the same frequency.
  always_ff @(posedge clk_twin or negedge port_twin_rst_n) begin
    if (!port_twin_rst_n) begin
      heartbeat_count <= 2'd0;
      heartbeat       <= 1'b0;
    end else begin
      heartbeat_count <= heartbeat_count + 2'd1;
      if (heartbeat_count == 2'd3) begin
        heartbeat <= ~heartbeat;
      end
    end
  end

endmodule
