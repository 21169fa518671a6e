// Scan capture testbench

`timescale 1ns/1ps

module capture_tb;

  localparam int CHAINS = 8;
  localparam int LONGEST = 2048;
  localparam int INPUT_BITS = 124;
  localparam real HALF_PERIOD = 20.0;

  logic clk_scan = 1'b0;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  // Data inputs, random but held through the whole run
  logic band0_rx_valid = 1'b0;
  logic [11:0] band0_rx_i = '0;
  logic [11:0] band0_rx_q = '0;
  logic band1_rx_valid = 1'b0;
  logic [11:0] band1_rx_i = '0;
  logic [11:0] band1_rx_q = '0;
  logic s_axi_awvalid = 1'b0;
  logic [15:0] s_axi_awaddr = '0;
  logic s_axi_wvalid = 1'b0;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_bready = 1'b0;
  logic s_axi_arvalid = 1'b0;
  logic [15:0] s_axi_araddr = '0;
  logic s_axi_rready = 1'b0;
  logic fe_mute_req = 1'b0;

  int chain_length [CHAINS];
  logic [LONGEST-1:0] pattern [CHAINS];
  logic [LONGEST-1:0] captured [CHAINS];
  int longest = 0;

  // Design in test mode, with every reset released
  afc_top dut (
    .clk_core       (clk_scan),
    .core_rst_n     (1'b1),
    .reg_rst_n      (1'b1),
    .clk_band0      (clk_scan),
    .band0_rst_n    (1'b1),
    .band0_rx_valid (band0_rx_valid),
    .band0_rx_i     (band0_rx_i),
    .band0_rx_q     (band0_rx_q),
    .band0_tx_valid (),
    .band0_tx_i     (),
    .band0_tx_q     (),
    .clk_band1      (clk_scan),
    .band1_rst_n    (1'b1),
    .band1_rx_valid (band1_rx_valid),
    .band1_rx_i     (band1_rx_i),
    .band1_rx_q     (band1_rx_q),
    .band1_tx_valid (),
    .band1_tx_i     (),
    .band1_tx_q     (),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_bvalid   (),
    .s_axi_bready   (s_axi_bready),
    .s_axi_bresp    (),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_rvalid   (),
    .s_axi_rready   (s_axi_rready),
    .s_axi_rdata    (),
    .s_axi_rresp    (),
    .reg_phase      (),
    .fe_gain0       (),
    .fe_gain1       (),
    .fe_mute        (),
    .fe_mute_req    (fe_mute_req),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  always #(HALF_PERIOD) clk_scan = ~clk_scan;

  initial begin
    int seed;
    int result;
    string result_path;
    string line;
    int changed;
    int unknown;
    logic [127:0] inputs;

    // Read the chain lengths, the seed and the result file
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("chain%0d=%%d", c), chain_length[c])) begin
        $fatal(1, "CAPTURE FAIL: no length given for chain %0d (+chain%0d=N)", c, c);
      end
      if (chain_length[c] < 1 || chain_length[c] > LONGEST) begin
        $fatal(1, "CAPTURE FAIL: chain %0d has length %0d, outside 1 to %0d", c, chain_length[c], LONGEST);
      end
      if (chain_length[c] > longest) begin
        longest = chain_length[c];
      end
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      $fatal(1, "CAPTURE FAIL: no seed given (+seed=N)");
    end
    if (!$value$plusargs("result=%s", result_path)) begin
      $fatal(1, "CAPTURE FAIL: no result file given (+result=PATH)");
    end

    // Draw one random state for every flop of every chain
    void'($urandom(seed));
    for (int c = 0; c < CHAINS; c++) begin
      pattern[c] = '0;
      for (int k = 0; k < chain_length[c]; k++) begin
        pattern[c][k] = $urandom % 2;
      end
    end

    // Draw the data inputs. Keep the register addresses within the global and
    // band pages (0x0000 to 0x03FF) and the captures (0x1000 to 0x13FF), so
    // that a random access selects a register more often.
    inputs = {$urandom, $urandom, $urandom, $urandom};
    {band0_rx_valid, band0_rx_i, band0_rx_q, band1_rx_valid, band1_rx_i, band1_rx_q,
     s_axi_awvalid, s_axi_awaddr, s_axi_wvalid, s_axi_wdata, s_axi_wstrb, s_axi_bready,
     s_axi_arvalid, s_axi_araddr, s_axi_rready, fe_mute_req} = inputs[INPUT_BITS-1:0];
    s_axi_awaddr &= 16'h13FF;
    s_axi_araddr &= 16'h13FF;

    // Load the state; shorter chains take leading zeros that pass through them
    $display("capture: seed %0d, loading %0d bits into every chain", seed, longest);
    for (int n = 0; n < longest; n++) begin
      @(negedge clk_scan);
      for (int c = 0; c < CHAINS; c++) begin
        int k;
        k = n - (longest - chain_length[c]);
        scan_in[c] = (k >= 0) ? pattern[c][k] : 1'b0;
      end
    end

    // Apply one capture clock with scan_en low
    @(negedge clk_scan);
    scan_en = 1'b0;
    $display("capture: one capture clock with scan_en = 0");
    @(negedge clk_scan);
    scan_en = 1'b1;

    // Unload; bit k leaves the chain after k shift clocks and came from the flop that pattern bit k loaded
    for (int n = 0; n < longest; n++) begin
      if (n > 0) begin
        @(negedge clk_scan);
      end
      for (int c = 0; c < CHAINS; c++) begin
        if (n < chain_length[c]) begin
          captured[c][n] = scan_out[c];
        end
        scan_in[c] = 1'b0;
      end
    end

    // Write the loaded and unloaded bits of every chain
    result = $fopen(result_path, "w");
    if (result == 0) begin
      $fatal(1, "CAPTURE FAIL: cannot write %s", result_path);
    end
    $fdisplay(result, "inputs %b", {band0_rx_valid, band0_rx_i, band0_rx_q, band1_rx_valid, band1_rx_i,
                                    band1_rx_q, s_axi_awvalid, s_axi_awaddr, s_axi_wvalid, s_axi_wdata,
                                    s_axi_wstrb, s_axi_bready, s_axi_arvalid, s_axi_araddr, s_axi_rready,
                                    fe_mute_req});
    for (int c = 0; c < CHAINS; c++) begin
      changed = 0;
      unknown = 0;
      line = "";
      for (int k = 0; k < chain_length[c]; k++) begin
        line = {line, $sformatf("%b", pattern[c][k])};
      end
      $fdisplay(result, "loaded %0d %s", c, line);
      line = "";
      for (int k = 0; k < chain_length[c]; k++) begin
        line = {line, $sformatf("%b", captured[c][k])};
        if ($isunknown(captured[c][k])) begin
          unknown++;
        end else if (captured[c][k] != pattern[c][k]) begin
          changed++;
        end
      end
      $fdisplay(result, "unloaded %0d %s", c, line);
      $display("capture: chain %0d, %0d flops, %0d changed by the capture, %0d unknown",
               c, chain_length[c], changed, unknown);
    end
    $fclose(result);
    $display("CAPTURE DONE: %0d chains written to %s", CHAINS, result_path);
    $finish;
  end

endmodule
