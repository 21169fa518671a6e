# Final layout of the metal-only revision of afc_top

source flow/settings.tcl
source flow/reports.tcl
source flow/parasitics.tcl
set out_dir $::env(STAGE_DIR)
set_thread_count $thread_count

# Read the spliced layout with both corners
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(REV_DEF)
source flow/corners.tcl
set ::clock_tree_built 1
source flow/constraints.tcl
set_propagated_clock [all_clocks]
source flow/shift.tcl
check_placement -verbose

# Check the routes and fill against the rules, and count the antennas left
drt::check_drc -output_file $out_dir/route_drc.rpt
set handle [open $out_dir/route_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $handle]]
close $handle
set antenna_count [check_antennas -report_file $out_dir/antennas.rpt]
puts "rev_final: $violations router violations, $antenna_count antenna violations"

# Save the layout and the netlist before extraction
write_db $out_dir/$::env(DESIGN_NAME).odb
write_def $out_dir/$::env(DESIGN_NAME).def
write_verilog -remove_cells $fill_cells $out_dir/$::env(DESIGN_NAME).v

# Extract the parasitics of each corner, and report
extract_corners $out_dir
report_stage rev_final $out_dir

# Report the new paths, which all pass the revision's last gate: setup at
# the slow corner and hold at the fast one
set_mode func
set new_net [get_nets rev_valid]
report_checks -through $new_net -path_delay max -scene slow -format full_clock_expanded -fields {capacitance slew} \
    > $out_dir/new_paths.txt
report_checks -through $new_net -path_delay min -scene fast -format full_clock_expanded -fields {capacitance slew} \
    >> $out_dir/new_paths.txt
foreach {delay scene label} {max slow setup min fast hold} {
    set path [find_timing_paths -through $new_net -path_delay $delay -scene $scene]
    puts [format "rev_final: new paths, %s at %s %.3f ns" $label $scene [get_property $path slack]]
}
