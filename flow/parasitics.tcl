# Corner parasitics

# Extract the routed wires once, write the SPEF of each corner with its
# capacitance scaled, and hand each scene of both modes its corner's file
proc extract_corners {spef_dir} {
    extract_parasitics
    write_spef $spef_dir/nominal.spef
    set handle [open $spef_dir/nominal.spef]
    set text [read $handle]
    close $handle
    foreach {corner scale} $::capacitance_scale {
        if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" scaled]} {
            error "parasitics: $spef_dir/nominal.spef has no capacitance unit of 1 pF"
        }
        set handle [open $spef_dir/$corner.spef w]
        puts -nonewline $handle $scaled
        close $handle
    }
    foreach scene [get_scenes] {
        set name [get_name $scene]
        regexp {(slow|fast)$} $name -> corner
        read_spef -corner $name $spef_dir/$corner.spef
    }
}
