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

# Build the trees of the core, register and band clocks. Each tree starts
# at its clock port, and the register and band trees pass their clock gates,
# so the gated and free branches of a domain are balanced together.
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $clock_leaf_fanout \
    -distance_between_buffers $clock_buffer_distance {*}$::env(CTS_OPTIONS)
report_cts -out_file $out_dir/cts.txt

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
repair_design
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# Report and save the trees
estimate_parasitics -placement
report_stage cts $out_dir
write_db $out_dir/$::env(DESIGN_NAME).odb
write_def $out_dir/$::env(DESIGN_NAME).def
