# Albiorix-AFC scan shift mode

source /opt/signoff/sdc.tcl

# Scan clock on all three clock ports
create_clock -name clk_scan -period 40.0 [get_ports {clk_core clk_band0 clk_band1}]

# Uncertainty
set_clock_uncertainty -setup 0.25 [get_clocks clk_scan]
set_clock_uncertainty -hold 0.05 [get_clocks clk_scan]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Hold test_mode high, which opens every clock gate through its test enable
# and bypasses every reset synchronizer. scan_en stays free, so that both
# shift and capture paths are timed.
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Scan ports
set scan_clock [at_mean_arrival clk_scan]
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$scan_clock -max 10.0 $scan_inputs
set_input_delay {*}$scan_clock -min 0.0 $scan_inputs
set_output_delay {*}$scan_clock -max 10.0 [get_ports scan_out*]
set_output_delay {*}$scan_clock -min 0.0 [get_ports scan_out*]

# Functional ports
# The tester drives and strobes them against the scan clock in capture
# cycles, with the scan ports' budget
set functional_inputs [get_ports {band0_rx_* band1_rx_* s_axi_awvalid s_axi_awaddr*
  s_axi_wvalid s_axi_wdata* s_axi_wstrb* s_axi_bready s_axi_arvalid s_axi_araddr*
  s_axi_rready}]
set functional_outputs [get_ports {band0_tx_* band1_tx_* s_axi_awready s_axi_wready
  s_axi_bvalid s_axi_bresp* s_axi_arready s_axi_rvalid s_axi_rdata* s_axi_rresp*
  fe_gain0* fe_gain1* fe_mute[*] reg_phase}]
set_input_delay {*}$scan_clock -max 10.0 $functional_inputs
set_input_delay {*}$scan_clock -min 0.0 $functional_inputs
set_output_delay {*}$scan_clock -max 10.0 $functional_outputs
set_output_delay {*}$scan_clock -min 0.0 $functional_outputs

# Asynchronous inputs
set asynchronous_inputs [get_ports {core_rst_n reg_rst_n band0_rst_n band1_rst_n fe_mute_req}]
# Bound the resets and the mute request to one core period, as in functional
# mode. With the synchronizers bypassed, each reset port reaches the reset pin
# of every register in its domain, and fe_mute_req still enters a
# synchronizer.
set_max_delay -ignore_clock_latency 8.138 -from $asynchronous_inputs
# Drop their hold and removal checks, because the tester changes them only
# while the scan clock is stopped
set_false_path -hold -from $asynchronous_inputs
