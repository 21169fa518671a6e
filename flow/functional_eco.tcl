# Functional ECO of afc_top

source flow/settings.tcl
source flow/reports.tcl
source flow/parasitics.tcl
source flow/eco_edits.tcl
set out_dir $::env(STAGE_DIR)
set_thread_count $thread_count

# Read the final layout of the release with both corners and its parasitics
read_db $::env(BASE_DB)
source flow/corners.tcl
set ::clock_tree_built 1
source flow/constraints.tcl
set_propagated_clock [all_clocks]
source flow/shift.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]
set base_dir [file dirname $::env(BASE_DB)]
foreach scene [get_scenes] {
    regexp {(slow|fast)$} [get_name $scene] -> corner
    read_spef -corner [get_name $scene] $base_dir/$corner.spef
}
report_stage functional_eco_before $out_dir

# List the pins of every signal net with the places and cells on them
proc net_pins {block} {
    set pins {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set members {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend members "[$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation] [[$inst getMaster] getName]"
        }
        dict set pins [$net getName] [lsort $members]
    }
    return $pins
}

# Keep the release's cells, places and nets to count what changed
remove_fillers
set base_pins [net_pins $block]
set base_cells {}
foreach inst [$block getInsts] {
    dict set base_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst isDoNotTouch]]
}

# Set the release's placed cells LOCKED and keep repairs off them, so that
# legalization and repair change only new cells, or set them PLACED again
proc lock_base {block base_cells status} {
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $base_cells $name] || [$inst getPlacementStatus] ni {PLACED LOCKED}} {
            continue
        }
        $inst setPlacementStatus $status
        $inst setDoNotTouch [expr {$status eq "LOCKED" || [lindex [dict get $base_cells $name] 2]}]
    }
}

# Edit the netlist
global_route -start_incremental
source $::env(EDITS)
puts "functional_eco: [llength $eco_cells] cells and [llength $eco_registers] registers added by the edits,\
    [llength $eco_removed] registers to remove"

# Place the new cells beside their connections, take out the logic that
# the edits left driving nothing, and place and legalize the new cells
# among the locked ones. Placed by wire length alone, the tracking guard's
# cone strung 40 gates over 1.8 mm and missed setup by 1.2 ns on the
# routed wires, so a timing-driven pass follows.
eco_place_cells $eco_cells 4
set swept [eco_sweep]
lock_base $block $base_cells LOCKED
global_placement -skip_nesterov_place -initial_place_max_iter 40
global_placement -incremental -timing_driven -density 0.9
detailed_placement
lock_base $block $base_cells PLACED

# Hang each new register on the nearest leaf of its clock tree and of its
# reset tree that has a load to spare. A leaf further than this starts a new
# leaf beside the register.
set eco_tree_reach 60.0
set eco_tree_cells 0
foreach entry $eco_registers {
    lassign $entry inst clock clock_inverted reset reset_inverted
    set clock_distance [eco_hang $inst CLK $clock $clock_inverted $clock_leaf_fanout]
    if {[lindex $reset 0] eq "const"} {
        lappend eco_constants [list [$inst findITerm RESET_B] [lindex $reset 1]]
        set reset_distance tied
    } else {
        set reset_distance "[eco_hang $inst RESET_B $reset $reset_inverted $clock_leaf_fanout] um"
    }
    puts "functional_eco: [$inst getName] clock leaf $clock_distance um, reset leaf $reset_distance"
}
puts "functional_eco: $eco_tree_cells new tree leaves"

# Tie the constant pins, stitch the chains and remove what the removed
# registers leave driving nothing
set ties [eco_tie_constants]
puts "functional_eco: [llength $eco_constants] constant pins, $ties new tie cells"
eco_stitch $::env(BASE_CHAINS) $out_dir/scan_chains.txt
set swept [concat $swept [eco_sweep]]
puts "functional_eco: [llength $swept] cells swept"
lock_base $block $base_cells LOCKED
detailed_placement
check_placement -verbose
lock_base $block $base_cells PLACED

