# Band clock trees

source flow/balanced_tree.tcl
tree_obstacles $macro_halo
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Each band clock enters at its converter pins on the south edge. A root
# buffer and both gates sit at the pin, a trunk runs north to the middle of
# the band's registers, and balanced levels of at most clock_leaf_fanout
# loads fan out from there.
set clock_sizes {sg13g2_buf_4 0.06 sg13g2_buf_8 0.12 sg13g2_buf_16 0.24}
set clock_trunk_cell sg13g2_buf_16
set clock_trunk_spacing 500.0
set clock_base_rise 12.0
set band_clock_nets {}

foreach port [get_ports clk_band*] {
    set clock [get_name $port]
    set port_net [get_nets -of_objects $port]

    # Find the root gate and its twin on the port's net
    set gates [get_cells -of_objects [get_pins -of_objects $port_net -filter "direction == input"] \
        -filter "ref_name == $clock_gate_cell"]
    if {[llength $gates] != 2} {
        error "clock_trees: $clock drives [llength $gates] clock gates, not a root gate and its twin"
    }
    set gate_nets [lmap gate $gates {get_nets -of_objects [get_pins -of_objects $gate -filter "direction == output"]}]
    set fanouts [lmap net $gate_nets {llength [get_pins -of_objects $net -filter "direction == input"]}]
    set root [expr {[lindex $fanouts 0] >= [lindex $fanouts 1] ? 0 : 1}]
    set root_gate [lindex $gates $root]
    set twin_gate [lindex $gates [expr {1 - $root}]]
    set root_net [lindex $gate_nets $root]
    set twin_net [lindex $gate_nets [expr {1 - $root}]]

    # Put the gates at the base, just north of the pin
    set pin_box [[$block findBTerm $clock] getBBox]
    set base_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
    set base_y [expr {[$pin_box yMin] / double($dbu) + $clock_base_rise}]
    lassign [free_location $base_x $base_y] base_x base_y
    place_inst -name [get_full_name $root_gate] -location [list [expr {$base_x - 8.0}] $base_y]
    place_inst -name [get_full_name $twin_gate] -location [list [expr {$base_x + 8.0}] $base_y]
    insert_buffer -buffer_cell $clock_trunk_cell -net $port_net -location [list $base_x $base_y] \
        -buffer_name ${clock}_root -net_name ${clock}_root

    # Build the gated levels and the trunk
    lassign [build_levels $root_net $clock_sizes $clock_leaf_fanout ${clock}_gated 0 2 {} \
        $clock_leaf_span] top levels
    set trunk [build_trunk $top [list $base_x $base_y] $clock_trunk_cell $clock_trunk_spacing ${clock}_gated]
    puts "clock_trees: $clock root gate [get_full_name $root_gate], $levels levels below a trunk of $trunk cells"

    # Give the twin's few registers as many levels and trunk cells, so that
    # both branches arrive together
    lassign [build_levels $twin_net $clock_sizes $clock_leaf_fanout ${clock}_twin $levels 2 {} \
        $clock_leaf_span] top twin_levels
    set twin_trunk [build_trunk $top [list $base_x $base_y] $clock_trunk_cell $clock_trunk_spacing ${clock}_twin $trunk]
    puts "clock_trees: $clock twin gate [get_full_name $twin_gate], $twin_levels levels below a trunk of $twin_trunk cells"

    lappend band_clock_nets $port_net $root_net $twin_net {*}[get_nets ${clock}_*]
}

# Mark the band trees as clock nets for the router
foreach net $band_clock_nets {
    [sta::sta_to_db_net $net] setSigType CLOCK
}
