# Stage reports

# Print the worst slacks of each scene and path group, and the limits, and
# keep the clock latencies and worst paths in files
proc report_stage {stage out_dir} {
    foreach mode [lmap mode [get_modes] {get_name $mode}] {
        set_mode $mode
        set groups [concat [lmap clock [all_clocks] {get_name $clock}] asynchronous]
        foreach scene [lmap scene [get_scenes -modes $mode] {get_name $scene}] {
            puts [format "%s: %-10s setup WNS %.3f ns TNS %.2f ns, hold WNS %.3f ns TNS %.2f ns" $stage $scene \
                [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
                [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
            foreach group $groups {
                set line [format "%s: %-10s %-12s" $stage $scene $group]
                foreach {delay label} {max setup min hold} {
                    set paths [find_timing_paths -path_group $group -path_delay $delay -scene $scene]
                    if {[llength $paths]} {
                        append line [format " %s %.3f ns" $label [get_property [lindex $paths 0] slack]]
                    }
                }
                if {[string match *ns $line]} {
                    puts $line
                }
            }
            set gate_pins [get_pins -quiet -of_objects [get_cells -quiet * -filter "ref_name == sg13g2_slgcp_1"] \
                -filter "lib_pin_name == GATE || lib_pin_name == SCE"]
            if {[llength $gate_pins]} {
                set line [format "%s: %-10s %-12s" $stage $scene gating]
                foreach {delay label} {max setup min hold} {
                    set paths [find_timing_paths -to $gate_pins -path_delay $delay -scene $scene]
                    if {[llength $paths]} {
                        append line [format " %s %.3f ns" $label [get_property [lindex $paths 0] slack]]
                    }
                }
                puts $line
            }
            report_clock_latency -scene $scene > $out_dir/clock_latency_$scene.txt
            report_checks -path_delay max -scene $scene -group_path_count 3 -format full_clock_expanded \
                > $out_dir/setup_paths_$scene.txt
            report_checks -path_delay min -scene $scene -group_path_count 3 -format full_clock_expanded \
                > $out_dir/hold_paths_$scene.txt
        }
    }
    set_mode func
    puts [format "%s: limits, %d slew, %d capacitance and %d fanout violations" $stage \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/limits.txt
    report_design_area
}
