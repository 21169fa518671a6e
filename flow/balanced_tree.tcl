# Balanced buffer trees

# Wire of a group of pins, as a share of the half perimeter of their box,
# and its capacitance in pF per micron
set tree_wire_length_ratio 1.5
set tree_wire_capacitance 0.0002

# Clock gate cell, and the register clock gates met on the way, and the nets behind them
set clock_gate_cell sg13g2_slgcp_1
set tree_gate_count 0
set tree_gated_nets {}

# Find the free places for tree cells: the core less the macros and their
# halo, and less the placement blockages
proc tree_obstacles {halo} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend boxes [list [expr {[$box xMin] / double($dbu) - $halo}] [expr {[$box yMin] / double($dbu) - $halo}] \
                [expr {[$box xMax] / double($dbu) + $halo}] [expr {[$box yMax] / double($dbu) + $halo}]]
        }
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend boxes [list [expr {[$box xMin] / double($dbu) - $halo}] [expr {[$box yMin] / double($dbu) - $halo}] \
            [expr {[$box xMax] / double($dbu) + $halo}] [expr {[$box yMax] / double($dbu) + $halo}]]
    }
    set core [$block getCoreArea]
    set ::tree_core [list [expr {[$core xMin] / double($dbu) + $halo}] [expr {[$core yMin] / double($dbu) + $halo}] \
        [expr {[$core xMax] / double($dbu) - $halo}] [expr {[$core yMax] / double($dbu) - $halo}]]
    set ::tree_obstacles $boxes
}

# Move a point out of any obstacle to its nearest free edge, and into the core
proc free_location {x y} {
    lassign $::tree_core left bottom right top
    set x [expr {min(max($x, $left), $right)}]
    set y [expr {min(max($y, $bottom), $top)}]
    foreach box $::tree_obstacles {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
                [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
            lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
        }
    }
    return [list [format %.2f $x] [format %.2f $y]]
}

# Place of a pin in microns
proc pin_location {pin} {
    set iterm [sta::sta_to_db_pin $pin]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Load pins of a net with their places, as {pin x y}
proc net_loads {net} {
    set loads {}
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        lappend loads [list $pin {*}[pin_location $pin]]
    }
    return $loads
}

proc middle {points} {
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    return [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}] \
        [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]]
}

# Split points into count groups of nearly equal size, cutting each time
# across the longer side of the group
proc split_points {points count} {
    if {$count <= 1} {
        return [list $points]
    }
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -real -index $axis $points]
    set first [expr {$count / 2}]
    set cut [expr {int(round([llength $points] * double($first) / $count))}]
    return [concat [split_points [lrange $sorted 0 [expr {$cut - 1}]] $first] \
        [split_points [lrange $sorted $cut end] [expr {$count - $first}]]]
}

# Split points by place into groups of at most fanout, each within span
# microns of half perimeter. Each cut runs across the longer side at the
# widest gap near the middle of the count, so that a group does not reach
# across a macro or string along a column.
proc split_by_place {points fanout span} {
    set count [llength $points]
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$count <= $fanout && $width + $height <= $span} {
        return [list $points]
    }
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -real -index $axis $points]

    # Look for the cut within a sixth of the count either side of the
    # balanced one, or anywhere in a group that is only too wide
    set groups [expr {int(ceil($count / double($fanout)))}]
    if {$groups > 1} {
        set middle [expr {int(round($count * double($groups / 2) / $groups))}]
        set window [expr {max(1, $count / 6)}]
    } else {
        set middle [expr {$count / 2}]
        set window $count
    }
    set cut $middle
    set widest -1.0
    for {set offset 0} {$offset <= $window} {incr offset} {
        foreach index [list [expr {$middle - $offset}] [expr {$middle + $offset}]] {
            if {$index < 1 || $index > $count - 1} {
                continue
            }
            set gap [expr {[lindex $sorted $index $axis] - [lindex $sorted [expr {$index - 1}] $axis]}]
            if {$gap > $widest} {
                set widest $gap
                set cut $index
            }
        }
    }
    return [concat [split_by_place [lrange $sorted 0 [expr {$cut - 1}]] $fanout $span] \
        [split_by_place [lrange $sorted $cut end] $fanout $span]]
}

