# Albiorix-AFC functional mode

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk_core -period 8.138 [get_ports clk_core]

# Register clock from the divider's clock gate
create_generated_clock -name clk_reg -source [get_ports clk_core] -edges {1 2 5} \
  [get_pins u_reg_clock.u_gate.u_cell/GCLK]

# Band clocks
create_clock -name clk_band0 -period 8.138 [get_ports clk_band0]
create_clock -name clk_band1 -period 8.138 [get_ports clk_band1]

# Uncertainty
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test inputs
# Hold test_mode low, so that the reset synchronizers and clock gates work
# from their functional inputs
set_case_analysis 0 [get_ports test_mode]

# The flow sets SCAN_FREE to leave scan_en free, so that the shift paths get
# hold repair too. Sign-off always holds it.
set scan_free [expr {[info exists ::env(SCAN_FREE)] && ![info exists ::env(SIGNOFF_MODE)]}]
if {!$scan_free} {
  # Hold scan_en low, because the chains carry no data in this mode
  set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Front end and register phase, core clock
set core_clock [at_mean_arrival clk_core]
set core_outputs [get_ports {fe_gain0* fe_gain1* fe_mute[*] reg_phase}]
set_output_delay {*}$core_clock -max 4.4 $core_outputs
set_output_delay {*}$core_clock -min 0.0 $core_outputs

# Register port, register clock
set register_clock [at_mean_arrival clk_reg]
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr* s_axi_wvalid s_axi_wdata*
  s_axi_wstrb* s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp*
  s_axi_arready s_axi_rvalid s_axi_rdata* s_axi_rresp*}]
set_input_delay {*}$register_clock -max 7.3 $axi_inputs
set_input_delay {*}$register_clock -min 0.0 $axi_inputs
set_output_delay {*}$register_clock -max 7.3 $axi_outputs
set_output_delay {*}$register_clock -min 0.0 $axi_outputs

# Converters, band 0
set band0_clock [at_mean_arrival clk_band0]
set_input_delay {*}$band0_clock -max 3.3 [get_ports band0_rx_*]
set_input_delay {*}$band0_clock -min 0.5 [get_ports band0_rx_*]
set_output_delay {*}$band0_clock -max 3.3 [get_ports band0_tx_*]
set_output_delay {*}$band0_clock -min 0.0 [get_ports band0_tx_*]

# Converters, band 1
set band1_clock [at_mean_arrival clk_band1]
set_input_delay {*}$band1_clock -max 3.3 [get_ports band1_rx_*]
set_input_delay {*}$band1_clock -min 0.5 [get_ports band1_rx_*]
set_output_delay {*}$band1_clock -max 3.3 [get_ports band1_tx_*]
set_output_delay {*}$band1_clock -min 0.0 [get_ports band1_tx_*]

# Scan chains
# Each chain stays in one domain: 0 to 3 on the core and register clocks,
# 4 and 5 on band 0 and 6 and 7 on band 1. Their ports get a quarter of the
# period, as in shift mode.
set chain_clocks [list \
  $core_clock {scan_in[0] scan_in[1] scan_in[2] scan_in[3]} {scan_out[0] scan_out[1] scan_out[2] scan_out[3]} \
  $band0_clock {scan_in[4] scan_in[5]} {scan_out[4] scan_out[5]} \
  $band1_clock {scan_in[6] scan_in[7]} {scan_out[6] scan_out[7]}]
foreach {clock inputs outputs} $chain_clocks {
  set_input_delay {*}$clock -max 2.0 [get_ports $inputs]
  set_input_delay {*}$clock -min 0.0 [get_ports $inputs]
  set_output_delay {*}$clock -max 2.0 [get_ports $outputs]
  set_output_delay {*}$clock -min 0.0 [get_ports $outputs]
}

# Time scan_en against every functional clock when it is left free
if {$scan_free} {
  set_input_delay {*}$core_clock -max 2.0 [get_ports scan_en]
  set_input_delay {*}$core_clock -min 0.0 [get_ports scan_en]
  foreach clock [list $band0_clock $band1_clock] {
    set_input_delay {*}$clock -max 2.0 -add_delay [get_ports scan_en]
    set_input_delay {*}$clock -min 0.0 -add_delay [get_ports scan_en]
  }
}

# Asynchronous inputs
# One core period bounds every path from these ports and every crossing
# below, so each reaches its synchronizer within one capture cycle.
set crossing_bound 8.138
set asynchronous_inputs [get_ports {core_rst_n reg_rst_n band0_rst_n band1_rst_n fe_mute_req}]
# Bound the resets and the mute request, which have no clock of their own:
# each reset asserts at once and is released through a synchronizer on every
# domain that it enters, and fe_mute_req passes a two-flop synchronizer.
set_max_delay -ignore_clock_latency $crossing_bound -from $asynchronous_inputs
# Drop their hold and removal checks, because the synchronizers set when the
# change is taken
set_false_path -hold -from $asynchronous_inputs

# Core to band 0
# Bound the held settings, their request toggle, the commands and the soft
# reset. The band takes them through two-flop synchronizers and the reset
# synchronizer, and loads a setting only after its request has passed.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk_core] -to [get_clocks clk_band0]
# The two clocks are asynchronous, so a hold check between them means nothing
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_band0]

# Band 0 to core
# Bound the status, heartbeat, acknowledge and capture-done signals, which
# the supervisor takes through two-flop synchronizers
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk_band0] -to [get_clocks clk_core]
# The two clocks are asynchronous, so a hold check between them means nothing
set_false_path -hold -from [get_clocks clk_band0] -to [get_clocks clk_core]

# Core to band 1
# Bound the held settings, their request toggle, the commands and the soft
# reset, as for band 0
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk_core] -to [get_clocks clk_band1]
# The two clocks are asynchronous, so a hold check between them means nothing
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_band1]

# Band 1 to core
# Bound the status, heartbeat, acknowledge and capture-done signals, as for
# band 0
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk_band1] -to [get_clocks clk_core]
# The two clocks are asynchronous, so a hold check between them means nothing
set_false_path -hold -from [get_clocks clk_band1] -to [get_clocks clk_core]

# Capture reads
set capture_read_clocks [get_pins {u_capture0.u_macro/B_CLK u_capture1.u_macro/B_CLK}]
# Give a capture read two core cycles, because the 512x32 macros take 6.6 ns
# from clock to read data at the slow corner. The core holds the address for
# two cycles and starts no read in the second, the wrapper loads its read
# register on the second edge, and an assertion in the correlator, which
# issues the reads, checks the hold. B_CLK reaches nothing but that register.
set_multicycle_path -setup 2 -from $capture_read_clocks
# Keep the hold check on the edge that starts the read
set_multicycle_path -hold 1 -from $capture_read_clocks
