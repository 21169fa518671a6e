# Final layout of afc_top

source flow/settings.tcl
source flow/reports.tcl
source flow/parasitics.tcl
set out_dir $::env(STAGE_DIR)
set_thread_count $thread_count

# Read the repaired routes with both corners
read_db $::env(ECO_DB)
source flow/corners.tcl
set ::clock_tree_built 1
source flow/constraints.tcl
set_propagated_clock [all_clocks]
source flow/shift.tcl

# Fill the gaps in the rows and join the fill to the supplies
filler_placement $fill_cells
global_connect
check_placement -verbose

# Check the routes and fill against the rules, and count the antennas left
drt::check_drc -output_file $out_dir/route_drc.rpt
set handle [open $out_dir/route_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $handle]]
close $handle
set antenna_count [check_antennas -report_file $out_dir/antennas.rpt]
puts "final: $violations router violations, $antenna_count antenna violations"

# Save the layout and the netlist before extraction
write_db $out_dir/$::env(DESIGN_NAME).odb
write_def $out_dir/$::env(DESIGN_NAME).def
write_verilog -remove_cells $fill_cells $out_dir/$::env(DESIGN_NAME).v

# Extract the parasitics of each corner, and report
extract_corners $out_dir
report_stage final $out_dir
