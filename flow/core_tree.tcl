# Core clock tree

# The core clock enters at its pin on the north edge, beside the keep-out's
# guard. A root buffer and the divider's clock gate sit at the pin, a trunk
# runs to the middle of the core's registers, and balanced levels of at most
# clock_leaf_fanout loads fan out from there. The register clock's branch
# below the gate gets as many levels and trunk cells, so that both clocks
# arrive together at the register file's crossings.
set port_net [get_nets -of_objects [get_ports clk_core]]
set divider_gate [get_cells -quiet u_reg_clock.u_gate.u_cell]
if {[llength $divider_gate] != 1 || [get_property $divider_gate ref_name] ne $clock_gate_cell
    || [get_name [get_nets -of_objects [get_pins -of_objects $divider_gate -filter "lib_pin_name == CLK"]]]
       ne [get_name $port_net]} {
    error "core_tree: the divider's clock gate is missing or not on the clk_core pin"
}
set divider_clock_pin [get_pins -of_objects $divider_gate -filter "direction == input && lib_pin_name == CLK"]
set register_net [get_nets -of_objects [get_pins -of_objects $divider_gate -filter "direction == output"]]

# Put the root buffer and the gate at the base, just south of the pin
set pin_box [[$block findBTerm clk_core] getBBox]
set base_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set base_y [expr {[$pin_box yMax] / double($dbu) - $clock_base_rise}]
lassign [free_location $base_x $base_y] base_x base_y
place_inst -name [get_full_name $divider_gate] -location [list [expr {$base_x - 8.0}] [expr {$base_y - 8.0}]]
set root_buffer [insert_buffer -buffer_cell $clock_trunk_cell -net $port_net -location [list $base_x $base_y] \
    -buffer_name clk_core_root -net_name clk_core_root]
set root_net [get_nets -of_objects [get_pins -of_objects $root_buffer -filter "direction == output"]]

# Build the core's levels and trunk, with the gate left on the root net
lassign [build_levels $root_net $clock_sizes $clock_leaf_fanout clk_core_tree 0 2 $divider_clock_pin \
    $clock_leaf_span] top levels
set trunk [build_trunk $top [list $base_x $base_y] $clock_trunk_cell $clock_trunk_spacing clk_core_tree]
puts "core_tree: clk_core $levels levels below a trunk of $trunk cells"

# Give the register clock's branch as many levels and trunk cells
lassign [build_levels $register_net $clock_sizes $clock_leaf_fanout clk_reg_tree $levels 2 {} \
    $clock_leaf_span] top register_levels
set register_trunk [build_trunk $top [list $base_x $base_y] $clock_trunk_cell $clock_trunk_spacing clk_reg_tree $trunk]
puts "core_tree: clk_reg $register_levels levels below the divider's gate and a trunk of $register_trunk cells"

# Mark the tree as clock nets for the router
set core_clock_nets [list $port_net $root_net $register_net {*}[get_nets clk_core_tree_*] {*}[get_nets clk_reg_tree_*] \
    {*}$tree_gated_nets]
puts "core_tree: $tree_gate_count register clock gates with their own levels in all trees"
foreach net $core_clock_nets {
    [sta::sta_to_db_net $net] setSigType CLOCK
}
