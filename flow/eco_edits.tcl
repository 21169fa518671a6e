# Edits of a functional ECO

# The generated edits call eco_register, eco_remove_register, eco_gate and
# eco_connect. Constant pins, clock and reset pins and scan links are joined
# once the new cells have a place, since each takes the nearest net that fits.
set eco_cells {}
set eco_registers {}
set eco_removed {}
set eco_constants {}
set eco_sweep_start {}

# Name of a new net from an instance name, without escapes
proc eco_safe {name} {
    regsub -all {[^A-Za-z0-9_.]+} $name _ safe
    return $safe
}

proc eco_find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco: the layout has no instance $name"
    }
    return $inst
}

proc eco_find_iterm {name pin} {
    set iterm [[eco_find_inst $name] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: $name has no pin $pin"
    }
    return $iterm
}

# Output pin of a cell
proc eco_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc eco_is_buffer {inst} {
    return [regexp {^sg13g2_(buf_\d+|dlygate\w+)$} [[$inst getMaster] getName]]
}

# Connect a pin, also to a net that later repairs must keep
proc eco_attach {iterm net} {
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $held
}

proc eco_detach {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return
    }
    if {![$iterm isOutputSignal]} {
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal]} {
                lappend ::eco_sweep_start [$driver getInst]
            }
        }
    }
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm disconnect
    $net setDoNotTouch $held
}

# Net of a reference: {inst NAME PIN}, {new NAME PIN}, {port NAME}, {net NAME}
proc eco_net {reference} {
    set block [ord::get_db_block]
    lassign $reference kind name pin
    switch $kind {
        inst - new {
            set iterm [eco_find_iterm $name $pin]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block [eco_safe $name]_$pin]
                $iterm connect $net
            }
            return $net
        }
        port {
            # Take an input port behind its port buffer
            set net [[$block findBTerm $name] getNet]
            set loads [$net getITerms]
            if {[llength $loads] == 1 && [eco_is_buffer [[lindex $loads 0] getInst]]} {
                return [[eco_output [[lindex $loads 0] getInst]] getNet]
            }
            return $net
        }
        net {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                error "eco: no net $name"
            }
            return $net
        }
    }
    error "eco: unknown reference $reference"
}

# Join a pin to a reference, or note a constant for later
proc eco_join {iterm reference} {
    if {[lindex $reference 0] eq "const"} {
        lappend ::eco_constants [list $iterm [lindex $reference 1]]
        return
    }
    eco_attach $iterm [eco_net $reference]
}

# Add a register as the scan flop, with its output net
proc eco_register {name clock clock_inverted reset reset_inverted} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $::scan_flop] $name]
    set net [odb::dbNet_create $block [eco_safe $name]_Q]
    [$inst findITerm Q] connect $net
    lappend ::eco_cells $inst
    lappend ::eco_registers [list $inst $clock $clock_inverted $reset $reset_inverted]
}

proc eco_remove_register {name} {
    lappend ::eco_removed [eco_find_inst $name]
}

# Add a gate with its output net
proc eco_gate {name master inputs output net_name} {
    set block [ord::get_db_block]
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} {
        error "eco: no cell $master"
    }
    set inst [odb::dbInst_create $block $cell $name]
    foreach {pin reference} $inputs {
        eco_join [$inst findITerm $pin] $reference
    }
    [$inst findITerm $output] connect [odb::dbNet_create $block $net_name]
    lappend ::eco_cells $inst
}

# Move a changed point from its old net to a reference. An output port keeps
# its net and port buffer, whose input moves instead.
proc eco_connect {target reference} {
    set block [ord::get_db_block]
    lassign $target kind name pin
    if {$kind eq "port"} {
        set net [[$block findBTerm $name] getNet]
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || ![eco_is_buffer $driver]} {
            error "eco: output port $name has no port buffer"
        }
        set iterm [$driver findITerm A]
    } else {
        set iterm [eco_find_iterm $name $pin]
    }
    eco_detach $iterm
    eco_join $iterm $reference
}

