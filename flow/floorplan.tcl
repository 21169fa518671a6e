# Floorplan of afc_top

source flow/settings.tcl
set out_dir $::env(STAGE_DIR)
set_thread_count $thread_count

# Read the design
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
source flow/libraries.tcl
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)
source flow/constraints.tcl
set_dont_use $dont_use

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Swap the flops for scan flops first, so that the outline is sized by the
# cell area that is placed
source flow/scan_swap.tcl

# Add up the cell and macro areas
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "floorplan: cell area %.0f um2 with the scan flops, macro area %.0f um2" $cell_area $macro_area]

# Size the core for the starting utilization, with the part of the keep-out
# and its guard that lies inside the core on top, and the die at the aspect
# ratio
set keepout_area [expr {($keepout_width + $keepout_guard - $core_margin_x) \
    * ($keepout_height + $keepout_guard - $core_margin_y)}]
set core_area [expr {($cell_area + $macro_area) / $utilization + $keepout_area}]
set margin_x [expr {2.0 * $core_margin_x}]
set margin_y [expr {2.0 * $core_margin_y}]
set a $aspect_ratio
set b [expr {-($margin_x + $aspect_ratio * $margin_y)}]
set c [expr {$margin_x * $margin_y - $core_area}]
set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
foreach lib [[ord::get_db] getLibs] {
    if {[$lib findSite $site] ne "NULL"} {
        set site_master [$lib findSite $site]
    }
}
set site_width [expr {[$site_master getWidth] / double($dbu)}]
set row_height [expr {[$site_master getHeight] / double($dbu)}]
set core_width [expr {ceil(($aspect_ratio * $die_height - $margin_x) / $site_width) * $site_width}]
set core_height [expr {ceil(($die_height - $margin_y) / $row_height) * $row_height}]
set die_width [expr {$core_width + $margin_x}]
set die_height [expr {$core_height + $margin_y}]
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um" $die_width $die_height $core_width $core_height]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]

# Lay tracks on the cells' pin grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $signal_layers

# Corners of the core and the keep-out with its guard
set core_left $core_margin_x
set core_bottom $core_margin_y
set core_right [expr {$core_margin_x + $core_width}]
set core_top [expr {$core_margin_y + $core_height}]
set guard_left [expr {$die_width - $keepout_width - $keepout_guard}]
set guard_bottom [expr {$die_height - $keepout_height - $keepout_guard}]

source flow/macros.tcl
source flow/keepout.tcl
source flow/pins.tcl
source flow/grid.tcl

# Report the starting utilization with the scan flops in place
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
}
puts [format "floorplan: starting utilization %.3f of the core less the keep-out, cell area %.0f um2" \
    [expr {($cell_area + $macro_area) / ($core_width * $core_height - $keepout_area)}] $cell_area]

# Save the floorplan
write_db $out_dir/$::env(DESIGN_NAME).odb
write_def $out_dir/$::env(DESIGN_NAME).def
report_design_area
