// Late settings synchronizer
module set_sync_late;
  timeunit 1ns;
  timeprecision 1ps;
  import afc_tb_pkg::*;

  // First and second stage of each band's settings synchronizer
  wire first_stage0;
  wire first_stage1;
  wire second_stage0;
  wire second_stage1;
  logic late0 = 1'b0;
  logic late1 = 1'b0;

`ifdef AFC_NETLIST
  assign first_stage0 = afc_core_reset_gain_tb.dut.\u_band0.u_seq.u_set_sync.stage1 ;
  assign first_stage1 = afc_core_reset_gain_tb.dut.\u_band1.u_seq.u_set_sync.stage1 ;
  assign second_stage0 = afc_core_reset_gain_tb.dut.\u_band0.u_seq.u_set_sync.stage2 ;
  assign second_stage1 = afc_core_reset_gain_tb.dut.\u_band1.u_seq.u_set_sync.stage2 ;

  initial begin
    force afc_core_reset_gain_tb.dut.\u_band0.u_seq.u_set_sync.stage2  = late0;
    force afc_core_reset_gain_tb.dut.\u_band1.u_seq.u_set_sync.stage2  = late1;
  end
`else
  assign first_stage0 = afc_core_reset_gain_tb.dut.u_band0.u_seq.u_set_sync.stage1;
  assign first_stage1 = afc_core_reset_gain_tb.dut.u_band1.u_seq.u_set_sync.stage1;
  assign second_stage0 = afc_core_reset_gain_tb.dut.u_band0.u_seq.u_set_sync.stage2;
  assign second_stage1 = afc_core_reset_gain_tb.dut.u_band1.u_seq.u_set_sync.stage2;

  initial begin
    force afc_core_reset_gain_tb.dut.u_band0.u_seq.u_set_sync.stage2 = late0;
    force afc_core_reset_gain_tb.dut.u_band1.u_seq.u_set_sync.stage2 = late1;
  end
`endif

  // Stage 1 as the last two falling port-clock edges saw it, and the forced value
  logic newer[2] = '{1'b0, 1'b0};
  logic older[2] = '{1'b0, 1'b0};
  logic late[2] = '{1'b0, 1'b0};

  // Rising port-clock edges, the edge at which stage 1 last changed, and the checks
  int port_edges[2] = '{0, 0};
  int change_edge[2] = '{0, 0};
  bit pending[2] = '{1'b0, 1'b0};
  int delayed[2] = '{0, 0};
  int misplaced[2] = '{0, 0};
  int mismatches[2] = '{0, 0};

  // Move the forced value on the falling edge, half a cycle from every edge that samples it.
  // It takes stage 1's value from two falling edges back, so the first rising edge that sees
  // a change is the third after the one at which stage 1 took it, one later than stage 2.
  function automatic void step(int b, logic port_reset_n, logic stage1_now);
    logic next;
    if (port_reset_n !== 1'b1) begin
      newer[b] = 1'b0;
      older[b] = 1'b0;
      late[b] = 1'b0;
      pending[b] = 0;
      return;
    end
    if (stage1_now !== newer[b]) begin
      if (pending[b])
        fail($sformatf("band %0d: stage 1 of u_set_sync changed twice within two band edges", b));
      pending[b] = 1;
      change_edge[b] = port_edges[b];
    end
    next = older[b];
    if (next !== late[b]) begin
      if (!pending[b] || port_edges[b] + 1 - change_edge[b] != 3) begin
        misplaced[b]++;
        fail($sformatf("band %0d: forced u_set_sync output changes %0d band edges after stage 1, not 3",
                       b, port_edges[b] + 1 - change_edge[b]));
      end else
        delayed[b]++;
      pending[b] = 0;
    end
    late[b] = next;
    older[b] = newer[b];
    newer[b] = stage1_now;
  endfunction

  // Check on every rising edge that the design's net carries the forced value
  function automatic void sample(int b, logic forced_now);
    port_edges[b]++;
    if (forced_now !== late[b]) begin
      mismatches[b]++;
      if (mismatches[b] == 1)
        fail($sformatf("band %0d: u_set_sync output reads %b, forced %b", b, forced_now,
                       late[b]));
    end
  endfunction

  always @(negedge afc_core_reset_gain_tb.clk_band0 or negedge afc_core_reset_gain_tb.band0_rst_n) begin
    step(0, afc_core_reset_gain_tb.band0_rst_n, first_stage0);
    late0 = late[0];
  end

  always @(negedge afc_core_reset_gain_tb.clk_band1 or negedge afc_core_reset_gain_tb.band1_rst_n) begin
    step(1, afc_core_reset_gain_tb.band1_rst_n, first_stage1);
    late1 = late[1];
  end

  always @(posedge afc_core_reset_gain_tb.clk_band0)
    sample(0, second_stage0);

  always @(posedge afc_core_reset_gain_tb.clk_band1)
    sample(1, second_stage1);

  // Report when the bench closes the run
  initial begin
    wait (afc_core_reset_gain_tb.summary_due);
    for (int b = 0; b < 2; b++) begin
      $display("LATE band %0d: %0d settings changes taken one band edge late, %0d at another distance, %0d edges with the net not at the forced value",
               b, delayed[b], misplaced[b], mismatches[b]);
      if (delayed[b] == 0)
        fail($sformatf("band %0d: no settings change was delayed", b));
    end
  end

endmodule