# Centre of a cell, in microns
proc eco_center {inst} {
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Put each new cell at the mean of the centres of its nets, where each net
# counts by the mean of its placed cells and pins. New cells that feed each
# other settle over a few rounds.
proc eco_place_cells {cells rounds} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set placed {}
    for {set round 0} {$round < $rounds} {incr round} {
        foreach inst $cells {
            set xs {}
            set ys {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial]} {
                    continue
                }
                set points {}
                foreach other [$net getITerms] {
                    set cell [$other getInst]
                    if {$cell eq $inst || (![$cell isPlaced] && ![dict exists $placed $cell])} {
                        continue
                    }
                    lappend points [eco_center $cell]
                }
                foreach bterm [$net getBTerms] {
                    set box [$bterm getBBox]
                    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
                }
                if {[llength $points]} {
                    lappend xs [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
                    lappend ys [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
                }
            }
            if {[llength $xs] == 0} {
                continue
            }
            set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
            set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
            $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
            $inst setPlacementStatus PLACED
            dict set placed $inst 1
        }
    }
    foreach inst $cells {
        if {![$inst isPlaced]} {
            error "eco: [$inst getName] has no placed neighbour"
        }
    }
}

# Nets of a tree below a net, through buffers and inverters, that feed a
# register pin, as {net inverted}
proc eco_tree_leaves {net pin} {
    set leaves {}
    set queue [list [list $net 0]]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item current inverted
        set leaf 0
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[eco_is_buffer $inst] || [regexp {^sg13g2_inv_\d+$} $master]} {
                set output [[eco_output $inst] getNet]
                if {$output ne "NULL"} {
                    lappend queue [list $output [expr {$inverted ^ [string match sg13g2_inv_* $master]}]]
                }
            } elseif {[[$iterm getMTerm] getName] eq $pin && [$inst findITerm SCD] ne "NULL"} {
                set leaf 1
            }
        }
        if {$leaf} {
            lappend leaves [list $current $inverted]
        }
    }
    return $leaves
}

# Driver of a net and its place
proc eco_driver_center {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [eco_center [$iterm getInst]]
        }
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set box [[lindex [$net getBTerms] 0] getBBox]
    return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

proc eco_loads {net} {
    return [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
}

# Hang a new register's pin on the nearest leaf of its source's tree with a
# load to spare. Where every leaf is full, a copy of a leaf's driver on a
# net of the level above with a load to spare starts a new leaf beside the
# register, at the same depth as the others.
proc eco_hang {inst pin source inverted fanout} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    lassign [eco_center $inst] x y
    set best ""
    set best_distance 1e30
    set leaves [lsearch -all -inline -index 1 [eco_tree_leaves [eco_net $source] $pin] $inverted]
    foreach leaf $leaves {
        set net [lindex $leaf 0]
        if {[eco_loads $net] >= $fanout} {
            continue
        }
        lassign [eco_driver_center $net] driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq "" || $best_distance > $::eco_tree_reach} {
        set parent ""
        set parent_distance 1e30
        foreach leaf $leaves {
            set driver NULL
            foreach iterm [[lindex $leaf 0] getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq "NULL" || ![eco_is_buffer $driver]} {
                continue
            }
            set above [[$driver findITerm A] getNet]
            if {[eco_loads $above] >= $fanout} {
                continue
            }
            lassign [eco_center $driver] driver_x driver_y
            set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
            if {$distance < $parent_distance} {
                set parent [list $above [$driver getMaster]]
                set parent_distance $distance
            }
        }
        if {$parent ne ""} {
            incr ::eco_tree_cells
            set name eco_[string tolower $pin]_leaf$::eco_tree_cells
            set buffer [odb::dbInst_create $block [lindex $parent 1] $name]
            eco_attach [$buffer findITerm A] [lindex $parent 0]
            set best [odb::dbNet_create $block ${name}_X]
            [eco_output $buffer] connect $best
            $best setSigType [[lindex $parent 0] getSigType]
            $best setDoNotTouch [[lindex $parent 0] isDoNotTouch]
            $buffer setLocation [expr {round($x * $dbu)}] [expr {round(($y + 5.0) * $dbu)}]
            $buffer setPlacementStatus PLACED
            lappend ::eco_cells $buffer
            set best_distance 0
        }
    }
    if {$best eq ""} {
        error "eco: no leaf of [lindex $source 1] can take the $pin pin of [$inst getName]"
    }
    eco_attach [$inst findITerm $pin] $best
    return [format %.1f $best_distance]
}

