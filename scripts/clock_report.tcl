# Clock and reset tree report

set max_skew_ns 0.6
set max_insertion_ns 3.0
set domains {clk_core clk_reg clk_band0 clk_band1}
set band_domains {clk_band0 clk_band1}

proc fail {message} {
  puts "clock_report: FAIL: $message"
  exit 1
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc input_file {name} {
  set path [setting $name ""]
  if {$path eq ""} {
    fail "$name is not set"
  }
  if {![file readable $path]} {
    fail "cannot read $name $path"
  }
  return $path
}

# Check the inputs
set layout [input_file LAYOUT]
set sdc [input_file SDC]
set spef [input_file SPEF]
set corner [setting CORNER ""]
if {$corner ni {slow fast}} {
  fail "CORNER must be slow or fast"
}
set report_path [setting REPORT ""]
if {$report_path eq ""} {
  fail "REPORT is not set"
}
if {[setting PDK_ROOT ""] eq ""} {
  fail "PDK_ROOT is not set"
}

# Take the flow's views where it gives them. The SRAM's fast views are
# characterized at -55 C, the kit's nearest to the fast corner.
set platform [setting PLATFORM_DIR [setting FLOW_HOME /opt/orfs/flow]/platforms/ihp-sg13g2]
set sram $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
set lefs [list [setting TECH_LEF $platform/lef/sg13g2_tech.lef] [setting SC_LEF $platform/lef/sg13g2_stdcell.lef]]
lappend lefs {*}[setting MACRO_LEFS [lmap macro $macros {string cat $sram/lef/$macro.lef}]]
if {$corner eq "slow"} {
  set libraries [list [setting SLOW_LIB $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib]]
  lappend libraries {*}[setting MACRO_SLOW_LIBS [lmap macro $macros {string cat $sram/lib/${macro}_slow_1p08V_125C.lib}]]
} else {
  set libraries [list [setting FAST_LIB $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]]
  lappend libraries {*}[setting MACRO_FAST_LIBS [lmap macro $macros {string cat $sram/lib/${macro}_fast_1p32V_m55C.lib}]]
}

# Read the layout, constraints and parasitics
puts "clock_report: $corner corner, layout $layout"
foreach library $libraries {
  if {[catch {read_liberty $library} message]} {
    fail "cannot read $library: $message"
  }
}
if {[file extension $layout] eq ".odb"} {
  set status [catch {read_db $layout} message]
} else {
  set status [catch {
    foreach lef $lefs {
      read_lef $lef
    }
    read_def $layout
  } message]
}
if {$status || [ord::get_db_block] eq "NULL"} {
  fail "cannot read $layout: $message"
}
set block [ord::get_db_block]
if {[catch {read_sdc $sdc} message]} {
  fail "cannot read $sdc: $message"
}
if {[catch {read_spef $spef} message]} {
  fail "cannot read $spef: $message"
}
set_propagated_clock [all_clocks]
foreach domain $domains {
  if {[llength [get_clocks -quiet $domain]] == 0} {
    fail "the constraints define no clock $domain"
  }
}

# Time the design before reading any arrival. The timer crashes on an arrival
# property of a design that it has not timed yet.
sta::with_output_to_variable worst {report_worst_slack -max}

# Note the drivers that the parasitics leave out
sta::with_output_to_variable summary {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $summary -> count]} {
  fail "no parasitic annotation summary"
}
set unannotated [dict create]
foreach line [lrange [split $summary "\n"] 1 end] {
  if {[string match " *" $line]} {
    dict set unannotated [string trim $line] 1
  }
}
puts "clock_report: $count drivers without parasitics, none allowed on a tree"

