# Reset trees

source flow/balanced_tree.tcl
tree_obstacles $macro_halo

# The placement buffers each reset as a chain of buffers and inverter pairs,
# up to eleven cells deep. Every reset of more than reset_tree_loads loads
# loses these cells and is built again as a tree of at most reset_fanout
# loads a cell, with a strong cell beside the synchronizer that drives the
# levels from their middle. Loads that the chain inverted hang on one
# inverter beside the synchronizer, with a tree of their own. Smaller resets
# stay as placed, and so do the tie cells of flops without a reset.
set reset_sizes {sg13g2_buf_2 0.04 sg13g2_buf_4 0.08 sg13g2_buf_8 0.16 sg13g2_buf_16 0.32}
set reset_trunk_cell sg13g2_buf_16
set reset_inverter_cell sg13g2_inv_4
set reset_trunk_spacing 500.0
set reset_fanout 8
set reset_tree_loads 32
set reset_tree_nets {}
set reset_tree_cells {}

# Buffer, inverter or neither
proc tree_cell_kind {cell} {
    set library_cell [lindex [get_lib_cells -quiet */[get_property $cell ref_name]] 0]
    if {[llength $library_cell] == 0} {
        return other
    }
    if {[get_property $library_cell is_buffer]} {
        return buffer
    }
    if {[get_property $library_cell is_inverter]} {
        return inverter
    }
    return other
}

# Net behind the buffers and inverters that drive a pin
proc reset_root {pin} {
    set net [get_nets -of_objects $pin]
    while {1} {
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1 || [tree_cell_kind [get_cells -of_objects $driver]] eq "other"} {
            return $net
        }
        set net [get_nets -of_objects [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]]
    }
}

# Loads behind the buffers and inverters of a net, as {pin inverted}, and
# the cells passed on the way
proc tree_loads {net inverted} {
    set loads {}
    set cells {}
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        set kind [tree_cell_kind $cell]
        set output [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
        if {$kind eq "other" || [llength [get_ports -quiet -of_objects $output]] > 0} {
            lappend loads [list $pin $inverted]
            continue
        }
        lassign [tree_loads $output [expr {$kind eq "inverter" ? !$inverted : $inverted}]] more_loads more_cells
        lappend loads {*}$more_loads
        lappend cells $cell {*}$more_cells
    }
    return [list $loads $cells]
}

# Build the levels of a net and the chain from start to their middle
proc build_reset_tree {net start prefix {skip {}}} {
    lassign [build_levels $net $::reset_sizes $::reset_fanout $prefix 0 2 $skip] top levels
    set trunk [build_trunk $top $start $::reset_trunk_cell $::reset_trunk_spacing $prefix]
    return [list $levels $trunk]
}

set built_roots {}
foreach clock [get_clocks {clk_band* clk_core clk_reg}] {
    set name [get_name $clock]

    # Count the domain's reset pins by the net that drives them
    set counts [dict create]
    foreach pin [all_registers -clock $clock -async_pins] {
        dict incr counts [get_full_name [reset_root $pin]]
    }
    if {[dict size $counts] == 0} {
        error "reset_trees: $name has no reset pins"
    }

    set prefix ${name}_reset
    foreach {root_name count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
        if {$count <= $reset_tree_loads || $root_name in $built_roots} {
            continue
        }
        set root [get_nets $root_name]
        set driver [get_pins -of_objects $root -filter "direction == output"]
        if {[string match sg13g2_tie* [get_property [get_cells -of_objects $driver] ref_name]]} {
            continue
        }
        lappend built_roots $root_name
        set start [pin_location $driver]

        # Move every load onto the root, or onto one inverter beside the
        # driver, and take out the placement's buffers and inverters
        lassign [tree_loads $root 0] loads cells
        set old_nets [lsort -unique [lmap cell $cells {get_full_name [get_nets -of_objects \
            [get_pins -of_objects $cell -filter "direction == output"]]}]]
        set inverted_loads {}
        foreach load $loads {
            if {[lindex $load 1]} {
                lappend inverted_loads [lindex $load 0]
            }
        }
        if {[llength $inverted_loads] > 0} {
            make_net ${prefix}_inverted
            set inverted_net [get_nets ${prefix}_inverted]
            make_instance ${prefix}_inverter [lindex [get_lib_cells */$reset_inverter_cell] 0]
            set inverter [get_cells ${prefix}_inverter]
            place_inst -name ${prefix}_inverter -location [free_location {*}$start]
        }
        foreach load $loads {
            lassign $load pin inverted
            set net [get_nets -of_objects $pin]
            if {!$inverted && [get_full_name $net] eq $root_name} {
                continue
            }
            disconnect_pin $net $pin
            connect_pin [expr {$inverted ? $inverted_net : $root}] $pin
        }
        foreach cell $cells {
            delete_instance $cell
        }
        foreach net_name $old_nets {
            set net [get_nets -quiet $net_name]
            if {[llength $net] > 0 && [llength [get_pins -quiet -of_objects $net]] == 0} {
                delete_net $net
            }
        }

        # Build the trees
        set skip {}
        set inverted_levels 0
        set inverted_trunk 0
        if {[llength $inverted_loads] > 0} {
            connect_pin $root [get_pins -of_objects $inverter -filter "direction == input"]
            connect_pin $inverted_net [get_pins -of_objects $inverter -filter "direction == output"]
            lassign [build_reset_tree $inverted_net [pin_location [get_pins -of_objects $inverter \
                -filter "direction == output"]] ${prefix}_inverted] inverted_levels inverted_trunk
            set skip [get_pins -of_objects $inverter -filter "direction == input"]
        }
        set levels 0
        set trunk 0
        if {[llength $loads] > [llength $inverted_loads]} {
            lassign [build_reset_tree $root $start $prefix $skip] levels trunk
        }
        lappend reset_tree_nets $root {*}[get_nets -quiet ${prefix}_*]
        lappend reset_tree_cells {*}[get_cells -quiet ${prefix}_*]
        puts [format "reset_trees: %s reset from %s, %d loads (%d inverted), %d buffers and inverters removed,\
            %d and %d levels below trunks of %d and %d cells" $name [get_full_name [get_cells -of_objects $driver]] \
            [llength $loads] [llength $inverted_loads] [llength $cells] $levels $inverted_levels $trunk $inverted_trunk]
        set prefix ${name}_reset[llength $built_roots]
    }
}