# Join each constant pin to a tie cell of its value within reach that has a
# load to spare, or to a new one beside it
proc eco_tie_constants {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set ties {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {$master in {sg13g2_tiehi sg13g2_tielo}} {
            lappend ties [list $inst [expr {$master eq "sg13g2_tiehi"}]]
        }
    }
    set added 0
    foreach constant $::eco_constants {
        lassign $constant iterm value
        lassign [eco_center [$iterm getInst]] x y
        set chosen ""
        foreach tie [lsearch -all -inline -index 1 $ties $value] {
            set inst [lindex $tie 0]
            set net [[eco_output $inst] getNet]
            if {$net eq "NULL" || [eco_loads $net] >= $::tie_loads} {
                continue
            }
            lassign [eco_center $inst] tie_x tie_y
            if {abs($tie_x - $x) + abs($tie_y - $y) <= $::tie_reach} {
                set chosen $net
                break
            }
        }
        if {$chosen eq ""} {
            incr added
            set master [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]
            set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] eco_tie$added]
            set chosen [odb::dbNet_create $block eco_tie${added}_out]
            [eco_output $inst] connect $chosen
            $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
            $inst setPlacementStatus PLACED
            lappend ::eco_cells $inst
            lappend ties [list $inst $value]
        }
        eco_attach $iterm $chosen
    }
    return $added
}

# Port at the root of a clock pin, through buffers, inverters and gates
proc eco_clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set next NULL
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal]} {
                set inst [$driver getInst]
                foreach pin {CLK A} {
                    if {[$inst findITerm $pin] ne "NULL"} {
                        set next [[$inst findITerm $pin] getNet]
                        break
                    }
                }
            }
        }
        set net $next
    }
    return ""
}

# Scan input of a chain's member: a flop's SCD pin, or for the chain's end
# the input of the buffer of its scan_out port
proc eco_scan_input {chain successor} {
    set block [ord::get_db_block]
    if {$successor ne ""} {
        return [[eco_find_inst $successor] findITerm SCD]
    }
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [eco_is_buffer [$iterm getInst]]} {
            return [[$iterm getInst] findITerm A]
        }
    }
    error "eco: scan_out\[$chain\] has no port buffer"
}

# Net behind the buffers that drive a net
proc eco_behind_buffers {net} {
    while {1} {
        set next ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [eco_is_buffer [$iterm getInst]]} {
                set next [[[$iterm getInst] findITerm A] getNet]
            }
        }
        if {$next eq "" || $next eq "NULL"} {
            return $net
        }
        set net $next
    }
}

