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

# Hold the revision field's tie cells and their nets from here on, so that no
# repair shares, moves into or removes them
set revision_ties {}
foreach inst [$block getInsts] {
    if {[string match {u_reg_file.g_rev*} [$inst getName]] && [string match sg13g2_tie* [[$inst getMaster] getName]]} {
        lappend revision_ties $inst
    }
}
if {[llength $revision_ties] != 8} {
    error "floorplan: [llength $revision_ties] revision tie cells, not 8"
}
foreach inst $revision_ties {
    set net [[lindex [$inst getITerms] [lsearch [lmap iterm [$inst getITerms] {$iterm isOutputSignal}] 1]] getNet]
    if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} {
        error "floorplan: [$inst getName] drives [expr {[llength [$net getITerms]] - 1}] pins, not one"
    }
    $inst setDoNotTouch 1
    $net setDoNotTouch 1
}
puts "floorplan: [llength $revision_ties] revision tie cells held"

# Tie a group of spare inputs to a new tie cell, and return the cell
proc add_spare_tie {block name cell pins} {
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    if {[llength $pins]} {
        set net [odb::dbNet_create $block ${name}_net]
        [lindex [$tie getITerms] [lsearch [lmap iterm [$tie getITerms] {$iterm isOutputSignal}] 1]] connect $net
        foreach iterm $pins {
            $iterm connect $net
        }
    }
    return $tie
}

# Find the net that clocks each domain's spare flops
set spare_clock_nets {}
foreach {clock root} $spare_clock_roots {
    set port [$block findBTerm $root]
    if {$port ne "NULL"} {
        dict set spare_clock_nets $clock [$port getNet]
    } else {
        set gate [$block findInst $root]
        dict set spare_clock_nets $clock [[$gate findITerm GCLK] getNet]
    }
}

# Add the spare clusters after the scan swap and before the outline is
# sized, which counts them. Data inputs are tied low, resets high, and the
# flops' scan pins stay open for the chains. Outputs stay open.
set spare_count 0
set cluster_count 0
foreach {unit path clock mix clusters focus} $spare_units {
    incr cluster_count $clusters
    for {set cluster 0} {$cluster < $clusters} {incr cluster} {
        set prefix spare_${unit}_$cluster
        set members {}
        set low_pins {}
        set high_pins {}
        foreach {kind cell count} [dict get $spare_mixes $mix] {
            set master [[ord::get_db] findMaster $cell]
            for {set k 0} {$k < $count} {incr k} {
                set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$k]
                lappend members $inst
                foreach iterm [$inst getITerms] {
                    set pin [[$iterm getMTerm] getName]
                    if {[$iterm getIoType] ne "INPUT" || [[$iterm getMTerm] getSigType] in {POWER GROUND} || $pin in {SCD SCE}} {
                        continue
                    }
                    if {$pin eq "CLK"} {
                        $iterm connect [dict get $spare_clock_nets $clock]
                    } elseif {$pin eq "RESET_B"} {
                        lappend high_pins $iterm
                    } else {
                        lappend low_pins $iterm
                    }
                }
            }
        }
        for {set k 0} {$k * $spare_tie_loads < [llength $low_pins]} {incr k} {
            set first [expr {$k * $spare_tie_loads}]
            lappend members [add_spare_tie $block ${prefix}_tielo_$k sg13g2_tielo \
                [lrange $low_pins $first [expr {$first + $spare_tie_loads - 1}]]]
        }
        lappend members [add_spare_tie $block ${prefix}_tiehi_0 sg13g2_tiehi $high_pins]
        lappend members [add_spare_tie $block ${prefix}_freehi_0 sg13g2_tiehi {}]
        lappend members [add_spare_tie $block ${prefix}_freelo_0 sg13g2_tielo {}]

        # Hold the cluster's cells and tie nets. The flops are held only
        # after the clock trees, which move their clock pins.
        foreach inst $members {
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    [$iterm getNet] setDoNotTouch 1
                }
            }
            if {![string match *_flop_* [$inst getName]]} {
                $inst setDoNotTouch 1
            }
        }
        incr spare_count [llength $members]
    }
}
puts "floorplan: $spare_count spare cells in $cluster_count clusters"

# Add up the cell and macro areas
set cell_area 0.0
set macro_area 0.0
set spare_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
    if {[string match spare_* [$inst getName]]} {
        set spare_area [expr {$spare_area + $area}]
    }
}
puts [format "floorplan: cell area %.0f um2 with the scan flops and %.0f um2 of spare cells (%.2f%%), macro area %.0f um2" \
    $cell_area $spare_area [expr {100.0 * $spare_area / ($cell_area - $spare_area)}] $macro_area]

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
