// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int PATTERN_BITS = 96;
  localparam real HALF_PERIOD = 20.0;

  logic clk_scan = 1'b0;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  int chain_length [CHAINS];
  logic [PATTERN_BITS-1:0] pattern [CHAINS];
  int longest = 0;
  int errors = 0;
  int compared = 0;

  // Design in shift mode, with every reset released
  afc_top dut (
    .clk_core       (clk_scan),
    .core_rst_n     (1'b1),
    .reg_rst_n      (1'b1),
    .clk_band0      (clk_scan),
    .band0_rst_n    (1'b1),
    .band0_rx_valid (1'b0),
    .band0_rx_i     (12'h0),
    .band0_rx_q     (12'h0),
    .band0_tx_valid (),
    .band0_tx_i     (),
    .band0_tx_q     (),
    .clk_band1      (clk_scan),
    .band1_rst_n    (1'b1),
    .band1_rx_valid (1'b0),
    .band1_rx_i     (12'h0),
    .band1_rx_q     (12'h0),
    .band1_tx_valid (),
    .band1_tx_i     (),
    .band1_tx_q     (),
    .s_axi_awvalid  (1'b0),
    .s_axi_awready  (),
    .s_axi_awaddr   (16'h0),
    .s_axi_wvalid   (1'b0),
    .s_axi_wready   (),
    .s_axi_wdata    (32'h0),
    .s_axi_wstrb    (4'h0),
    .s_axi_bvalid   (),
    .s_axi_bready   (1'b1),
    .s_axi_bresp    (),
    .s_axi_arvalid  (1'b0),
    .s_axi_arready  (),
    .s_axi_araddr   (16'h0),
    .s_axi_rvalid   (),
    .s_axi_rready   (1'b1),
    .s_axi_rdata    (),
    .s_axi_rresp    (),
    .reg_phase      (),
    .fe_gain0       (),
    .fe_gain1       (),
    .fe_mute        (),
    .fe_mute_req    (1'b0),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  always #(HALF_PERIOD) clk_scan = ~clk_scan;

  initial begin
    int seed;

    // Read the chain lengths
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("chain%0d=%%d", c), chain_length[c])) begin
        $fatal(1, "SCAN FAIL: no length given for chain %0d (+chain%0d=N)", c, c);
      end
      if (chain_length[c] < 1) begin
        $fatal(1, "SCAN FAIL: chain %0d has length %0d", c, chain_length[c]);
      end
      if (chain_length[c] > longest) begin
        longest = chain_length[c];
      end
      $display("scan: chain %0d, %0d flops", c, chain_length[c]);
    end

    // Make a pattern for each chain, starting with 0011 so that both edges pass
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    for (int c = 0; c < CHAINS; c++) begin
      pattern[c] = {$urandom(seed + c), $urandom, $urandom};
      pattern[c][3:0] = 4'b1100;
    end

    // Shift; the bit driven after falling edge n leaves the chain by falling edge n + length
    $display("scan: shifting %0d bits through every chain at 25 MHz", longest + PATTERN_BITS);
    for (int n = 0; n < longest + PATTERN_BITS; n++) begin
      @(negedge clk_scan);
      for (int c = 0; c < CHAINS; c++) begin
        int k;
        k = n - chain_length[c];
        if (k >= 0 && k < PATTERN_BITS) begin
          compared++;
          if (scan_out[c] !== pattern[c][k]) begin
            errors++;
            if (errors <= 20) begin
              $display("scan: chain %0d bit %0d: scan_out %b, expected %b", c, k, scan_out[c], pattern[c][k]);
            end
          end
        end
        scan_in[c] = (n < PATTERN_BITS) ? pattern[c][n] : 1'b0;
      end
    end

    // Report
    for (int c = 0; c < CHAINS; c++) begin
      $display("scan: chain %0d compared %0d bits after %0d cycles", c, PATTERN_BITS, chain_length[c]);
    end
    if (errors != 0 || compared != CHAINS * PATTERN_BITS) begin
      $error("SCAN FAIL: %0d of %0d bits differ", errors, compared);
    end else begin
      $display("SCAN PASS: %0d bits through %0d chains", compared, CHAINS);
    end
    $finish;
  end

endmodule
