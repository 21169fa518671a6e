# Synthesis of afc_top

lassign $argv design_json out_dir threads

# Read the source list of the design
set handle [open $design_json]
set design [read $handle]
close $handle
regexp {"top":\s*"([^"]+)"} $design -> top
regexp {"files":\s*\[([^\]]*)\]} $design -> file_list
regexp {"sdc":\s*\[([^\]]*)\]} $design -> sdc_list
set sources [regexp -all -inline {[^",\s]+} $file_list]
set sdc_files [regexp -all -inline {[^",\s]+} $sdc_list]

set_thread_count $threads

# Read the slow corner and the layout views
read_liberty $env(SLOW_LIB)
read_liberty {*}$env(MACRO_SLOW_LIBS)
read_lef $env(TECH_LEF) $env(SC_LEF) {*}$env(MACRO_LEFS)

# Keep scan flops, clock gates and delay cells for the later steps
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlygate*}

# Share each tie cell among at most eight pins, because the macros have
# about 254 constant pins each
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -shared -group 8

# Keep every register of the RTL, under its own name and polarity, so that
# the sign-off checks on the RTL follow the netlist
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top -ignore_assertions {*}$sources

foreach sdc $sdc_files {
    read_sdc -read_dir /opt/signoff $sdc
}

# Keep the clock gates of the RTL, the twin gates with a constant enable too
set clock_gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
puts "synth: keeping [llength $clock_gates] clock gates"
set_dont_touch $clock_gates

# Keep the revision field's tie cells, one for each bit, so that a metal-only
# revision finds each bit's own cell
set revision_ties [get_cells -hierarchical -filter "ref_name =~ sg13g2_tie*"]
puts "synth: keeping [llength $revision_ties] revision tie cells"
set_dont_touch $revision_ties

# Write the design as read beside the netlist where a check pairs registers
# with it (tools/synth_words.tcl)
set words_option {}
if {[info exists words_file]} {
    set words_option [list -words $words_file]
}

synthesize -stages $out_dir/stages {*}$words_option
report_results
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_register_record $out_dir/registers.tsv
write_netlist $out_dir/$top.v
