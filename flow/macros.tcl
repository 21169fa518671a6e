# Macro placement

# Sort the macros into their slots by instance name: history and
# coefficient memories by band and lane, captures by band
set slots {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set name [$inst getName]
    if {[string match *512x32* [$master getName]]} {
        if {![regexp {(?:band|capture|cap)_?(\d)} $name -> band]} {
            error "macros: no band in the capture instance $name"
        }
        set slot capture$band
    } else {
        if {![regexp {band_?(\d)} $name -> band]
            || ![regexp {(hist|coef)} $name -> kind]
            || !([regexp {lane[^0-9.]*(\d)} $name -> lane] || [regexp {\[(\d)} $name -> lane])} {
            error "macros: no band, kind or lane in the instance $name"
        }
        set slot $kind$lane.band$band
    }
    if {[dict exists $slots $slot]} {
        error "macros: $name and [[dict get $slots $slot] getName] both fit $slot"
    }
    dict set slots $slot $inst
}
set expected {capture0 capture1}
foreach band {0 1} {
    foreach slot {hist0 coef0 coef1 hist1} {
        lappend expected $slot.band$band
    }
}
if {[lsort [dict keys $slots]] ne [lsort $expected]} {
    error "macros: found [lsort [dict keys $slots]], expected [lsort $expected]"
}

proc snap {value step} {
    expr {floor($value / $step + 1e-9) * $step}
}

# Stack each band's column from the south edge: history 0 with its pins up,
# lane 0's channel, coefficients 0 and 1 back to back, lane 1's channel, and
# history 1 with its pins down, so that each pair faces its lane
set memory_master [[dict get $slots hist0.band0] getMaster]
set memory_width [expr {[$memory_master getWidth] / double($dbu)}]
set memory_height [expr {[$memory_master getHeight] / double($dbu)}]
set column_rows [list \
    hist0 MX $core_bottom \
    coef0 R0 [expr {$core_bottom + $memory_height + $lane_channel}] \
    coef1 MX [expr {$core_bottom + 2 * $memory_height + $lane_channel + $coefficient_gap}] \
    hist1 R0 [expr {$core_bottom + 3 * $memory_height + 2 * $lane_channel + $coefficient_gap}]]
set column_x [list \
    0 $core_left \
    1 [expr {$core_left + [snap [expr {$core_width - $memory_width}] $site_width]}]]
set column_top [expr {$core_bottom + 4 * $memory_height + 2 * $lane_channel + $coefficient_gap}]
if {$column_top + $macro_halo > $guard_bottom} {
    error [format "macros: band 1's column reaches %.1f um, into the keep-out guard at %.1f um" $column_top $guard_bottom]
}
foreach {band x} $column_x {
    foreach {slot orient y} $column_rows {
        set y [expr {$core_bottom + [snap [expr {$y - $core_bottom}] $row_height]}]
        set inst [dict get $slots $slot.band$band]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
        $inst setPlacementStatus FIRM
        puts [format "macros: %-10s %-48s %s at %.2f %.2f" $slot.band$band [$inst getName] $orient $x $y]
    }
}

# Line the captures up along the north edge from the west, pins down
set capture_master [[dict get $slots capture0] getMaster]
set capture_width [expr {[$capture_master getWidth] / double($dbu)}]
set capture_height [expr {[$capture_master getHeight] / double($dbu)}]
set capture_y [expr {$core_bottom + [snap [expr {$core_height - $capture_height}] $row_height]}]
set capture_right [expr {$core_left + 2 * $capture_width + $capture_gap}]
if {$capture_right + $pin_clearance > $guard_left} {
    error [format "macros: the captures reach %.1f um, into the keep-out guard at %.1f um" $capture_right $guard_left]
}
foreach band {0 1} {
    set x [expr {$core_left + [snap [expr {$band * ($capture_width + $capture_gap)}] $site_width]}]
    set inst [dict get $slots capture$band]
    place_macro -macro_name [$inst getName] -location [list $x $capture_y] -orientation R0 -exact
    $inst setPlacementStatus FIRM
    puts [format "macros: %-10s %-48s R0 at %.2f %.2f" capture$band [$inst getName] $x $capture_y]
}

# Cut the rows around the macros, and drop the slivers between them
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $narrowest_row
