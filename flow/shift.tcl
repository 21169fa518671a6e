# Scan shift constraints

# Time the shift mode beside the functional one once the clock tree stands.
# The scan clock drives all three clock ports at once, so the crossings
# between the domains become paths that must meet hold, which only this mode
# shows. The mode gets its scenes before its constraints are read, so that
# its port budgets find the mean clock arrival.
set_mode shift
define_scene shift_slow -mode shift -liberty [concat $::env(SLOW_LIB) $::env(MACRO_SLOW_LIBS)]
define_scene shift_fast -mode shift -liberty [concat $::env(FAST_LIB) $::env(MACRO_FAST_LIBS)]
with_output_to_variable messages { read_sdc $::env(SHIFT_SDC) }
puts -nonewline $messages
if {[regexp -nocase {warning|error} $messages]} {
    error "constraints: $::env(SHIFT_SDC) does not read cleanly"
}
set_propagated_clock [all_clocks]
set_mode func
