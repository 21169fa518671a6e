# PLL keep-out

set keepout [list $guard_left $guard_bottom $die_width $die_height]

# Shorten the rows that run into the keep-out, so that neither cells nor
# rails reach it
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_bottom [expr {[$box yMin] / double($dbu)}]
    set row_top [expr {[$box yMax] / double($dbu)}]
    set row_left [expr {[$box xMin] / double($dbu)}]
    set row_right [expr {[$box xMax] / double($dbu)}]
    if {$row_top <= $guard_bottom || $row_right <= $guard_left} {
        continue
    }
    set name [$row getName]
    set orient [$row getOrient]
    set origin [$row getOrigin]
    set sites [expr {int(floor(($guard_left - $row_left) / $site_width + 1e-9))}]
    odb::dbRow_destroy $row
    if {$row_left + $sites * $site_width >= $row_left + $narrowest_row} {
        odb::dbRow_create $block $name $site_master [lindex $origin 0] [lindex $origin 1] \
            $orient HORIZONTAL $sites [$site_master getWidth]
    }
}

# Block placement, and routing and the grid on every layer
create_blockage -region $keepout
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        create_obstruction -region $keepout -layer [$layer getName]
    }
}
puts [format "keepout: %.2f %.2f %.2f %.2f blocked" {*}$keepout]
