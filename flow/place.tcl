# Placement of afc_top

source flow/settings.tcl
set out_dir $::env(STAGE_DIR)
set_thread_count $thread_count

# Read the floorplan
read_db $::env(FLOORPLAN_DB)
source flow/libraries.tcl
source flow/constraints.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers
set block [ord::get_db_block]

# Spread the cells for timing and routes
global_placement -timing_driven -routability_driven -density $placement_density

source flow/scan_stitch.tcl

# Put a buffer on every port that switches, then buffer high fanout nets,
# scan_en among them, although case analysis holds it in the functional
# constraints
buffer_ports
estimate_parasitics -placement
repair_design {*}$::env(REPAIR_OPTIONS)
source flow/ties.tcl
detailed_placement
check_placement -verbose

# Check the constraints and the supplies
source flow/constrained.tcl
source flow/supplies.tcl

# Report slow-corner timing with ideal clocks, by clock and in full
estimate_parasitics -placement
foreach clock [all_clocks] {
    foreach path [find_timing_paths -path_delay max -path_group [get_name $clock]] {
        puts [format "place: worst setup slack %s %.3f ns" [get_name $clock] [get_property $path slack]]
    }
}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $out_dir/setup_paths.txt
report_checks -path_delay min -group_path_count 5 > $out_dir/hold_paths.txt
report_tns
report_wns
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout > $out_dir/limits.txt

# Save the placement
write_db $out_dir/$::env(DESIGN_NAME).odb
write_def $out_dir/$::env(DESIGN_NAME).def
write_verilog $out_dir/$::env(DESIGN_NAME).v
