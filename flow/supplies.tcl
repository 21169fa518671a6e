# Supply connections

# Fail on a supply pin that is on no supply net of its kind, which
# check_power_grid does not see, then on any pin or shape cut off the grid
set open_pins {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        set net [$iterm getNet]
        if {$kind in {POWER GROUND} && ($net eq "NULL" || [$net getSigType] ne $kind)} {
            lappend open_pins [$inst getName]/[[$iterm getMTerm] getName]
        }
    }
}
puts "supplies: [llength $open_pins] supply pins on no supply net"
if {[llength $open_pins]} {
    error "supplies: open supply pins, such as [lrange $open_pins 0 4]"
}

foreach net {VDD VSS} {
    check_power_grid -net $net
}
