# Input port buffers

# Put a buffer between each input port and its logic again, since the
# repairs after placement can move loads onto a port's net. Clock ports
# drive their trees and are left alone.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set port_buffer_cell sg13g2_buf_4
set clock_ports [lmap port [get_ports -quiet clk_*] {get_name $port}]

foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || $name in $clock_ports} {
        continue
    }

    # Keep a port that drives nothing, or one buffer or delay cell, alone
    set iterms [$net getITerms]
    if {[llength $iterms] == 0} {
        continue
    }
    if {[llength $iterms] == 1} {
        set master [[[[lindex $iterms 0] getInst] getMaster] getName]
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
            continue
        }
    }

    # Buffer the port beside its pin
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    lassign [free_location $x $y] x y
    set safe [string map {[ _ ] _} $name]
    insert_buffer -buffer_cell $port_buffer_cell -net [get_nets [$net getName]] -location [list $x $y] \
        -buffer_name ${safe}_port -net_name ${safe}_port
    puts "port_buffers: $name buffered, [llength $iterms] loads"
}
