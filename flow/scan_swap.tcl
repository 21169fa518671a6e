# Scan flop swap

# Replace every flop by the muxed scan flop. The masters differ in their
# pins, so each flop is made anew under its own name and place, with its
# nets. Scan data and enable stay open until the chains are stitched.
set scan_master [[ord::get_db] findMaster $scan_flop]
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_dfrbpq?_[12]$} [[$inst getMaster] getName]]} {
        continue
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    $inst rename "$name.unswapped"
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    odb::dbInst_destroy $inst
    incr swapped
}
puts "scan: $swapped flops swapped to $scan_flop"
