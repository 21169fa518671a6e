# Hand-off views of afc_top

source flow/settings.tcl
set out_dir $::env(STAGE_DIR)
set view $::env(VIEW)
set design $::env(DESIGN_NAME)
set_thread_count $thread_count
read_db $::env(FINAL_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc read_text {path} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    return $text
}

proc write_text {path text} {
    set handle [open $path w]
    puts -nonewline $handle $text
    close $handle
}

# Constraints of both modes, as the flow times them at both corners. The
# constraints find the registers nearest the mean clock arrival at both
# corners, and the written copies name those registers as reference pins,
# so that the chip team needs none of the helpers that find them. The
# parasitics are read first, so that the mean arrival is that of the
# extracted wires.
if {$view eq "constraints"} {
    source flow/corners.tcl
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(FINAL_DIR)/$corner.spef
    }
    set ::clock_tree_built 1
    source flow/constraints.tcl
    set_propagated_clock [all_clocks]
    source flow/shift.tcl
    foreach corner {slow fast} {
        read_spef -corner shift_$corner $::env(FINAL_DIR)/$corner.spef
    }

    # Drop the library name from the port drivers, so that each corner
    # takes the driver from its own library
    foreach mode {func shift} {
        set path $out_dir/$mode.sdc
        write_sdc -mode $mode -digits 4 $path
        set text [read_text $path]
        set count [regsub -all -line {^(set_driving_cell) -library \S+ } $text {\1 } text]
        set title "# $design constraints, mode $mode, written by flow/handoff.tcl from constraints/$mode.sdc\n"
        write_text $path "$title$text"
        puts "handoff: $mode constraints written, $count port drivers"
    }
    exit
}

# Read one corner only, since a timing view written with both corners loaded
# takes the slow clock-to-output at the fast corner too
if {$view eq "slow"} {
    read_liberty $::env(SLOW_LIB)
    foreach lib $::env(MACRO_SLOW_LIBS) {
        read_liberty $lib
    }
} elseif {$view eq "fast"} {
    read_liberty $::env(FAST_LIB)
    foreach lib $::env(MACRO_FAST_LIBS) {
        read_liberty $lib
    }
} else {
    error "handoff: VIEW must be constraints, slow or fast"
}

# Read the functional constraints without their port drivers, because the
# chip's own drivers are timed against the view's input pins
set text [read_text $out_dir/func.sdc]
set count [regsub -all -line {^set_driving_cell .*\n} $text {} text]
write_text $out_dir/func_view.sdc $text
puts "handoff: $count port drivers left out of the timing view"
with_output_to_variable messages { read_sdc $out_dir/func_view.sdc }
puts -nonewline $messages
if {[regexp -nocase {warning|error} $messages]} {
    error "handoff: $out_dir/func_view.sdc does not read cleanly"
}
read_spef $::env(FINAL_DIR)/$view.spef

# Write the timing view of this corner
write_timing_model -library_name ${design}_$view -cell_name $design $out_dir/${design}_$view.lib
puts "handoff: $view timing view written"
if {$view ne "slow"} {
    exit
}

# Find the keep-out as the area that is obstructed on every routing layer
set routing_layers [lmap layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set layer
}]
set boxes {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    dict lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [[$box getTechLayer] getName]
}
set keepouts {}
dict for {box layers} $boxes {
    if {[llength [lsort -unique $layers]] == [llength $routing_layers]} {
        lappend keepouts $box
    }
}
if {[llength $keepouts] != 1} {
    error "handoff: expected one keep-out obstructed on every layer, found [llength $keepouts]"
}
lassign [lindex $keepouts 0] keep_left keep_bottom keep_right keep_top

# Block every layer up to the supply pins' own, and leave the layer above it
# free for the chip's grid
set supply_layers {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend supply_layers [[$box getTechLayer] getRoutingLevel]
            }
        }
    }
}
set top_level [tcl::mathfunc::max {*}$supply_layers]
set blocked_layers [lmap layer $routing_layers {
    if {[$layer getRoutingLevel] > $top_level} continue
    $layer getName
}]

# Cover the die less the keep-out, which sits at the northeast corner: the
# full width below it and the part west of it
set die [$block getDieArea]
set die_right [$die xMax]
set die_top [$die yMax]
if {$keep_right != $die_right || $keep_top != $die_top} {
    error "handoff: the keep-out does not sit at the northeast corner of the die"
}
set rectangles {}
foreach box [list [list 0 0 $die_right $keep_bottom] [list 0 $keep_bottom $keep_left $die_top]] {
    lappend rectangles [join [lmap value $box {format %.3f [expr {double($value) / $dbu}]}]]
}

# Write the abstract, then replace its obstructions by the outline on the
# blocked layers and on the overlap layer, which tells the chip's placer
# that the keep-out is free for the PLL
write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
set text [read_text $out_dir/$design.lef]
set obstructions "  OBS\n"
foreach layer [concat OVERLAP $blocked_layers] {
    append obstructions "    LAYER $layer ;\n"
    foreach rectangle $rectangles {
        append obstructions "      RECT $rectangle ;\n"
    }
}
append obstructions "  END\n"
if {![regsub {\n  OBS\n.*?\n  END\n} $text "\n$obstructions" text]} {
    error "handoff: $out_dir/$design.lef has no obstructions to replace"
}
write_text $out_dir/$design.lef $text
puts "handoff: abstract written, [llength $blocked_layers] layers blocked outside the keep-out\
    [format {%.2f %.2f %.2f %.2f} {*}[lmap value [lindex $keepouts 0] {expr {double($value) / $dbu}}]]"
