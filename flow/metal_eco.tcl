# Metal-only revision of afc_top

source flow/settings.tcl
set out_dir $::env(STAGE_DIR)
set_thread_count $thread_count

# Read the base layout from its DEF, since a routing session from the
# database stops
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(BASE_DEF)
set block [ord::get_db_block]

# Edits of the plan: new nets, spare pins joined to nets, pins cut
proc eco_net {name} {
    if {[$::block findNet $name] ne "NULL"} {
        error "metal_eco: net $name already exists"
    }
    odb::dbNet_create $::block $name
}

proc eco_pin {inst_name pin} {
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "metal_eco: no instance $inst_name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "metal_eco: $inst_name has no pin $pin"
    }
    return $iterm
}

proc eco_connect {inst_name pin net_name} {
    set net [$::block findNet $net_name]
    if {$net eq "NULL"} {
        error "metal_eco: no net $net_name"
    }
    set iterm [eco_pin $inst_name $pin]
    $iterm disconnect
    $iterm connect $net
}

proc eco_disconnect {inst_name pin} {
    [eco_pin $inst_name $pin] disconnect
}

source $::env(EDITS)

# Take the wiring off each net that the revision joins or cuts
set changed {}
set handle [open $::env(CHANGED_NETS)]
foreach line [split [read $handle] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    set net [$block findNet $line]
    if {$net eq "NULL"} {
        error "metal_eco: no net $line"
    }
    dict set changed $line 1
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
close $handle
puts "metal_eco: [dict size $changed] nets to route"

# Write the patched layout, in which every other net keeps its wiring
write_def $out_dir/patched.def

# Hold every other net as a special net whose wiring is special shapes, so
# that the router neither moves nor crosses it
set held_nets {}
set shapes 0
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set center [$shape getViaXY]
            odb::dbSBox_create $swire $via [lindex $center 0] [lindex $center 1] NONE
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr shapes
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    lappend held_nets $net
}
puts "metal_eco: [llength $held_nets] nets held with $shapes shapes"

# Route the changed nets below the top signal layer
set_routing_layers -signal $revision_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $out_dir/congestion.rpt -verbose
detailed_route -output_drc $out_dir/route_drc.rpt -droute_end_iter $route_iterations -verbose 1
set antenna_count [check_antennas -report_file $out_dir/antennas.rpt]
puts "metal_eco: $antenna_count antenna violations"

# Write the changed nets' routes alone; the held nets' wiring stays in the
# patched layout
foreach net $held_nets {
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
}
write_def $out_dir/routed.def