# Note every register under its database name, which keeps the escapes
# that the timer's names drop, and the pins where generated clocks start
set register_cells [dict create]
foreach cell [all_registers -cells] {
  dict set register_cells [[sta::sta_to_db_inst $cell] getName] 1
}
set clock_sources [dict create]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_sources [get_full_name $source] [get_name $clock]
  }
}
set cell_kinds [dict create]
foreach master [concat {*}[lmap library [[ord::get_db] getLibs] {$library getMasters}]] {
  set name [$master getName]
  set library_cell [get_lib_cells -quiet */$name]
  if {[llength $library_cell] == 0} {
    dict set cell_kinds $name other
  } elseif {[get_property $library_cell is_buffer]} {
    dict set cell_kinds $name buffer
  } elseif {[get_property $library_cell is_inverter]} {
    dict set cell_kinds $name inverter
  } else {
    dict set cell_kinds $name other
  }
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return ""
}

proc check_annotated {net} {
  set driver [driver_of $net]
  if {$driver eq ""} {
    return
  }
  if {[string match *dbBTerm $driver]} {
    set name [$driver getName]
  } else {
    set name [pin_name $driver]
  }
  if {[dict exists $::unannotated $name]} {
    fail "net [$net getName] of a tree has no parasitics"
  }
}

# Walk a tree from its root net to the registers, or for a reset tree, to
# anything but a buffer or inverter
proc walk_tree {root reset_tree} {
  set cells [dict create]
  set sinks 0
  set levels 0
  set fanout 0
  set front [list [list $root 0]]
  while {[llength $front] > 0} {
    set next {}
    foreach item $front {
      lassign $item net depth
      check_annotated $net
      set loads 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        incr loads
        set cell [$iterm getInst]
        set name [$cell getName]
        set kind [dict get $::cell_kinds [[$cell getMaster] getName]]
        if {[dict exists $::register_cells $name] || ($reset_tree && $kind eq "other")} {
          incr sinks
          set levels [expr {max($levels, $depth)}]
          continue
        }
        if {[dict exists $cells $name]} {
          continue
        }
        dict set cells $name $kind
        foreach output [$cell getITerms] {
          if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
            continue
          }
          if {[dict exists $::clock_sources [pin_name $output]]} {
            continue
          }
          lappend next [list [$output getNet] [expr {$depth + 1}]]
        }
      }
      set fanout [expr {max($fanout, $loads)}]
    }
    set front $next
  }
  set counts [dict create buffer 0 inverter 0 other 0]
  set gates {}
  dict for {name kind} $cells {
    dict incr counts $kind
    if {$kind eq "other"} {
      lappend gates $name
    }
  }
  return [dict create counts $counts sinks $sinks levels $levels fanout $fanout cells [dict keys $cells] gates $gates]
}

# Total power of a list of cells in mW, switching of their output nets included
proc cells_power {names} {
  if {[llength $names] == 0} {
    return 0.0
  }
  set cells [get_cells -quiet $names]
  if {[llength $cells] != [llength $names]} {
    fail "the timer finds [llength $cells] of the [llength $names] tree cells"
  }
  sta::with_output_to_variable table {report_power -instances $cells -digits 6}
  set total 0.0
  set rows 0
  foreach line [split $table "\n"] {
    if {[regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\S+\s*$} $line -> internal switching leakage power]
        && [string is double -strict $power]} {
      set total [expr {$total + $power}]
      incr rows
    }
  }
  if {$rows != [llength $names]} {
    fail "the power report lists $rows of the [llength $names] tree cells"
  }
  return [expr {$total * 1e3}]
}

# Sort the register and macro clock pins into domains
set domain_pins [dict create]
foreach domain $domains {
  dict set domain_pins $domain {}
}
foreach pin [all_registers -clock_pins] {
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  set matched 0
  foreach domain $domains {
    if {$domain in $clocks} {
      dict lappend domain_pins $domain $pin
      incr matched
    }
  }
  if {$matched > 1} {
    puts "clock_report: note: [get_full_name $pin] is in more than one domain ($clocks)"
  }
}

