# Port timing of the hand-off views and of the final layout

proc fail {message} {
  puts "handoff_timing: FAIL: $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

proc input_file {path} {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
  return $path
}

# Read constraints and stop on any warning, so that a constraint that
# matches nothing is never silently dropped
proc read_constraints {path} {
  if {[catch {sta::with_output_to_variable messages {read_sdc [input_file $path]}} message]} {
    fail "cannot read $path: $message"
  }
  if {[regexp -nocase {warning|error} $messages]} {
    puts -nonewline $messages
    fail "$path does not read cleanly"
  }
}

set side [setting SIDE]
set corner [setting CORNER]
set views [setting VIEWS]
set work [setting WORK]
set design [setting DESIGN_NAME]
if {$corner eq "slow"} {
  set cell_library [setting SLOW_LIB]
  set macro_libraries [setting MACRO_SLOW_LIBS]
} elseif {$corner eq "fast"} {
  set cell_library [setting FAST_LIB]
  set macro_libraries [setting MACRO_FAST_LIBS]
} else {
  fail "CORNER must be slow or fast"
}
set result [open $work/${side}_$corner.txt w]
puts "handoff_timing: $side, $corner corner"

if {$side eq "views"} {
  # Read the abstract and the timing view of this corner, with the kit's
  # cells for the port drivers, into a top that only wires the block's pins
  # out to its own ports
  read_lef [input_file [setting TECH_LEF]]
  read_lef [input_file $views/$design.lef]
  read_liberty [input_file $cell_library]
  read_liberty [input_file $views/${design}_$corner.lib]
  read_verilog [input_file $work/wrapper.v]
  if {[catch {link_design afc_readback} message]} {
    fail "cannot link the views: $message"
  }

  # Record the abstract's outline, pins and obstructions
  set master [[ord::get_db] findMaster $design]
  if {$master eq "NULL"} {
    fail "$views/$design.lef defines no $design"
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  puts $result [format "size %.3f %.3f" [expr {double([$master getWidth]) / $dbu}] \
    [expr {double([$master getHeight]) / $dbu}]]
  foreach mterm [$master getMTerms] {
    set layers {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
    puts $result "pin [$mterm getName] [$mterm getSigType] [join [lsort -unique $layers] ,]"
  }
  foreach box [$master getObstructions] {
    puts $result [format "obstruction %s %.3f %.3f %.3f %.3f" [[$box getTechLayer] getName] \
      {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]]
  }
  foreach pin [get_pins u_block/*] {
    puts $result "timing_pin [get_property $pin lib_pin_name] [get_property $pin direction]"
  }

  # Clocks, drivers, loads and case analysis of the written constraints
  read_constraints $work/views.sdc

  # Take each clock's insertion delay inside the block as the middle of the
  # view's earliest and latest clock tree paths
  sta::with_output_to_variable text {report_clock_latency -include_internal_latency -digits 4}
  set latency [dict create]
  set clock ""
  foreach line [split $text "\n"] {
    if {[regexp {^Clock (\S+)$} $line -> clock]} continue
    if {$clock ne "" && ![dict exists $latency $clock]
        && [regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+) latency$} $line -> early late]} {
      dict set latency $clock [expr {($early + $late) / 2.0}]
      puts $result [format "latency %s %.4f %.4f" $clock $early $late]
    }
  }
} elseif {$side in {layout aligned}} {
  # Read the final layout with the kit's views of this corner, the written
  # constraints and the corner's parasitics
  if {[catch {read_db [input_file [setting FINAL_DB]]} message]} {
    fail "cannot read the layout: $message"
  }
  read_liberty [input_file $cell_library]
  foreach library $macro_libraries {
    read_liberty [input_file $library]
  }
  if {$side eq "layout"} {
    read_constraints $views/func.sdc
  } else {
    read_constraints $work/aligned.sdc
  }
  if {[catch {read_spef [input_file [setting FINAL_DIR]/$corner.spef]} message]} {
    fail "cannot read the parasitics: $message"
  }

  # Record the latency of each register that the constraints take as the
  # mean clock arrival
  sta::with_output_to_variable worst {report_worst_slack -max}
  if {$side eq "aligned"} {
    set handle [open [input_file $work/views_$corner.txt]]
    set latency [dict create]
    foreach line [split [read $handle] "\n"] {
      if {[lindex $line 0] eq "latency"} {
        dict set latency [lindex $line 1] [expr {([lindex $line 2] + [lindex $line 3]) / 2.0}]
      }
    }
    close $handle
  }
  set handle [open $views/func.sdc]
  set text [read $handle]
  close $handle
  set latency_seen [dict create]
  if {$side eq "aligned"} {
    set text ""
  }
  foreach {all clock pin} [regexp -all -inline -line \
      {^set_(?:input|output)_delay .* -clock \[get_clocks \{(\S+)\}\] .*-reference_pin \[get_pins \{(\S+)\}\]} \
      $text] {
    if {[dict exists $latency_seen $clock]} continue
    dict set latency_seen $clock 1
    set early [get_property [get_pins $pin] arrival_min_rise]
    set late [get_property [get_pins $pin] arrival_max_rise]
    puts $result [format "latency %s %.4f %.4f" $clock $early $late]
  }
} else {
  fail "SIDE must be views, layout or aligned"
}

# Apply the port budgets. Budgets count from the mean clock arrival at the
# registers, which the views give only as their earliest and latest clock
# tree paths, so the middle of those stands in for it, on both sides of the
# comparison. A port on a divided clock is timed against its source clock
# over as many cycles, because the views know no clock inside the block.
if {$side in {views aligned}} {
  set handle [open [input_file $work/budgets.txt]]
  foreach line [split [read $handle] "\n"] {
    if {[llength $line] != 7} continue
    lassign $line port direction clock low high cycles
    if {![dict exists $latency $clock]} {
      fail "the views give no insertion delay of $clock"
    }
    set shift [dict get $latency $clock]
    if {$direction eq "input"} {
      set_input_delay -clock $clock -min [expr {$low + $shift}] [get_ports $port]
      set_input_delay -clock $clock -max [expr {$high + $shift}] [get_ports $port]
      set endpoints [list -start -from [get_ports $port]]
    } else {
      set_output_delay -clock $clock -min [expr {$low - $shift}] [get_ports $port]
      set_output_delay -clock $clock -max [expr {$high - $shift}] [get_ports $port]
      set endpoints [list -end -to [get_ports $port]]
    }

    # Count the cycles of the port's own clock, since the flat layout
    # captures and launches on the divided clock inside
    if {$cycles > 1} {
      set_multicycle_path -setup $cycles {*}$endpoints
      set_multicycle_path -hold [expr {$cycles - 1}] {*}$endpoints
    }
  }
  close $handle
}

# Time every budgeted port
set handle [open [input_file $work/budgets.txt]]
set count 0
foreach line [split [read $handle] "\n"] {
  if {[llength $line] != 7} continue
  lassign $line port direction
  set port_object [get_ports -quiet $port]
  if {[llength $port_object] == 0} {
    fail "no port $port"
  }
  if {$direction eq "input"} {
    set endpoints [list -from $port_object]
  } else {
    set endpoints [list -to $port_object]
  }
  set slacks {}
  foreach delay {max min} {
    set paths [find_timing_paths {*}$endpoints -path_delay $delay]
    if {[llength $paths] == 0} {
      lappend slacks none
    } else {
      lappend slacks [format %.4f [get_property [lindex $paths 0] slack]]
    }
  }
  puts $result "port $port $direction [join $slacks]"
  incr count
}
close $handle
close $result
puts "handoff_timing: $count ports timed, wrote $work/${side}_$corner.txt"
exit 0