# Take the wires off every net whose pins changed or moved
proc unroute_changed {block before} {
    set after [net_pins $block]
    set changed 0
    dict for {name members} $after {
        if {![dict exists $before $name] || [dict get $before $name] ne $members} {
            set wire [[$block findNet $name] getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
            incr changed
        }
    }
    return $changed
}

# Repair the limits, setup and hold, legalize, and route what changed. The
# release's cells stay locked throughout, so that the repairs size, move,
# rebuild and buffer only new cells, and the clock trees stay as they are.
# The first round runs on the release's parasitics, which the new nets
# lack, and each further one on the extracted wires.
proc repair_and_route {block base_cells before out_dir setup_margin} {
    lock_base $block $base_cells LOCKED
    repair_design
    repair_timing -setup -skip_last_gasp -setup_margin $setup_margin
    repair_timing -hold -hold_margin $::eco_hold_margin
    detailed_placement
    check_placement -verbose
    lock_base $block $base_cells PLACED
    set changed [unroute_changed $block $before]
    global_route -end_incremental
    detailed_route -output_drc $out_dir/route_drc.rpt -droute_end_iter $::route_iterations -verbose 1
    return $changed
}

# Count the scenes whose setup misses or whose hold misses the ECO's margin
proc timing_misses {} {
    set misses 0
    foreach scene [lmap scene [get_scenes] {get_name $scene}] {
        if {[worst_slack -max -scene $scene] < 0 || [worst_slack -min -scene $scene] < $::eco_hold_margin} {
            incr misses
        }
    }
    return $misses
}

# Let the repairs trade more area for slack than their default, since they
# may only work on the new cells
set_opt_config -area_per_period 20

# Aim the first round this much past zero for the wires of the new nets
set eco_setup_margin 0.3
set changed [repair_and_route $block $base_cells $base_pins $out_dir $eco_setup_margin]
set antenna_count [check_antennas -report_file $out_dir/antennas.rpt]
puts "functional_eco: $changed nets routed again, $antenna_count antenna violations"
extract_corners $out_dir
report_stage functional_eco_routed $out_dir

# Repair again on the extracted wires while a scene misses
set round 1
while {[timing_misses] && $round < 3} {
    incr round
    set before [net_pins $block]
    global_route -start_incremental
    set changed [repair_and_route $block $base_cells $before $out_dir 0]
    set antenna_count [check_antennas -report_file $out_dir/antennas.rpt]
    puts "functional_eco: round $round, $changed nets routed again, $antenna_count antenna violations"
    extract_corners $out_dir
    report_stage functional_eco_round$round $out_dir
}

# Protect the gates of new long nets with diodes, and route again
if {$antenna_count} {
    set before [net_pins $block]
    global_route -start_incremental
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    lock_base $block $base_cells LOCKED
    detailed_placement
    check_placement -verbose
    lock_base $block $base_cells PLACED
    unroute_changed $block $before
    global_route -end_incremental
    detailed_route -output_drc $out_dir/route_drc.rpt -droute_end_iter $route_iterations -verbose 1
    set antenna_count [check_antennas -report_file $out_dir/antennas.rpt]
    puts "functional_eco: $antenna_count antenna violations after repair"
}

# Count the changes against the release, and list them by the names that
# the netlist gives
set changes {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $base_cells $name]} {
        dict lappend changes added $name
        continue
    }
    lassign [dict get $base_cells $name] master location
    if {$master ne [[$inst getMaster] getName]} {
        dict lappend changes resized $name
    }
    if {$location ne [$inst getLocation]} {
        dict lappend changes moved $name
    }
}
foreach name [dict keys $base_cells] {
    if {[$block findInst $name] eq "NULL"} {
        dict lappend changes removed $name
    }
}
foreach {name members} [net_pins $block] {
    if {![dict exists $base_pins $name] || [dict get $base_pins $name] ne $members} {
        dict lappend changes rerouted $name
    }
}
set handle [open $out_dir/changes.txt w]
foreach kind {added removed resized moved rerouted} {
    dict lappend changes $kind
    foreach name [lsort [dict get $changes $kind]] {
        puts $handle "$kind [string map {\\ {}} $name]"
    }
}
close $handle
puts [format "functional_eco: %d cells added, %d removed, %d resized, %d moved, %d nets rerouted" \
    {*}[lmap kind {added removed resized moved rerouted} {llength [dict get $changes $kind]}]]

# Fill the rows, check the routes and save the layout and netlist
filler_placement $fill_cells
global_connect
check_placement -verbose
drt::check_drc -output_file $out_dir/route_drc.rpt
set handle [open $out_dir/route_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $handle]]
close $handle
puts "functional_eco: $violations router violations, $antenna_count antenna violations"
write_db $out_dir/$::env(DESIGN_NAME).odb
write_def $out_dir/$::env(DESIGN_NAME).def
write_verilog -remove_cells $fill_cells $out_dir/$::env(DESIGN_NAME).v

# Extract the parasitics of each corner, and report
extract_corners $out_dir
report_stage functional_eco $out_dir
