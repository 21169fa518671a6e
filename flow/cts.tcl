# Clock trees of afc_top

source flow/settings.tcl
source flow/reports.tcl
set out_dir $::env(STAGE_DIR)
set_thread_count $thread_count

# Read the placement with both corners
read_db $::env(PLACE_DB)
source flow/corners.tcl
source flow/constraints.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers

# Build the reset and clock trees from the floorplan
source flow/reset_trees.tcl
source flow/clock_trees.tcl
source flow/core_tree.tcl

# Size the tree buffers against the timer, in the functional mode alone,
# once they stand legally in the rows. Leave the clock wires to the
# extraction rules, whose arrivals follow the extracted ones to 0.016 ns
# (standard deviation, after an offset common to each tree), where those
# from Metal4's values follow them only to 0.024 ns.
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach port [get_ports {clk_core clk_band*}] {
    balance_tree [get_nets -of_objects $port] $clock_balance_sizes $clock_balance_share \
        $clock_balance_tolerance $clock_balance_max_slew
}

# Hold the spare flops from here on, as the rest of their clusters. Held
# earlier, they would stop the trees from moving their clock pins.
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_*_flop_* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

# Read the constraints again, since the port budgets count from the mean
# clock arrival, which the tree has just set
set ::clock_tree_built 1
source flow/constraints.tcl
source flow/shift.tcl

# Repair slews, setup and hold at both corners of both modes. Setup repair
# keeps the logic and its pin order, which leaves the equivalence check an
# easy match. The hold margin covers the SRAM inputs, whose hold the flow
# otherwise reads too short.
estimate_parasitics -placement

# Keep the reset trees out of every repair from here on. The design repair
# buffers nets into reset pins against crosstalk on its own, and the setup
# repair sizes the trees' cells down and puts inverter pairs into them for
# the few data pins that they drive, which chained them again.
set_dont_touch $reset_tree_nets
set_dont_touch $reset_tree_cells
repair_design
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
source flow/port_buffers.tcl
detailed_placement
check_placement -verbose

# Report and save the trees
estimate_parasitics -placement
report_stage cts $out_dir
write_db $out_dir/$::env(DESIGN_NAME).odb
write_def $out_dir/$::env(DESIGN_NAME).def