# Split points into groups of at most fanout. Pins of macros form groups of
# their own, of at most macro_fanout, because a macro's clock pin loads as
# much as several registers and lies apart from them. With a span, groups
# are cut by place and kept within it, and otherwise by count alone.
proc load_groups {points fanout macro_fanout {span 0}} {
    set macro_points {}
    set other_points {}
    foreach point $points {
        set master [[[sta::sta_to_db_pin [lindex $point 0]] getInst] getMaster]
        if {[$master isBlock]} {
            lappend macro_points $point
        } else {
            lappend other_points $point
        }
    }
    set groups {}
    foreach {group_points size} [list $macro_points $macro_fanout $other_points $fanout] {
        if {[llength $group_points] == 0} {
            continue
        }
        if {$span > 0} {
            lappend groups {*}[split_by_place $group_points $size $span]
        } else {
            lappend groups {*}[split_points $group_points [expr {int(ceil([llength $group_points] / double($size)))}]]
        }
    }
    return $groups
}

# Smallest cell of sizes, given as cell and the most load it drives in pF,
# that drives a group's pins and the wire that joins them
proc size_cell {sizes group} {
    set load 0.0
    foreach point $group {
        set pin [lindex $point 0]
        set name [get_property [get_cells -of_objects $pin] ref_name]/[get_property $pin lib_pin_name]
        if {![info exists ::pin_capacitance($name)]} {
            set ::pin_capacitance($name) [get_property [lindex [get_lib_pins */$name] 0] capacitance]
        }
        set load [expr {$load + $::pin_capacitance($name)}]
    }
    set xs [lmap point $group {lindex $point 1}]
    set ys [lmap point $group {lindex $point 2}]
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] \
        - [tcl::mathfunc::min {*}$ys]}]
    set load [expr {$load + $span * $::tree_wire_length_ratio * $::tree_wire_capacitance}]
    foreach {cell limit} $sizes {
        if {$load <= $limit} {
            return $cell
        }
    }
    return $cell
}

# Buffer the loads of a net level by level, each buffer at the middle of at
# most fanout loads, until fanout or fewer remain on the net and at least
# depth levels stand. Pins in skip stay on the net. A register clock gate
# among the loads takes the place of a buffer: it gets its own levels and a
# driving buffer first, and its clock pin joins the net's levels one above,
# so that gated and free registers sit behind as many cells. With a span,
# the leaves are grouped by place within it, and the levels above by count.
# Returns the remaining loads and the number of levels.
proc build_levels {net sizes fanout prefix {depth 0} {macro_fanout 2} {skip {}} {span 0}} {
    set skip_names [lmap pin $skip {get_full_name $pin}]
    set points {}
    set waiting {}
    foreach point [net_loads $net] {
        set pin [lindex $point 0]
        if {[get_full_name $pin] in $skip_names} {
            continue
        }
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell ref_name] eq $::clock_gate_cell} {
            lappend waiting [list [build_gate_levels $cell $sizes $fanout $macro_fanout $span] $point]
        } else {
            lappend points $point
        }
    }
    set level 0
    while {[llength $points] + [llength $waiting] > $fanout || $level < $depth || [llength $waiting] > 0} {
        set still {}
        foreach entry $waiting {
            lassign $entry join point
            if {$join <= $level} {
                lappend points $point
            } else {
                lappend still $entry
            }
        }
        set waiting $still
        if {[llength $points] <= $fanout && $level >= $depth && [llength $waiting] == 0} {
            break
        }
        set next {}
        foreach group [load_groups $points $fanout $macro_fanout [expr {$level == 0 ? $span : 0}]] {
            set cell [size_cell $sizes $group]
            lassign [free_location {*}[middle $group]] x y
            set buffer [insert_buffer -buffer_cell $cell -load_pins [lmap point $group {lindex $point 0}] \
                -location [list $x $y] -buffer_name ${prefix}_$level -net_name ${prefix}_$level]
            lappend next [list [get_pins -of_objects $buffer -filter "direction == input"] $x $y]
        }
        set points $next
        incr level
    }
    return [list $points $level]
}

