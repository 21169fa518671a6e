# Timing ECO of afc_top

source flow/settings.tcl
source flow/reports.tcl
source flow/parasitics.tcl
set out_dir $::env(STAGE_DIR)
set_thread_count $thread_count

# Read the routes with both corners
read_db $::env(ROUTE_DB)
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

# Time the extracted wires, as sign-off does
extract_corners $out_dir
report_stage eco_before $out_dir

# List the pins of every signal net with the places of their cells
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

# Find what is left to repair. Hold counts as missed below the ECO's own
# margin, because the routed hold reads about 20 ps above sign-off's.
set misses 0
foreach scene [lmap scene [get_scenes] {get_name $scene}] {
    if {[worst_slack -max -scene $scene] < 0 || [worst_slack -min -scene $scene] < $eco_hold_margin} {
        incr misses
    }
}
set limit_misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
    + [sta::max_fanout_violation_count]}]
puts "eco: timing misses in $misses scenes, $limit_misses limit violations"

if {$misses || $limit_misses} {
    # Repair the limits, setup and hold on the extracted wires
    set before [net_pins $block]
    global_route -start_incremental
    repair_design
    repair_timing -setup -skip_pin_swap
    repair_timing -hold -hold_margin $eco_hold_margin
    detailed_placement
    check_placement -verbose

    # Take the wires off every net whose pins were changed or moved, and
    # route those nets again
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
    puts "eco: $changed nets changed"
    global_route -end_incremental
    detailed_route -output_drc $out_dir/route_drc.rpt -droute_end_iter $route_iterations -verbose 1
    set antenna_count [check_antennas -report_file $out_dir/antennas.rpt]
    puts "eco: $antenna_count antenna violations"
}

# Save the routes before extraction
write_db $out_dir/$::env(DESIGN_NAME).odb
write_def $out_dir/$::env(DESIGN_NAME).def

# Report the timing after the repair
if {$misses || $limit_misses} {
    extract_corners $out_dir
}
report_stage eco $out_dir