set lines {}
lappend lines "Clock and reset trees, $corner corner"
lappend lines ""
lappend lines "Layout: $layout"
lappend lines "Parasitics: $spef"
lappend lines ""
lappend lines "Clock trees"
lappend lines ""
lappend lines [format "%-10s %-12s %6s %6s %6s %6s %7s %9s %9s %6s %9s" \
  Clock Root Sinks Bufs Invs Gates Levels "Min (ns)" "Max (ns)" Skew "Power mW"]
set gate_lines {}
set failures {}

# Measure each domain
foreach domain $domains {
  set clock [get_clocks $domain]
  set edge [lindex [$clock waveform] 0]
  set pins [dict get $domain_pins $domain]
  if {[llength $pins] == 0} {
    fail "$domain reaches no register"
  }
  set latest -1e30
  set earliest 1e30
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      fail "$domain has no arrival at [get_full_name $pin]"
    }
    set arrival [expr {$arrival - $edge}]
    if {$arrival > $latest} {
      set latest $arrival
      set latest_pin [get_full_name $pin]
    }
    if {$arrival < $earliest} {
      set earliest $arrival
      set earliest_pin [get_full_name $pin]
    }
  }
  set skew [expr {$latest - $earliest}]
  puts [format "clock_report: %s: %d register and macro clock pins" $domain [llength $pins]]
  puts [format "clock_report: %s: insertion %.3f ns at %s" $domain $latest $latest_pin]
  puts [format "clock_report: %s: earliest arrival %.3f ns at %s" $domain $earliest $earliest_pin]
  puts [format "clock_report: %s: skew %.3f ns" $domain $skew]
  if {$skew > $max_skew_ns} {
    lappend failures [format "%s skew %.3f ns exceeds %.1f ns" $domain $skew $max_skew_ns]
  }
  if {$latest > $max_insertion_ns} {
    lappend failures [format "%s insertion %.3f ns exceeds %.1f ns" $domain $latest $max_insertion_ns]
  }

  # Count the tree below the clock's source
  set source [lindex [get_property $clock sources] 0]
  set source_name [get_full_name $source]
  set bterm [$block findBTerm $source_name]
  if {$bterm ne "NULL"} {
    set root [$bterm getNet]
  } else {
    set root [[sta::sta_to_db_pin $source] getNet]
  }
  if {$root eq "NULL"} {
    fail "$domain source $source_name drives no net"
  }
  set tree [walk_tree $root 0]
  set counts [dict get $tree counts]
  set power [cells_power [dict get $tree cells]]
  puts [format "clock_report: %s: tree of %d buffers, %d inverters and %d gates, %d levels, fanout %d, %.3f mW" \
    $domain [dict get $counts buffer] [dict get $counts inverter] [dict get $counts other] \
    [dict get $tree levels] [dict get $tree fanout] $power]
  lappend lines [format "%-10s %-12s %6d %6d %6d %6d %7d %9.3f %9.3f %6.3f %9.3f" \
    $domain $source_name [llength $pins] [dict get $counts buffer] [dict get $counts inverter] \
    [dict get $counts other] [dict get $tree levels] $earliest $latest $skew $power]
  foreach gate [lsort [dict get $tree gates]] {
    lappend gate_lines [format "%-10s %s" $domain $gate]
  }
}
lappend lines ""
lappend lines "Min and max are the earliest and latest rising-edge arrivals at register and macro"
lappend lines "clock pins, counted from the clock's source, and the skew is their difference. Levels"
lappend lines "count the cells from the source to the deepest register. Power is that of the tree's"
lappend lines "cells, with the switching of their nets and of the register clock pins."
lappend lines ""
lappend lines "Clock gates and other cells in the trees"
lappend lines ""
lappend lines {*}$gate_lines

# Trace every timed reset pin back through buffers and inverters to the
# net that drives its tree
proc tree_root {net} {
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "" || [string match *dbBTerm $driver]} {
      return $net
    }
    set cell [$driver getInst]
    if {[dict get $::cell_kinds [[$cell getMaster] getName]] eq "other"} {
      return $net
    }
    set input ""
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal]} {
        set input $iterm
      }
    }
    if {$input eq "" || [$input getNet] eq "NULL"} {
      return $net
    }
    set net [$input getNet]
  }
}

