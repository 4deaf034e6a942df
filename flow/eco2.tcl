# Faial-DET second post-route ECO, on the routed database
# The first ECO routes its repaired netlist again in full, which moves slack
# on paths that it did not touch (run r23: setup +19.2 ps before that route,
# -20.3 ps after it). This round repairs what is left on the routed, extracted
# block and routes only the nets that it changes, so the other wires stay.
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set_thread_count $::env(THREADS)
read_db $results/7_3_eco.odb
source $::env(FLOW_SCRIPTS)/libraries.tcl
source $::env(FLOW_SCRIPTS)/eco_report.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_DIR)/flow.sdc
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]

# Annotate the parasitics of the ECO route stage
# They are read from its SPEF, not extracted here, because extract_parasitics
# drops the router's patch shapes from the wires that this round keeps.
foreach corner {slow fast} {
    read_spef -corner $corner $results/7_3_eco.spef
}
# The figures of each step are added to the first ECO's summary.
report_eco eco2_before

# Remember every cell and its nets, and lock the placed ones
set masters [dict create]
set nets_of [dict create]
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set masters $name [[$inst getMaster] getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend nets [$net getName]
        }
    }
    dict set nets_of $name $nets
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

# Track the edits in the global router, with the settings of the first ECO
set_global_routing_layer_adjustment M2 0.65
set_global_routing_layer_adjustment M3 0.55
set_global_routing_layer_adjustment M4 0.45
set_global_routing_layer_adjustment M5-$::env(MAX_ROUTING_LAYER) 0.10
global_route -start_incremental

# Strengthen clock buffers whose sinks see a slow edge
# The limit is 60 ps at TT, which this session does not load. On run r23 the
# six leaf-gate clock pins over it (60.1 to 64.8 ps at TT) read 68 to 74 ps
# at SS, all on two run nets where a BUFx12 drives 20 leaf gates, so a clock
# pin over ECO2_CLOCK_SLEW at SS (about 7% below the SS equivalent of 60 ps)
# gets its driving buffer one size up. The new size moves those leaf gates'
# clocks by a few ps, which the timing repair below sees.
# Buffers by drive strength; a variant with f takes its plain size's place.
set buffer_sizes {2 BUFx2 3 BUFx3 4 BUFx4 5 BUFx5 6 BUFx6f 8 BUFx8 10 BUFx10 12 BUFx12 16 BUFx16f 24 BUFx24}
set slow_drivers [dict create]
foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if {$slew <= $::env(ECO2_CLOCK_SLEW)} {
        continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            if {![dict exists $slow_drivers [$driver getName]] || [dict get $slow_drivers [$driver getName]] < $slew} {
                dict set slow_drivers [$driver getName] $slew
            }
        }
    }
}
set db [ord::get_db]
dict for {name slew} $slow_drivers {
    set driver [$block findInst $name]
    set master [[$driver getMaster] getName]
    set larger ""
    if {[regexp {^BUFx([0-9]+)f?(_ASAP7_75t_.*)$} $master match size flavour]} {
        foreach {strength cell} $buffer_sizes {
            if {$strength > $size} {
                set larger $cell$flavour
                break
            }
        }
    }
    if {$larger eq ""} {
        puts "eco2: clock driver $name ($master) has a sink at [format %.1f $slew] ps at SS and no larger buffer"
        continue
    }
    $driver swapMaster [$db findMaster $larger]
    puts "eco2: clock driver $name $master -> $larger, worst sink [format %.1f $slew] ps at SS"
}
puts "eco2: [dict size $slow_drivers] clock drivers with a sink over $::env(ECO2_CLOCK_SLEW) ps at SS"

# Repair slew and capacitance on the extracted wires
# The first ECO repairs them on estimated wires. On run r26's routed block
# ten pins were still over the 320 ps slew limit: a BUFx5 driving the scan
# enable of 59 leaf gates, three hold delay cells and an inverter.
repair_design -slew_margin 0 -cap_margin 0 -verbose

# Repair setup, then hold at both corners
# Setup is repaired by sizing and buffering, never by removing a buffer: the
# three delay cells on each of run r23's two setup misses were added for
# hold, and the setup repair does not check hold when it removes one. Hold
# repair keeps every setup slack it finds. On r23's routed database this
# resized 8 cells (setup -20.3 to +20.7 ps at SS) and added 51 delay cells
# and buffers (hold -3.5 to +10.0 ps at FF).
unset_dont_use [get_lib_cells {*/HB1xp67* */HB2xp67* */HB3xp67* */HB4xp67*}]
repair_timing -setup -setup_margin $::env(ECO2_SETUP_MARGIN) -skip_buffer_removal -verbose
repair_timing -hold -hold_margin $::env(ECO2_HOLD_MARGIN) -skip_buffer_removal -verbose
report_eco eco2_repaired

# Legalize new and resized cells only
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
        lappend touched $name
    } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
        $inst setPlacementStatus PLACED
        lappend touched $name
    }
}
if {[llength $touched]} {
    detailed_placement -max_displacement {200 40}
}
foreach inst $locked {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement

# Destroy the wires of the nets whose pins changed or moved
set eco_nets [dict create]
foreach name $touched {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set eco_nets [$net getName] 1
        }
    }
}
foreach name [dict keys $masters] {
    if {[$block findInst $name] eq "NULL"} {
        foreach net_name [dict get $nets_of $name] {
            dict set eco_nets $net_name 1
        }
    }
}

# Take up the wires of the touched cells' neighbours as well
# On run r23's database the router stopped on DRT-1231 at the data pin of a
# flop beside a new delay cell, and left three M2 shorts between new nets and
# old wires beside new cells that it would not move. The nets of every cell
# in the same row within ECO2_NEIGHBOUR_HALO of a new or resized cell, whose
# pin access the new cell can change, are therefore routed again with the
# changed nets; the markers are taken up after the route (eco2_route.tcl).
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($::env(ECO2_NEIGHBOUR_HALO) * $dbu)}]
set rows [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set neighbour_nets 0
foreach name $touched {
    set box [[$block findInst $name] getBBox]
    foreach entry [dict get $rows [$box yMin]] {
        lassign $entry x_min x_max inst
        if {$x_max < [$box xMin] - $halo || $x_min > [$box xMax] + $halo} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $eco_nets [$net getName]]} {
                dict set eco_nets [$net getName] 1
                incr neighbour_nets
            }
        }
    }
}
puts "eco2: [llength $touched] new or resized cells, [dict size $eco_nets] nets to route again,\
    $neighbour_nets of them on neighbours"
puts "eco2: destroyed the wires of [destroy_wires [dict keys $eco_nets]] nets"
global_route -end_incremental -congestion_report_file $reports/7_4_eco2_congestion.rpt

# Write the database for the route
# The router runs in a process of its own, see eco2_route.tcl.
write_db $results/7_4_eco2_placed.odb