# Build the levels behind a register clock gate, with the gate at the middle
# of its loads, and return the level at which its clock pin joins the tree
# above it
proc build_gate_levels {gate sizes fanout macro_fanout span} {
    set name [get_full_name $gate]
    set output [get_nets -of_objects [get_pins -of_objects $gate -filter "direction == output"]]
    set loads [net_loads $output]
    if {[llength $loads] == 0} {
        error "balanced_tree: clock gate $name drives nothing"
    }
    lassign [free_location {*}[middle $loads]] x y
    place_inst -name $name -location [list $x $y]
    incr ::tree_gate_count
    set prefix [string map {. _ / _ [ _ ] _} [regsub {\.u_cell$} $name {}]]_tree
    lassign [build_levels $output $sizes $fanout $prefix 0 $macro_fanout {} $span] top levels

    # Drive the top of the branch from one buffer beside the gate, because the
    # gate's own output is weak and would slow and spread the branch
    set cell [size_cell $sizes $top]
    insert_buffer -buffer_cell $cell -load_pins [lmap point $top {lindex $point 0}] \
        -location [free_location [expr {$x + 3.0}] $y] -buffer_name ${prefix}_drive -net_name ${prefix}_drive
    lappend ::tree_gated_nets $output {*}[get_nets -quiet ${prefix}_*]
    return [expr {$levels + 2}]
}

# Drive the given loads from a hub at their middle, and the hub by a chain
# that starts at the net's driver and runs first along y and then along x,
# with at most spacing between cells and no fewer than minimum cells in all.
# Returns the number of cells.
proc build_trunk {loads start cell spacing prefix {minimum 1}} {
    lassign [middle $loads] x y
    lassign [free_location $x $y] x y
    set pins [lmap load $loads {lindex $load 0}]
    set buffer [insert_buffer -buffer_cell $cell -load_pins $pins -location [list $x $y] \
        -buffer_name ${prefix}_hub -net_name ${prefix}_hub]
    lassign $start x0 y0
    set rise [expr {abs($y - $y0)}]
    set run [expr {abs($x - $x0)}]
    set cells [expr {max($minimum, int(ceil(($rise + $run) / $spacing)) + 1)}]
    for {set index [expr {$cells - 2}]} {$index >= 0} {incr index -1} {
        set along [expr {($rise + $run) * $index / ($cells - 1)}]
        if {$along <= $rise} {
            set point [list $x0 [expr {$y0 + ($y > $y0 ? $along : -$along)}]]
        } else {
            set point [list [expr {$x0 + ($x > $x0 ? 1 : -1) * ($along - $rise)}] $y]
        }
        set input [get_pins -of_objects $buffer -filter "direction == input"]
        set buffer [insert_buffer -buffer_cell $cell -load_pins $input -location [free_location {*}$point] \
            -buffer_name ${prefix}_trunk -net_name ${prefix}_trunk]
    }
    return $cells
}

