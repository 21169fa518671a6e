// AXI4-Lite slave, register clock domain

module axi_slave (
  input  logic        clk_reg,
  input  logic        rst_n,

  // AXI4-Lite port
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] s_axi_awaddr,   // bits 1:0 ignored, registers are 32 bits
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] s_axi_wdata,    // bits 31:24 hold no field
  /* verilator lint_on UNUSEDSIGNAL */
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]  s_axi_wstrb,    // byte 3 holds no field
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] s_axi_araddr,   // bits 1:0 ignored, registers are 32 bits
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  // register file
  output logic        write_en,
  output logic [15:2] write_addr,
  output logic [23:0] write_data,
  output logic [2:0]  write_strb,
  input  logic        write_error,
  output logic        read_en,
  output logic [15:2] read_addr,
  input  logic        read_ready,
  input  logic [31:0] read_data,
  input  logic        read_error
);

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  logic write_ready;
  logic write_start;
  logic read_ready_port;
  logic read_start;
  logic read_busy;
  logic read_finish;

  // Take the address and data one cycle before the handshake, so the port
  // inputs reach registers only
  assign write_start = s_axi_awvalid && s_axi_wvalid && !write_ready && !s_axi_bvalid;
  assign write_en    = write_ready && s_axi_awvalid && s_axi_wvalid;

  always_ff @(posedge clk_reg or negedge rst_n) begin
    if (!rst_n) begin
      write_ready  <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_bresp  <= RESP_OKAY;
    end else begin
      write_ready <= write_start;
      if (write_en) begin
        s_axi_bvalid <= 1'b1;
        s_axi_bresp  <= write_error ? RESP_SLVERR : RESP_OKAY;
      end else if (s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_reg) begin
    if (write_start) begin
      write_addr <= s_axi_awaddr[15:2];
      write_data <= s_axi_wdata[23:0];
      write_strb <= s_axi_wstrb[2:0];
    end
  end

  assign s_axi_awready = write_ready;
  assign s_axi_wready  = write_ready;

  // Serve reads
  assign read_start  = s_axi_arvalid && !read_ready_port && !read_busy && !s_axi_rvalid;
  assign read_en     = read_ready_port && s_axi_arvalid;
  assign read_finish = (read_en || read_busy) && read_ready;

  always_ff @(posedge clk_reg or negedge rst_n) begin
    if (!rst_n) begin
      read_ready_port <= 1'b0;
      read_busy       <= 1'b0;
      s_axi_rvalid    <= 1'b0;
      s_axi_rresp     <= RESP_OKAY;
    end else begin
      read_ready_port <= read_start;
      if (read_finish) begin
        read_busy    <= 1'b0;
        s_axi_rvalid <= 1'b1;
        s_axi_rresp  <= read_error ? RESP_SLVERR : RESP_OKAY;
      end else begin
        if (read_en) begin
          read_busy <= 1'b1;
        end
        if (s_axi_rready) begin
          s_axi_rvalid <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk_reg) begin
    if (read_start) begin
      read_addr <= s_axi_araddr[15:2];
    end
    if (read_finish) begin
      s_axi_rdata <= read_error ? 32'h0 : read_data;
    end
  end

  assign s_axi_arready = read_ready_port;

endmodule
