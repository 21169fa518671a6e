# Constraint coverage

# Group the findings of check_setup by kind, each with its pins or ports
with_output_to_variable setup_report { check_setup -verbose }
puts -nonewline $setup_report
set findings {}
foreach line [split $setup_report \n] {
    if {[regexp {^Warning: There (?:is|are) \d+ (.*)\.$} $line -> kind]} {
        dict set findings $kind {}
    } elseif {[regexp {^\s+(\S+)$} $line -> object] && [info exists kind]} {
        dict lappend findings $kind $object
    } elseif {[string trim $line] ne ""} {
        error "constrained: check_setup says '$line'"
    }
}

# Asynchronous inputs have no input delay and are bounded by set_max_delay
# alone, so they and the synchronizers behind them pass when a bounded path
# runs through them. Anything else that check_setup finds fails.
set open {}
dict for {kind objects} $findings {
    foreach object $objects {
        if {[string match "input port* missing set_input_delay" $kind]} {
            set paths [find_timing_paths -path_delay max -from [get_ports $object]]
        } elseif {[string match "unconstrained endpoint*" $kind]} {
            set paths [find_timing_paths -path_delay max -to [get_pins $object]]
        } else {
            set paths {}
        }
        if {![llength $paths] || [get_property [lindex $paths 0] slack] > 1e29} {
            lappend open "$object ($kind)"
        }
    }
}
puts "constrained: [llength $open] ports or endpoints without a bound"
if {[llength $open]} {
    error "constrained: the constraints leave [join [lrange $open 0 4] {, }] open"
}
