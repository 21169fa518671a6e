# Functional constraints

# Drop the port delays of an earlier read. A second read after the clock
# tree would otherwise replace the delays of scan_en, which has one for each
# clock, with a warning.
foreach clock [all_clocks] {
    unset_input_delay -clock $clock [all_inputs]
}

# Stop on any warning while reading, so that a constraint that matches
# nothing fails the flow instead of silently dropping out
foreach sdc $::env(SDC_FILES) {
    with_output_to_variable messages { read_sdc $sdc }
    puts -nonewline $messages
    if {[regexp -nocase {warning|error} $messages]} {
        error "constraints: $sdc does not read cleanly"
    }
}
