# Band reset trees

source flow/balanced_tree.tcl
tree_obstacles $macro_halo

# The placement buffers each band reset as a chain, up to ten cells deep.
# Rebuild it as a tree of at most reset_fanout loads a cell, with a strong
# cell beside the synchronizer that drives the levels from their middle.
set reset_sizes {sg13g2_buf_2 0.04 sg13g2_buf_4 0.08 sg13g2_buf_8 0.16 sg13g2_buf_16 0.32}
set reset_trunk_cell sg13g2_buf_16
set reset_trunk_spacing 500.0
set reset_fanout 8
set reset_tree_nets {}

proc is_buffer {cell} {
    set library_cell [lindex [get_lib_cells -quiet */[get_property $cell ref_name]] 0]
    return [expr {[llength $library_cell] > 0 && [get_property $library_cell is_buffer]}]
}

# Net behind the buffers that drive a pin
proc reset_root {pin} {
    set net [get_nets -of_objects $pin]
    while {1} {
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1 || ![is_buffer [get_cells -of_objects $driver]]} {
            return $net
        }
        set net [get_nets -of_objects [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]]
    }
}

# Buffers between a net and its loads
proc tree_buffers {net} {
    set buffers {}
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        if {[is_buffer $cell]} {
            lappend buffers $cell {*}[tree_buffers [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]]
        }
    }
    return $buffers
}

foreach clock [get_clocks clk_band*] {
    set name [get_name $clock]

    # Find the net that drives most of the band's reset pins
    set counts [dict create]
    foreach pin [all_registers -clock $clock -async_pins] {
        dict incr counts [get_full_name [reset_root $pin]]
    }
    if {[dict size $counts] == 0} {
        error "reset_trees: $name has no reset pins"
    }
    set root_name [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
    set root [get_nets $root_name]
    set driver [get_pins -of_objects $root -filter "direction == output"]

    # Take out the placement's buffers
    set buffers [tree_buffers $root]
    if {[llength $buffers] > 0} {
        remove_buffers $buffers
    }

    # Build the levels, and the chain from the driver to their middle
    lassign [build_levels $root $reset_sizes $reset_fanout ${name}_reset] top levels
    set trunk [build_trunk $top [pin_location $driver] $reset_trunk_cell $reset_trunk_spacing ${name}_reset]
    lappend reset_tree_nets $root {*}[get_nets ${name}_reset_*]
    puts [format "reset_trees: %s reset from %s, %d loads, %d buffers removed, %d levels below a trunk of %d cells" \
        $name [get_full_name [get_cells -of_objects $driver]] [dict get $counts $root_name] [llength $buffers] \
        $levels $trunk]
}
