# Reset assertion reach in the timer

proc fail {message} {
  puts "reset_reach: FAIL: $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

set stage [setting REACH_STAGE]
set netlist [setting REACH_NETLIST]
set dump_path [setting REACH_DUMP]
set started [clock milliseconds]

# Read the kit views and the netlist
foreach library [setting REACH_LIBERTY] {
  if {[catch {read_liberty $library} message]} {
    fail "cannot read $library: $message"
  }
}
foreach lef [setting REACH_LEF] {
  if {[catch {read_lef $lef} message]} {
    fail "cannot read $lef: $message"
  }
}
if {[catch {read_verilog $netlist; link_design [setting REACH_TOP]} message]} {
  fail "cannot read $netlist: $message"
}

# Read the constraints as sign-off does, so that scan_en is held at 0
# beside test_mode
set ::env(SIGNOFF_MODE) 1
foreach sdc [setting REACH_SDC] {
  if {[catch {read_sdc $sdc} message]} {
    fail "cannot read $sdc: $message"
  }
}
if {[info exists ::env(REACH_SPEF)] && $::env(REACH_SPEF) ne ""} {
  if {[catch {read_spef $::env(REACH_SPEF)} message]} {
    fail "cannot read $::env(REACH_SPEF): $message"
  }
}

# Let assertions pass from the clear pin to the output of each flop
set sta_preset_clear_arcs_enabled 1
set sta_recovery_removal_checks_enabled 1

set dump [open $dump_path w]

if {$stage eq "setup"} {
  # Write the clocks, case values, constants and register clocks
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      puts $dump "clock [get_name $clock] [get_full_name $source]"
    }
  }
  foreach port [all_inputs] {
    set value [sta::pin_case_logic_value [sta::get_port_pin $port]]
    if {$value in {0 1}} {
      puts $dump "case [get_full_name $port] $value"
    }
  }
  foreach pin [get_pins -hierarchical -filter "direction == output" *] {
    set value [sta::pin_sim_logic_value $pin]
    if {$value in {0 1}} {
      puts $dump "constant [get_full_name $pin] $value"
    }
  }
  foreach clock [all_clocks] {
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
      puts $dump "register [get_name $clock] [get_full_name $pin]"
    }
  }
  with_output_to_variable messages { sta::report_loops }
  foreach line [split $messages "\n"] {
    if {[string trim $line] ne ""} {
      puts $dump "loop [string trim $line]"
    }
  }
} elseif {$stage eq "reach"} {
  # Write the end of every path from each source, both edges
  set sources [open [setting REACH_SOURCES]]
  while {[gets $sources line] >= 0} {
    lassign $line name kind object
    set escaped [string map {[ \\[ ] \\]} $object]
    if {$kind eq "port"} {
      set ends [find_timing_paths -from [get_ports $escaped] -unconstrained \
        -group_path_count 10000000 -endpoint_path_count 1]
    } else {
      set ends [find_timing_paths -through [get_pins $escaped] -unconstrained \
        -group_path_count 10000000 -endpoint_path_count 1]
    }
    foreach end $ends {
      set arrival [get_property [lindex [get_property $end points] end] arrival]
      puts $dump "end $name [get_full_name [get_property $end endpoint]] [format %.3f $arrival]"
    }
    puts "reset_reach: timer, $name: [llength $ends] path ends"
  }
  close $sources
} else {
  fail "unknown stage $stage"
}

puts $dump "done"
close $dump
puts "reset_reach: timer, $stage stage in [expr {[clock milliseconds] - $started}] ms"
