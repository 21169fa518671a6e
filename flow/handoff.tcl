# Hand-off views of afc_top

source flow/settings.tcl
set out_dir $::env(STAGE_DIR)
set corner $::env(CORNER)
set_thread_count $thread_count

# Read the final layout with one corner only, since a timing view written
# with both corners loaded takes the slow clock-to-output at the fast corner
read_db $::env(FINAL_DB)
if {$corner eq "slow"} {
    read_liberty $::env(SLOW_LIB)
    foreach lib $::env(MACRO_SLOW_LIBS) {
        read_liberty $lib
    }
} else {
    read_liberty $::env(FAST_LIB)
    foreach lib $::env(MACRO_FAST_LIBS) {
        read_liberty $lib
    }
}
set ::clock_tree_built 1
source flow/constraints.tcl
set_propagated_clock [all_clocks]
read_spef $::env(FINAL_DIR)/$corner.spef

# Write the timing view of this corner, and the abstract once
write_timing_model -library_name afc_top_$corner $out_dir/afc_top_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out_dir/afc_top.lef
}
puts "handoff: $corner view written"
