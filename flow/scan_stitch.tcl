# Scan chain stitching

# Follow a clock pin back through buffers and clock gates to its port
proc clock_root {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return ""
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [$bterm getName]
        }
    }
    foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} {
            continue
        }
        set inst [$driver getInst]
        foreach pin {CLK A} {
            set input [$inst findITerm $pin]
            if {$input ne "NULL"} {
                return [clock_root $input]
            }
        }
    }
    return ""
}

# Give a net to a pin that has none
proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName].scan_$pin"]
        $iterm connect $net
    }
    return $net
}

# Sort the scan flops into their groups by clock, each at its centre. Timed
# placement may have resized some, so they are known by their scan data pin.
set dbu [$block getDbUnitsPerMicron]
set group_of {}
dict for {group setting} $scan_groups {
    dict set group_of [dict get $setting clock] $group
}
set members {}
set registers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
        continue
    }
    set root [clock_root [$inst findITerm CLK]]
    if {![dict exists $group_of $root]} {
        error "scan: [$inst getName] is clocked from '$root', which no chain takes"
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    dict lappend members [dict get $group_of $root] [list $inst $x $y]
    dict set registers [lindex [split [$inst getName] \$] 0] $inst
}

# Find each synchronizer's first stage and the stage behind it
set next_stage {}
dict for {register inst} $registers {
    if {[regexp {^(.*)(\.|\\?/)(?:stage1|caught)((?:\\?\[\d+\\?\])?)$} $register -> prefix separator index]} {
        set second $prefix${separator}stage2$index
        if {[dict exists $registers $second]} {
            dict set next_stage $inst [dict get $registers $second]
        } else {
            dict set next_stage $inst ""
        }
    }
}

set chain 0
set scan_en_net [[$block findBTerm scan_en] getNet]
set chain_file [open $out_dir/scan_chains.txt w]
dict for {group setting} $scan_groups {
    set flops [dict get $members $group]
    set count [dict get $setting chains]

    # Walk the group in strips across its longer side, turning at each end
    set xs [lmap flop $flops {lindex $flop 1}]
    set ys [lmap flop $flops {lindex $flop 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$width >= $height} {
        set along 1
        set across 2
        set start [tcl::mathfunc::min {*}$xs]
    } else {
        set along 2
        set across 1
        set start [tcl::mathfunc::min {*}$ys]
    }
    set keyed {}
    foreach flop $flops {
        set strip [expr {int(([lindex $flop $along] - $start) / $scan_strip_width)}]
        set position [lindex $flop $across]
        if {$strip % 2} {
            set position [expr {-$position}]
        }
        lappend keyed [list $strip $position [lindex $flop 0]]
    }
    set walk [lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $item 2}]

    # Put each synchronizer's second stage right behind its first, so that the
    # first stage drives nothing new
    set seconds {}
    foreach inst $walk {
        if {[dict exists $next_stage $inst] && [dict get $next_stage $inst] ne ""} {
            lappend seconds [dict get $next_stage $inst]
        }
    }
    set order {}
    foreach inst $walk {
        if {$inst in $seconds} {
            continue
        }
        lappend order $inst
        if {[dict exists $next_stage $inst] && [dict get $next_stage $inst] ne ""} {
            lappend order [dict get $next_stage $inst]
        }
    }

    # Cut the walk into chains of equal length, never after a first stage
    set begin 0
    for {set part 1} {$part <= $count} {incr part} {
        set end [expr {int(round(double($part) * [llength $order] / $count)) - 1}]
        while {$end < [llength $order] - 1 && [dict exists $next_stage [lindex $order $end]]} {
            incr end
        }
        set links [lrange $order $begin $end]
        set begin [expr {$end + 1}]
        if {[dict exists $next_stage [lindex $links end]]} {
            error "scan: chain $chain would end on the synchronizer stage [[lindex $links end] getName]"
        }

        # Connect scan_in, each flop's output to the next one's scan data, and
        # the last output to scan_out
        set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
        foreach inst $links {
            [$inst findITerm SCD] connect $previous
            [$inst findITerm SCE] connect $scan_en_net
            set previous [pin_net $inst Q]
            puts $chain_file "$chain $group [$inst getName]"
        }
        set scan_out [$block findBTerm "scan_out\[$chain\]"]
        set tied [$scan_out getNet]
        $scan_out disconnect
        $scan_out connect $previous
        if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] == 1} {
            odb::dbInst_destroy [[lindex [$tied getITerms] 0] getInst]
            odb::dbNet_destroy $tied
        }
        puts "scan: chain $chain, $group, [llength $links] flops"
        incr chain
    }
}
close $chain_file
