# Spare cell placement

set dbu [$block getDbUnitsPerMicron]

# Middle of an instance in microns
proc inst_middle {inst} {
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Manhattan distance from a point to the nearest of points
proc nearest {x y points} {
    return [tcl::mathfunc::min {*}[lmap point $points {expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}}]]
}

# Standard cells of each unit as {inst x y}, by the unit's instance path.
# The netlist is flat, so these are the unit's registers and kept cells.
proc unit_cells {block units} {
    set cells {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set name [string map {\\ {}} [$inst getName]]
        foreach {unit path clock mix clusters focus} $units {
            if {[string first $path $name] == 0 && [string index $name [string length $path]] in {. [}} {
                dict lappend cells $unit [list $inst {*}[inst_middle $inst]]
            }
        }
    }
    return $cells
}

# A flop has a reset when its RESET_B is reached from something other than
# a tie cell. Flops without one have RESET_B on a buffered tie net.
proc reset_flop {inst} {
    set iterm [$inst findITerm RESET_B]
    if {$iterm eq "NULL"} {
        return 0
    }
    set net [$iterm getNet]
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        set master [[$driver getInst] getMaster]
        if {[string match sg13g2_tie* [$master getName]]} {
            return 0
        }
        if {![regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
            return 1
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 1
}

# Cells of a unit that its clusters are spread over: its flops with a
# reset, every cell, or the named registers under its path
proc focus_cells {points path focus} {
    if {$focus eq "all"} {
        return $points
    }
    set chosen {}
    foreach point $points {
        set inst [lindex $point 0]
        if {$focus eq "control"} {
            if {[reset_flop $inst]} {
                lappend chosen $point
            }
            continue
        }
        set name [string map {\\ {}} [$inst getName]]
        regexp {^[A-Za-z0-9_]*} [string range $name [expr {[string length $path] + 1}] end] register
        if {$register in $focus} {
            lappend chosen $point
        }
    }
    return $chosen
}

# Spare cells of each cluster, keyed by unit and cluster number
proc cluster_cells {block} {
    set cells {}
    foreach inst [$block getInsts] {
        if {[regexp {^spare_(.+)_(\d+)_[a-z]+[0-9]*_\d+$} [$inst getName] - unit cluster]} {
            dict lappend cells [list $unit $cluster] $inst
        }
    }
    return $cells
}

# Split points into count groups of nearly equal size, cutting each time
# across the longer side
proc split_region {points count} {
    if {$count <= 1} {
        return [list $points]
    }
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $points]
    set first [expr {$count / 2}]
    set cut [expr {int(round([llength $points] * double($first) / $count))}]
    return [concat [split_region [lrange $sorted 0 [expr {$cut - 1}]] $first] \
        [split_region [lrange $sorted $cut end] [expr {$count - $first}]]]
}

# Move the revision field's tie cells onto the inputs that they drive
set revision_ties {}
foreach inst [$block getInsts] {
    if {[string match {u_reg_file.g_rev*} [$inst getName]]} {
        set output [lindex [$inst getITerms] [lsearch [lmap iterm [$inst getITerms] {$iterm isOutputSignal}] 1]]
        set load [lsearch -all -inline -not [[$output getNet] getITerms] $output]
        if {[llength $load] != 1} {
            error "spares: [$inst getName] drives [llength $load] pins, not one"
        }
        lassign [inst_middle [[lindex $load 0] getInst]] x y
        $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $inst setPlacementStatus PLACED
        lappend revision_ties $inst
    }
}

# Spread each unit's clusters over its chosen cells. Each cluster starts in
# three rows around the cell nearest the middle of its share of them.
set unit_points [unit_cells $block $spare_units]
set clusters_found [cluster_cells $block]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
foreach {unit path clock mix clusters focus} $spare_units {
    if {![dict exists $unit_points $unit]} {
        error "spares: no cells under $path"
    }
    set chosen [focus_cells [dict get $unit_points $unit] $path $focus]
    if {[llength $chosen] < $clusters} {
        error "spares: [llength $chosen] cells of $path to spread $clusters clusters of $unit over"
    }
    puts "spares: $unit, $clusters $mix clusters over [llength $chosen] of [llength [dict get $unit_points $unit]] cells"
    set cluster 0
    foreach group [split_region $chosen $clusters] {
        set mean_x [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / [llength $group]}]
        set mean_y [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 2}]] / [llength $group]}]
        set start [lindex [lsort -real -index 0 [lmap point $group {
            list [expr {abs([lindex $point 1] - $mean_x) + abs([lindex $point 2] - $mean_y)}] {*}[lrange $point 1 2]
        }]] 0]
        lassign $start - x0 y0
        set members [dict get $clusters_found [list $unit $cluster]]
        set row_width [expr {[tcl::mathop::+ {*}[lmap inst $members {[$inst getMaster] getWidth}]] / 3.0 / $dbu}]
        set x [expr {$x0 - $row_width / 2}]
        set y [expr {$y0 - $row_height}]
        foreach inst $members {
            $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
            $inst setPlacementStatus PLACED
            set x [expr {$x + [[$inst getMaster] getWidth] / double($dbu)}]
            if {$x > $x0 + $row_width / 2} {
                set x [expr {$x0 - $row_width / 2}]
                set y [expr {$y + $row_height}]
            }
        }
        incr cluster
    }
}

# Legalize, then fix the spares and the revision ties in place
detailed_placement
set spare_cells [concat {*}[dict values $clusters_found]]
foreach inst [concat $spare_cells $revision_ties] {
    $inst setPlacementStatus FIRM
}
puts "spares: [llength $spare_cells] spare cells in [dict size $clusters_found] clusters and\
    [llength $revision_ties] revision tie cells fixed"