# Put each new register into the chain of its domain behind the nearest flop
# that isn't a synchronizer's first stage, and take each removed register
# out of its chain. The chains are read from and written to files of lines
# CHAIN GROUP INSTANCE.
proc eco_stitch {chain_in chain_out} {
    set block [ord::get_db_block]
    set chains {}
    set groups {}
    set handle [open $chain_in]
    foreach line [split [read $handle] \n] {
        if {[llength $line] == 3} {
            lassign $line chain group name
            dict lappend chains $chain $name
            dict set groups $chain $group
        }
    }
    close $handle
    set group_of {}
    dict for {group setting} $::scan_groups {
        dict set group_of [dict get $setting clock] $group
    }
    set first_stage {(\.|\\?/)(?:stage1|caught)(\\?\[\d+\\?\])?\$}

    # Take out the removed registers
    foreach inst $::eco_removed {
        set name [$inst getName]
        set found 0
        dict for {chain members} $chains {
            set index [lsearch -exact $members $name]
            if {$index < 0} {
                continue
            }
            set successor [lindex $members [expr {$index + 1}]]
            set input [eco_scan_input $chain $successor]
            eco_detach $input
            eco_attach $input [[$inst findITerm SCD] getNet]
            dict set chains $chain [lreplace $members $index $index]
            set found 1
        }
        if {!$found} {
            error "eco: removed register $name is in no scan chain"
        }
        foreach iterm [$inst getITerms] {
            eco_detach $iterm
        }
        odb::dbInst_destroy $inst
    }

    # Put in the new registers
    foreach entry $::eco_registers {
        set inst [lindex $entry 0]
        set port [eco_clock_port [$inst findITerm CLK]]
        if {![dict exists $group_of $port]} {
            error "eco: [$inst getName] is clocked from '$port', which no chain takes"
        }
        set group [dict get $group_of $port]
        lassign [eco_center $inst] x y
        set best ""
        set best_distance 1e30
        dict for {chain members} $chains {
            if {[dict get $groups $chain] ne $group} {
                continue
            }
            foreach name $members {
                if {[regexp $first_stage $name]} {
                    continue
                }
                lassign [eco_center [eco_find_inst $name]] member_x member_y
                set distance [expr {abs($member_x - $x) + abs($member_y - $y)}]
                if {$distance < $best_distance} {
                    set best [list $chain $name]
                    set best_distance $distance
                }
            }
        }
        lassign $best chain neighbour
        set members [dict get $chains $chain]
        set index [lsearch -exact $members $neighbour]
        set input [eco_scan_input $chain [lindex $members [expr {$index + 1}]]]
        set link [$input getNet]
        set neighbour_inst [eco_find_inst $neighbour]
        if {[eco_behind_buffers $link] ne [[$neighbour_inst findITerm Q] getNet]} {
            error "eco: the layout's chain $chain does not run from $neighbour as $chain_in says"
        }
        eco_attach [$inst findITerm SCD] $link
        eco_attach [$inst findITerm SCE] [[$neighbour_inst findITerm SCE] getNet]
        eco_detach $input
        eco_attach $input [[$inst findITerm Q] getNet]
        dict set chains $chain [linsert $members [expr {$index + 1}] [$inst getName]]
        puts "eco: [$inst getName] joins chain $chain behind $neighbour, [format %.1f $best_distance] um away"
    }

    set handle [open $chain_out w]
    dict for {chain members} $chains {
        foreach name $members {
            puts $handle "$chain [dict get $groups $chain] $name"
        }
    }
    close $handle
}

# Remove the cells that drive nothing, round after round, with their nets,
# starting from the drivers of the nets that lost a pin. Registers, macros,
# clock gates, cells that later repairs must keep, and cells without an
# output stay; antenna diodes go with their net. The names of the removed
# cells are returned.
proc eco_sweep {} {
    set removed {}
    set candidates [lsort -unique $::eco_sweep_start]
    set ::eco_sweep_start {}
    while {[llength $candidates]} {
        set dead {}
        foreach inst $candidates {
            if {[dict exists $dead $inst]} {
                continue
            }
            set master [$inst getMaster]
            if {[$master isBlock] || [$master findMTerm CLK] ne "NULL" || [$inst isDoNotTouch]} {
                continue
            }
            set outputs 0
            set live 0
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal]} {
                    continue
                }
                incr outputs
                set net [$iterm getNet]
                if {$net eq "NULL"} {
                    continue
                }
                if {[llength [$net getBTerms]]} {
                    set live 1
                }
                foreach load [$net getITerms] {
                    if {$load ne $iterm && [[[$load getInst] getMaster] getName] ne $::antenna_diode} {
                        set live 1
                    }
                }
            }
            if {$outputs && !$live} {
                dict set dead $inst 1
            }
        }

        # Take the dead cells out, and look again at the drivers of their
        # inputs
        set next {}
        foreach inst [dict keys $dead] {
            set nets {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial]} {
                    lappend nets $net
                }
            }
            lappend removed [$inst getName]
            odb::dbInst_destroy $inst
            foreach net $nets {
                set diodes {}
                foreach load [$net getITerms] {
                    set cell [$load getInst]
                    if {[[$cell getMaster] getName] eq $::antenna_diode} {
                        lappend diodes $cell
                    } elseif {[$load isOutputSignal]} {
                        dict set next $cell 1
                    }
                }
                if {[llength $diodes] == [llength [$net getITerms]] && [llength [$net getBTerms]] == 0} {
                    foreach diode $diodes {
                        lappend removed [$diode getName]
                        odb::dbInst_destroy $diode
                    }
                    odb::dbNet_destroy $net
                }
            }
        }
        set candidates [lmap inst [dict keys $next] {expr {[dict exists $dead $inst] ? [continue] : $inst}}]
    }
    return $removed
}
