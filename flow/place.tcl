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

source flow/spares.tcl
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

# Report how far each unit's cells, its control registers and each clock's
# registers lie from the nearest spare cluster and spare flop, in Manhattan
# distance
set middles {}
set spare_flops {}
set spare_area 0.0
dict for {key members} [cluster_cells $block] {
    set points [lmap inst $members {inst_middle $inst}]
    dict set middles $key [list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}] \
        [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]]
    foreach inst $members {
        set master [$inst getMaster]
        set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master findMTerm CLK] ne "NULL"} {
            lappend spare_flops [inst_middle $inst]
        }
    }
}
set unit_points [unit_cells $block $spare_units]
foreach {unit path clock mix clusters focus} $spare_units {
    set points [dict get $unit_points $unit]
    set reach [tcl::mathfunc::max {*}[lmap point $points {nearest {*}[lrange $point 1 2] [dict values $middles]}]]
    set line [format "spares: %-16s %5d cells, farthest %6.1f um from a cluster" $unit [llength $points] $reach]
    set controls [focus_cells $points $path control]
    if {[llength $controls]} {
        set reach [tcl::mathfunc::max {*}[lmap point $controls {nearest {*}[lrange $point 1 2] [dict values $middles]}]]
        append line [format ", %4d control registers, farthest %6.1f um" [llength $controls] $reach]
    }
    puts $line
}

# Report how far each unit's chosen cells lie from the unit's own clusters
foreach {unit path clock mix clusters focus} $spare_units {
    set own {}
    dict for {key middle} $middles {
        if {[lindex $key 0] eq $unit} {
            lappend own $middle
        }
    }
    set chosen [focus_cells [dict get $unit_points $unit] $path $focus]
    set distances [lmap point $chosen {nearest {*}[lrange $point 1 2] $own}]
    puts [format "spares: %-16s %4d cells chosen (%s), %2d %s clusters, mean %6.1f um and farthest %6.1f um from one" \
        $unit [llength $chosen] [expr {[llength $focus] > 1 ? "named" : $focus}] $clusters $mix \
        [expr {[tcl::mathop::+ {*}$distances] / [llength $distances]}] [tcl::mathfunc::max {*}$distances]]
}
foreach clock {clk_core clk_reg clk_band0 clk_band1} {
    set registers [get_cells -quiet -of_objects [all_registers -clock $clock -clock_pins] -filter "name !~ spare_*"]
    set reach [tcl::mathfunc::max {*}[lmap register $registers {
        nearest {*}[inst_middle [sta::sta_to_db_inst $register]] $spare_flops}]]
    puts [format "spares: %-9s %5d registers, farthest %6.1f um from a spare flop" $clock [llength $registers] $reach]
}

# Report the revision ties, each with its load and the nearest free tie
# cell of either value
set free_ties {}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    if {[regexp {^spare_.*_free(hi|lo)_0$} [$inst getName] - value]} {
        lappend free_ties [list $value [$inst getName] {*}[inst_middle $inst]]
    }
}
foreach inst $revision_ties {
    set output [lindex [$inst getITerms] [lsearch [lmap iterm [$inst getITerms] {$iterm isOutputSignal}] 1]]
    set load [lindex [lsearch -all -inline -not [[$output getNet] getITerms] $output] 0]
    lassign [inst_middle $inst] x y
    set line [format "spares: %s at (%.1f, %.1f), %.1f um from %s/%s" [$inst getName] $x $y \
        [nearest $x $y [list [inst_middle [$load getInst]]]] [[$load getInst] getName] [[$load getMTerm] getName]]
    foreach value {hi lo} {
        set ties [lsort -real -index 0 [lmap tie [lsearch -all -inline -index 0 $free_ties $value] {
            list [nearest $x $y [list [lrange $tie 2 3]]] [lindex $tie 1]}]]
        append line [format ", %s %.1f um" [lindex $ties 0 1] [lindex $ties 0 0]]
    }
    puts $line
}
puts [format "spares: %d spare cells, %.0f um2, %.2f%% of the other standard cells" [llength $spare_cells] $spare_area \
    [expr {100.0 * $spare_area / ($cell_area - $spare_area)}]]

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
