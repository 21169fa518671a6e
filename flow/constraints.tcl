# Functional constraints

# Stop on any warning while reading, so that a constraint that matches
# nothing fails the flow instead of silently dropping out
foreach sdc $::env(SDC_FILES) {
    with_output_to_variable messages { read_sdc $sdc }
    puts -nonewline $messages
    if {[regexp -nocase {warning|error} $messages]} {
        error "constraints: $sdc does not read cleanly"
    }
}