# Name the register that releases a tree: the root's driver, or a register
# that drives one of the driver's inputs, as behind a test bypass
proc synchronizer_of {net} {
  set driver [driver_of $net]
  if {$driver eq ""} {
    return "none"
  }
  if {[string match *dbBTerm $driver]} {
    return "port [$driver getName]"
  }
  set cell [$driver getInst]
  if {[dict exists $::register_cells [$cell getName]]} {
    return [$cell getName]
  }
  foreach iterm [$cell getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set source [driver_of [$iterm getNet]]
      if {$source ne "" && ![string match *dbBTerm $source]
          && [dict exists $::register_cells [[$source getInst] getName]]} {
        return [[$source getInst] getName]
      }
    }
  }
  return [$cell getName]
}

lappend lines ""
lappend lines "Reset trees"
lappend lines ""
lappend lines [format "%-10s %-48s %6s %6s %7s %7s %9s %9s" \
  Clock Synchronizer Sinks Bufs Levels Fanout Recovery Removal]
foreach domain $domains {
  set trees [dict create]
  foreach pin [all_registers -clock $domain -async_pins] {
    set recovery_slack [get_property $pin slack_max]
    set removal_slack [get_property $pin slack_min]
    if {![string is double -strict $recovery_slack] || ![string is double -strict $removal_slack]
        || !(abs($recovery_slack) < 1e29 && abs($removal_slack) < 1e29)} {
      continue
    }
    set root [tree_root [[sta::sta_to_db_pin $pin] getNet]]
    set name [$root getName]
    if {![dict exists $trees $name]} {
      dict set trees $name [dict create net $root pins 0 recovery 1e30 removal 1e30]
    }
    dict with trees $name {
      incr pins
      set recovery [expr {min($recovery, $recovery_slack)}]
      set removal [expr {min($removal, $removal_slack)}]
    }
  }
  if {[dict size $trees] == 0 && $domain in $band_domains} {
    fail "$domain has no timed reset pin"
  }
  dict for {name tree} $trees {
    set walk [walk_tree [dict get $tree net] 1]
    set counts [dict get $walk counts]
    set cells [expr {[dict get $counts buffer] + [dict get $counts inverter]}]
    set synchronizer [synchronizer_of [dict get $tree net]]
    set recovery [dict get $tree recovery]
    set removal [dict get $tree removal]
    puts [format "clock_report: %s: reset from %s: %d sinks, %d timed, %d cells, %d levels, fanout %d, recovery %.3f ns, removal %.3f ns" \
      $domain $synchronizer [dict get $walk sinks] [dict get $tree pins] $cells [dict get $walk levels] \
      [dict get $walk fanout] $recovery $removal]
    lappend lines [format "%-10s %-48s %6d %6d %7d %7d %9.3f %9.3f" \
      $domain $synchronizer [dict get $walk sinks] $cells [dict get $walk levels] [dict get $walk fanout] \
      $recovery $removal]
    if {$recovery < 0 || $removal < 0} {
      lappend failures [format "%s reset from %s: recovery slack %.3f ns, removal slack %.3f ns" \
        $domain $synchronizer $recovery $removal]
    }
  }
}
lappend lines ""
lappend lines "A reset tree is named by the register that releases it. Its sinks are every load that"
lappend lines "is not a buffer or inverter, and the slacks, in ns, are the worst over its timed pins."

# Write the hand-off report
file mkdir [file dirname $report_path]
set handle [open $report_path w]
puts $handle [join $lines "\n"]
close $handle
puts "clock_report: wrote $report_path"

foreach failure $failures {
  puts "clock_report: FAIL: $failure"
}
if {[llength $failures] > 0} {
  exit 1
}
puts "clock_report: PASS ($corner corner)"
exit 0
