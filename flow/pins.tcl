# Pin placement

# Group the ports by interface
set interfaces {
    band0 {clk_band0 band0_*}
    band1 {clk_band1 band1_*}
    north {s_axi_* reg_phase fe_* core_rst_n reg_rst_n}
    test {test_mode scan_*}
    clock {clk_core}
}
set groups {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set found {}
    dict for {interface patterns} $interfaces {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend found $interface
                break
            }
        }
    }
    if {[llength $found] != 1} {
        error "pins: port $name fits [llength $found] interfaces"
    }
    dict lappend groups [lindex $found 0] $name
}

# Converters on the south edge beside their band's column, register port
# and front end on the north edge between the captures and the guard, the
# core clock next to the guard, and test on the west edge above band 0's
# column
set band0_start [expr {$core_left + $memory_width + $pin_clearance}]
set band1_end [expr {[dict get $column_x 1] - $pin_clearance}]
set north_start [expr {$capture_right + $pin_clearance}]
set north_end [expr {$guard_left - 2 * $pin_clearance}]
set test_start [expr {$column_top + $pin_clearance}]
set test_end [expr {$capture_y - $pin_clearance}]
set regions [list \
    band0 [format "bottom:%.2f-%.2f" $band0_start [expr {$band0_start + $converter_span}]] \
    band1 [format "bottom:%.2f-%.2f" [expr {$band1_end - $converter_span}] $band1_end] \
    north [format "top:%.2f-%.2f" $north_start $north_end] \
    test [format "left:%.2f-%.2f" $test_start $test_end]]
dict for {interface region} $regions {
    set_io_pin_constraint -pin_names [dict get $groups $interface] -region $region
    puts "pins: [llength [dict get $groups $interface]] $interface ports at $region"
}

place_pin -pin_name clk_core -layer $vertical_pin_layer \
    -location [list [expr {$guard_left - $pin_clearance}] $die_height] -force_to_die_boundary
place_pins -hor_layers $horizontal_pin_layer -ver_layers $vertical_pin_layer \
    -exclude top:[expr {$guard_left - $pin_clearance}]-$die_width \
    -exclude right:$guard_bottom-$die_height
