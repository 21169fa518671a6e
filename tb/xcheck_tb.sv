// Unknown-state testbench for the control outputs

`timescale 1ns/1ps

module xcheck_tb;

  logic clk_core = 1'b0;
  logic clk_band0 = 1'b0;
  logic clk_band1 = 1'b0;
  logic core_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic band0_rst_n = 1'b0;
  logic band1_rst_n = 1'b0;

  logic        band0_tx_valid;
  logic        band1_tx_valid;
  logic        s_axi_awready;
  logic        s_axi_wready;
  logic        s_axi_bvalid;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arready;
  logic        s_axi_rvalid;
  logic [1:0]  s_axi_rresp;
  logic        reg_phase;
  logic [7:0]  fe_gain0;
  logic [7:0]  fe_gain1;
  logic [1:0]  fe_mute;

  bit checking = 1'b0;
  int samples = 0;
  int unknown = 0;

  // Design with idle inputs
  afc_top dut (
    .clk_core       (clk_core),
    .core_rst_n     (core_rst_n),
    .reg_rst_n      (reg_rst_n),
    .clk_band0      (clk_band0),
    .band0_rst_n    (band0_rst_n),
    .band0_rx_valid (1'b0),
    .band0_rx_i     (12'h0),
    .band0_rx_q     (12'h0),
    .band0_tx_valid (band0_tx_valid),
    .band0_tx_i     (),
    .band0_tx_q     (),
    .clk_band1      (clk_band1),
    .band1_rst_n    (band1_rst_n),
    .band1_rx_valid (1'b0),
    .band1_rx_i     (12'h0),
    .band1_rx_q     (12'h0),
    .band1_tx_valid (band1_tx_valid),
    .band1_tx_i     (),
    .band1_tx_q     (),
    .s_axi_awvalid  (1'b0),
    .s_axi_awready  (s_axi_awready),
    .s_axi_awaddr   (16'h0),
    .s_axi_wvalid   (1'b0),
    .s_axi_wready   (s_axi_wready),
    .s_axi_wdata    (32'h0),
    .s_axi_wstrb    (4'h0),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (1'b0),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_arvalid  (1'b0),
    .s_axi_arready  (s_axi_arready),
    .s_axi_araddr   (16'h0),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (1'b0),
    .s_axi_rdata    (),
    .s_axi_rresp    (s_axi_rresp),
    .reg_phase      (reg_phase),
    .fe_gain0       (fe_gain0),
    .fe_gain1       (fe_gain1),
    .fe_mute        (fe_mute),
    .fe_mute_req    (1'b0),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (8'h0),
    .scan_out       ()
  );

  // Clocks; the band clocks are a little off the core so that their edges drift
  always #4.069 clk_core = ~clk_core;
  always #4.061 clk_band0 = ~clk_band0;
  always #4.077 clk_band1 = ~clk_band1;

  // Check every control output on each falling core edge
  always @(negedge clk_core) begin
    if (checking) begin
      samples++;
      check("band0_tx_valid", band0_tx_valid);
      check("band1_tx_valid", band1_tx_valid);
      check("s_axi_awready", s_axi_awready);
      check("s_axi_wready", s_axi_wready);
      check("s_axi_bvalid", s_axi_bvalid);
      check("s_axi_bresp", s_axi_bresp);
      check("s_axi_arready", s_axi_arready);
      check("s_axi_rvalid", s_axi_rvalid);
      check("s_axi_rresp", s_axi_rresp);
      check("reg_phase", reg_phase);
      check("fe_gain0", fe_gain0);
      check("fe_gain1", fe_gain1);
      check("fe_mute", fe_mute);
    end
  end

  function automatic void check(string name, logic [7:0] value);
    if ($isunknown(value)) begin
      unknown++;
      if (unknown <= 20) begin
        $display("xcheck: %0.1f ns: %s is %0b", $realtime, name, value);
      end
    end
  endfunction

  task automatic run_core_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  // Pulse one reset in mid-run, then run on
  task automatic pulse_reset(string name);
    $display("xcheck: %s alone", name);
    case (name)
      "core_rst_n":  core_rst_n = 1'b0;
      "reg_rst_n":   reg_rst_n = 1'b0;
      "band0_rst_n": band0_rst_n = 1'b0;
      "band1_rst_n": band1_rst_n = 1'b0;
      default:       $fatal(1, "XCHECK FAIL: no reset %s", name);
    endcase
    run_core_cycles(20);

    // Release off the clock edge
    #1.3;
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    band0_rst_n = 1'b1;
    band1_rst_n = 1'b1;
    run_core_cycles(120);
  endtask

  initial begin
    // Assert every reset with the clocks running, and start checking once
    // the codes that load on clock edges during reset have settled
    $display("xcheck: every reset asserted");
    run_core_cycles(32);
    checking = 1'b1;
    run_core_cycles(8);

    // Release the resets at unrelated times
    #0.7 core_rst_n = 1'b1;
    #3.1 reg_rst_n = 1'b1;
    #5.3 band0_rst_n = 1'b1;
    #2.9 band1_rst_n = 1'b1;
    $display("xcheck: every reset released, idle for 400 core cycles");
    run_core_cycles(400);

    // Apply each reset alone
    pulse_reset("core_rst_n");
    pulse_reset("reg_rst_n");
    pulse_reset("band0_rst_n");
    pulse_reset("band1_rst_n");

    // Report
    if (samples == 0) begin
      $error("XCHECK FAIL: no output was sampled");
    end else if (unknown != 0) begin
      $error("XCHECK FAIL: %0d unknown control outputs in %0d samples", unknown, samples);
    end else begin
      $display("XCHECK PASS: 13 control outputs known in %0d samples", samples);
    end
    $finish;
  end

endmodule
