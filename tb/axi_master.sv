// Register port master
module axi_master (
  input  logic        clk,
  input  logic        reg_phase,
  input  logic        rst_n,
  output logic        awvalid,
  input  logic        awready,
  output logic [15:0] awaddr,
  output logic        wvalid,
  input  logic        wready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  input  logic        bvalid,
  output logic        bready,
  input  logic [1:0]  bresp,
  output logic        arvalid,
  input  logic        arready,
  output logic [15:0] araddr,
  input  logic        rvalid,
  output logic        rready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp
);
  timeunit 1ns;
  timeprecision 1ps;
  import afc_tb_pkg::*;

  localparam int WAIT_LIMIT = 32;
  localparam int GIVE_UP = 400;

  typedef struct packed {
    logic        in_reset;
    logic        awready;
    logic        wready;
    logic        bvalid;
    logic [1:0]  bresp;
    logic        arready;
    logic        rvalid;
    logic [31:0] rdata;
    logic [1:0]  rresp;
  } snapshot_t;

  // Register edges seen and the longest wait for a response
  int reg_cycle = 0;
  int max_wait = 0;
  int accesses = 0;
  bit edge_next = 0;
  bit random_ready = 0;
  int aborts = 0;
  bit phase_check = 0;
  int reset_cycles = 0;
  int running_cycles = 0;
  logic last_phase = 0;
  int last_write_edge = 0;

  initial begin
    awvalid = 0;
    awaddr = '0;
    wvalid = 0;
    wdata = '0;
    wstrb = '0;
    bready = 1;
    arvalid = 0;
    araddr = '0;
    rready = 1;
  end

  // Remember a register reset, however short, until the next sample point
  bit reset_pulse = 0;

  always @(negedge rst_n)
    reset_pulse = 1;

  // Find the register edges from reg_phase
  always @(negedge clk)
    edge_next = (reg_phase === 1'b1) && (rst_n === 1'b1) && !reset_pulse;

  always @(posedge clk)
    if (edge_next)
      reg_cycle++;

  // Check the port during a register reset and the register clock outside it
  always @(negedge clk) begin
    if (rst_n === 1'b0 || reset_pulse) begin
      reset_cycles++;
      running_cycles = 0;
      if (rst_n === 1'b0 && reset_cycles > 1 &&
          (awready !== 1'b0 || wready !== 1'b0 || arready !== 1'b0 || bvalid !== 1'b0 ||
           rvalid !== 1'b0))
        fail("register port not idle during the register reset");
    end else begin
      reset_cycles = 0;
      running_cycles++;
      if (phase_check && running_cycles > 8) begin
        if ($isunknown(reg_phase))
          fail("reg_phase is unknown");
        else if (running_cycles > 9 && reg_phase == last_phase)
          fail("reg_phase does not alternate on core cycles");
      end
      if (phase_check && running_cycles > 8 && reg_phase === 1'b1) begin
        if (bvalid === 1'b1 && !write_busy)
          fail("bvalid with no write in progress");
        if (rvalid === 1'b1 && !read_busy)
          fail("rvalid with no read in progress");
      end
    end
    last_phase = reg_phase;
    #0.001;
    reset_pulse = (rst_n === 1'b0);
  end

  // Wait for the next register edge, or a core cycle during the register reset
  task automatic reg_step(output snapshot_t snap);
    do
      @(negedge clk);
    while (reg_phase !== 1'b1 && rst_n !== 1'b0 && !reset_pulse);
    snap.in_reset = (rst_n !== 1'b1) || reset_pulse;
    snap.awready = awready;
    snap.wready = wready;
    snap.bvalid = bvalid;
    snap.bresp = bresp;
    snap.arready = arready;
    snap.rvalid = rvalid;
    snap.rdata = rdata;
    snap.rresp = rresp;
    @(posedge clk);
    #1;
  endtask

  function automatic void record_wait(int waited, string kind, logic [15:0] addr);
    accesses++;
    if (waited > max_wait)
      max_wait = waited;
    if (waited > WAIT_LIMIT)
      fail($sformatf("%s of %h waited %0d register cycles", kind, addr, waited));
  endfunction

  // Write engine; hold keeps the write offered through a register reset
  task automatic run_write(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           input bit hold, output logic [1:0] resp, output bit cut);
    snapshot_t snap;
    int first_edge;
    int steps = 0;
    bit address_done = 0;
    bit data_done = 0;
    bit response_seen = 0;
    logic [1:0] first_resp = '0;
    resp = RESP_SLVERR;
    cut = 0;

    // Start just after a register edge
    if (hold) begin
      @(posedge clk);
      #1;
    end else begin
      do
        reg_step(snap);
      while (snap.in_reset);
    end
    awvalid = 1;
    awaddr = addr;
    wvalid = 1;
    wdata = data;
    wstrb = strb;
    first_edge = reg_cycle + 1;

    forever begin
      reg_step(snap);
      steps++;
      if (snap.in_reset) begin
        if (!hold) begin
          awvalid = 0;
          wvalid = 0;
          aborts++;
          cut = 1;
          if (!abort_ok)
            fail($sformatf("write of %h cut by the register reset", addr));
          break;
        end
        first_edge = reg_cycle + 1;
        continue;
      end

      // Take the response offered before this edge
      if (snap.bvalid === 1'b1) begin
        if (!(address_done && data_done))
          fail($sformatf("bvalid before the write of %h was taken", addr));
        if (!response_seen) begin
          response_seen = 1;
          first_resp = snap.bresp;
          record_wait(reg_cycle - first_edge + 1, "write", addr);
        end else if (snap.bresp !== first_resp)
          fail($sformatf("bresp of %h changed while stalled", addr));
        if (bready) begin
          resp = snap.bresp;
          break;
        end
      end else if (response_seen)
        fail($sformatf("bvalid of %h fell before bready", addr));

      // Drop the valids taken at this edge
      if (awvalid && wvalid && snap.awready !== snap.wready)
        fail($sformatf("awready and wready differ for %h", addr));
      if (awvalid && snap.awready === 1'b1) begin
        awvalid = 0;
        awaddr = 16'(random_next());
        address_done = 1;
      end
      if (wvalid && snap.wready === 1'b1) begin
        wvalid = 0;
        wdata = random_next();
        data_done = 1;
      end
      if (random_ready)
        bready = (random_range(0, 3) != 0);
      if (steps > GIVE_UP) begin
        fail($sformatf("write of %h has no response", addr));
        cut = 1;
        awvalid = 0;
        wvalid = 0;
        break;
      end
    end
    bready = 1;
    last_write_edge = reg_cycle;
  endtask

  // Read engine; hold keeps the read offered through a register reset
  task automatic run_read(input logic [15:0] addr, input bit hold, output logic [31:0] data,
                          output logic [1:0] resp, output bit cut);
    snapshot_t snap;
    int first_edge;
    int steps = 0;
    bit address_done = 0;
    bit response_seen = 0;
    logic [33:0] first_response = '0;
    resp = RESP_SLVERR;
    cut = 0;
    data = '0;

    // Start just after a register edge
    if (hold) begin
      @(posedge clk);
      #1;
    end else begin
      do
        reg_step(snap);
      while (snap.in_reset);
    end
    arvalid = 1;
    araddr = addr;
    first_edge = reg_cycle + 1;

    forever begin
      reg_step(snap);
      steps++;
      if (snap.in_reset) begin
        if (!hold) begin
          arvalid = 0;
          aborts++;
          cut = 1;
          if (!abort_ok)
            fail($sformatf("read of %h cut by the register reset", addr));
          break;
        end
        first_edge = reg_cycle + 1;
        continue;
      end

      // Take the response offered before this edge
      if (snap.rvalid === 1'b1) begin
        if (!address_done)
          fail($sformatf("rvalid before the read of %h was taken", addr));
        if (!response_seen) begin
          response_seen = 1;
          first_response = {snap.rresp, snap.rdata};
          record_wait(reg_cycle - first_edge + 1, "read", addr);
        end else if ({snap.rresp, snap.rdata} !== first_response)
          fail($sformatf("read response of %h changed while stalled", addr));
        if (rready) begin
          resp = snap.rresp;
          data = snap.rdata;
          break;
        end
      end else if (response_seen)
        fail($sformatf("rvalid of %h fell before rready", addr));

      // Drop the valid taken at this edge
      if (arvalid && snap.arready === 1'b1) begin
        arvalid = 0;
        araddr = 16'(random_next());
        address_done = 1;
      end
      if (random_ready)
        rready = (random_range(0, 3) != 0);
      if (steps > GIVE_UP) begin
        fail($sformatf("read of %h has no response", addr));
        cut = 1;
        arvalid = 0;
        break;
      end
    end
    rready = 1;
  endtask

  // Serve the requests that the package's register tasks post
  initial
    forever begin
      wait (write_request);
      run_write(write_addr, write_data, write_strb, write_hold, write_resp, write_cut);
      write_request = 0;
    end

  initial
    forever begin
      wait (read_request);
      run_read(read_addr, read_hold, read_data, read_resp, read_cut);
      read_request = 0;
    end

endmodule
