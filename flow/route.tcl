# Routing of afc_top

source flow/settings.tcl
source flow/reports.tcl
source flow/parasitics.tcl
set out_dir $::env(STAGE_DIR)
set_thread_count $thread_count

# Read the clock trees with both corners
read_db $::env(CTS_DB)
source flow/corners.tcl
set ::clock_tree_built 1
source flow/constraints.tcl
set_propagated_clock [all_clocks]
source flow/shift.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers

# Route globally
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $out_dir/congestion.rpt -verbose

# Repair the timing on the global routes, keeping the logic, and route the
# changed nets again
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
check_placement -verbose
estimate_parasitics -global_routing
report_stage global_route $out_dir

# Protect the gates of long nets with diodes
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_placement -verbose

# Route in detail
detailed_route -output_drc $out_dir/route_drc.rpt -droute_end_iter $route_iterations -verbose 1
set antenna_count [check_antennas -report_file $out_dir/antennas.rpt]
puts "route: $antenna_count antenna violations"

# Save the routes before extraction, which drops the router's patches
write_db $out_dir/$::env(DESIGN_NAME).odb
write_def $out_dir/$::env(DESIGN_NAME).def

# Report the timing on extracted wires
extract_corners $out_dir
report_stage route $out_dir
