# Tie cell sharing

# Repair gives every constant pin a tie cell of its own. Join up to eight
# pins that lie close together on one tie cell instead, and hold these nets,
# so that later repairs keep them. The revision field's ties and the spare
# clusters' ties are held and stay as they are.
set dbu [$block getDbUnitsPerMicron]
set singles {}
set held 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni {sg13g2_tiehi sg13g2_tielo}} {
        continue
    }
    if {[$inst isDoNotTouch] || [string match {u_reg_file.g_rev*} [$inst getName]]} {
        incr held
        continue
    }
    set output [lindex [$inst getITerms] [lsearch [lmap iterm [$inst getITerms] {$iterm isOutputSignal}] 1]]
    set net [$output getNet]
    set loads [lsearch -all -inline -not [$net getITerms] $output]
    if {[llength $loads] != 1 || [llength [$net getBTerms]]} {
        continue
    }
    lassign [[lindex $loads 0] getAvgXY] found x y
    set x [expr {$x / double($dbu)}]
    set y [expr {$y / double($dbu)}]
    lappend singles [list $master [expr {int($y / $tie_strip)}] $x $y $inst $net [lindex $loads 0]]
}

# Walk each kind in strips from west to east, and start a new group at
# eight pins or where a pin lies beyond reach of the group's first
set groups {}
foreach master {sg13g2_tiehi sg13g2_tielo} {
    set group {}
    set walk [lsort -integer -index 1 [lsort -real -index 2 [lsearch -all -inline -index 0 $singles $master]]]
    foreach tie $walk {
        if {[llength $group]} {
            lassign [lindex $group 0] - - x y
            set distance [expr {abs([lindex $tie 2] - $x) + abs([lindex $tie 3] - $y)}]
            if {[llength $group] >= $tie_loads || $distance > $tie_reach} {
                lappend groups $group
                set group {}
            }
        }
        lappend group $tie
    }
    if {[llength $group]} {
        lappend groups $group
    }
}

foreach group $groups {
    set kept_net [lindex $group 0 5]
    foreach tie [lrange $group 1 end] {
        lassign $tie - - - - inst net load
        $load disconnect
        $load connect $kept_net
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
    $kept_net setDoNotTouch 1
}
puts "ties: [llength $singles] tie cells joined into [llength $groups], $held held tie cells left alone"