# Size the buffers of the tree below a net from the timer, level by level
# from the root. The clock pins aim at the arrival that a given share of
# them reach by. Each buffer gets the smallest size that brings the middle
# of the clock pins below it within tolerance of the nearest that any size
# reaches. A stage that drives little load or wire then gets a small cell
# and a heavy one a large cell, so that short branches and the twin's chain
# keep pace with the long ones. Buffers with every clock pin below them are
# left, since they cannot change skew.
proc balance_tree {net sizes share tolerance max_slew} {
    set name [get_name $net]

    # Collect the tree cells level by level, with the cells and clock pins
    # on each net
    set level [list $net]
    set cells {}
    set children [dict create]
    set ends [dict create]
    while {[llength $level]} {
        set next {}
        foreach level_net $level {
            set level_name [get_full_name $level_net]
            dict set children $level_name {}
            dict set ends $level_name {}
            foreach pin [get_pins -quiet -of_objects $level_net -filter "direction == input"] {
                set cell [get_cells -of_objects $pin]
                set ref [get_property $cell ref_name]
                if {[string match sg13g2_buf_* $ref] || $ref eq $::clock_gate_cell} {
                    set output [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
                    lappend cells [list $cell [get_full_name $output]]
                    dict lappend children $level_name $cell
                    lappend next $output
                } else {
                    dict lappend ends $level_name $pin
                }
            }
        }
        set level $next
    }

    # Gather the clock pins below each cell, from the bottom up
    foreach entry [lreverse $cells] {
        lassign $entry cell output
        set below [dict get $ends $output]
        foreach child [dict get $children $output] {
            lappend below {*}$pins_below([get_full_name $child])
        }
        set pins_below([get_full_name $cell]) $below
    }
    set clock_pins [concat {*}[dict values $ends]]
    set arrivals [lsort -real [lmap pin $clock_pins {get_property $pin arrival_max_rise}]]
    set target [lindex $arrivals [expr {int($share * ([llength $arrivals] - 1))}]]
    set before [format "%.3f to %.3f ns, %.0f um2" [lindex $arrivals 0] [lindex $arrivals end] [tree_area $cells]]

    # Try each size on each buffer, and keep the smallest that comes near
    # the best
    set resized 0
    foreach entry $cells {
        set cell [lindex $entry 0]
        set ref [get_property $cell ref_name]
        set below $pins_below([get_full_name $cell])
        if {$ref ni $sizes || [llength $below] == [llength $clock_pins]} {
            continue
        }
        set loads [get_pins -of_objects [get_nets [lindex $entry 1]] -filter "direction == input"]
        set errors {}
        set slews {}
        foreach size $sizes {
            replace_cell $cell $size
            set times [lmap pin $below {get_property $pin arrival_max_rise}]
            lappend errors [expr {abs(([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0 - $target)}]
            lappend slews [tcl::mathfunc::max {*}[lmap pin $loads {
                expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}}]]
        }

        # Leave out sizes whose slew at the slow corner would take the clock
        # pins over the sign-off's limit at the typical corner
        set allowed {}
        foreach size $sizes error $errors slew $slews {
            if {$slew <= $max_slew} {
                lappend allowed $size $error
            }
        }
        if {![llength $allowed]} {
            set allowed [list [lindex $sizes end] [lindex $errors end]]
        }
        set least [tcl::mathfunc::min {*}[dict values $allowed]]
        foreach {size error} $allowed {
            if {$error <= $least + $tolerance} {
                set best $size
                break
            }
        }
        replace_cell $cell $best
        if {$best ne $ref} {
            incr resized
        }
    }
    set arrivals [lsort -real [lmap pin $clock_pins {get_property $pin arrival_max_rise}]]
    puts [format "balance_tree: %s %d clock pins, target %.3f ns, %d of %d cells resized, arrival %s before, %.3f to %.3f ns, %.0f um2 after" \
        $name [llength $clock_pins] $target $resized [llength $cells] $before [lindex $arrivals 0] [lindex $arrivals end] \
        [tree_area $cells]]
}

# Cell area of tree cells
proc tree_area {cells} {
    set area 0.0
    foreach entry $cells {
        set area [expr {$area + [get_property [lindex [get_lib_cells */[get_property [lindex $entry 0] ref_name]] 0] area]}]
    }
    return $area
}
