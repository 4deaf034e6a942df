# Faial-DET post-route ECO
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set_thread_count $::env(THREADS)
read_db $results/7_route.odb
source $::env(FLOW_SCRIPTS)/libraries.tcl
source $::env(FLOW_SCRIPTS)/eco_report.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_DIR)/flow.sdc
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]

# Rename nets that share an instance's name
source $::env(FLOW_SCRIPTS)/rename_nets.tcl

# Report the routed block
file delete -force $reports/7_3_eco_summary.txt
extract_block $results/7_3_eco_routed.spef
report_eco before

# Remember every cell and its nets
# Only new and resized cells may move, so every placed cell is locked while
# the ECO legalizes and unlocked again before the database is written.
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

# Track the edits in the global router
set_global_routing_layer_adjustment M2 0.65
set_global_routing_layer_adjustment M3 0.55
set_global_routing_layer_adjustment M4 0.45
set_global_routing_layer_adjustment M5-$::env(MAX_ROUTING_LAYER) 0.10
global_route -start_incremental

# Buffer scan inputs that reach logic directly
# Global placement buffers the ports before the chains are stitched, so a
# scan input can reach its first flop with no buffer between. A delay cell
# of the hold stage counts as the port buffer, as it does at sign-off.
set port_buffer $::env(ECO_PORT_BUFFER)
foreach port [get_ports scan_in*] {
    set bterm [$block findBTerm [get_full_name $port]]
    set net [$bterm getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1} {
        set load_master [[[lindex $loads 0] getInst] getMaster]
        if {[regexp {^(BUF|HB)} [$load_master getName]]} {
            continue
        }
    }
    puts "eco: buffering [get_full_name $port]"
    insert_buffer -net [$net getName] -buffer_cell $port_buffer \
        -buffer_name eco_port_[regsub -all {[\[\]]} [get_full_name $port] _]
}

# Buffer clock sinks far from their driver
# The tree builder can leave a register far from the leaf buffer that drives
# it (two at 124 um in run r21, with 117 ps of clock slew at TT against 60 ps),
# so a buffer at the centre of such sinks takes the long wire.
set dbu [$block getDbUnitsPerMicron]
set clock_reach [expr {$::env(ECO_CLOCK_REACH) * $dbu}]
set far_sinks [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "NULL"} {
        continue
    }
    lassign [$driver getLocation] driver_x driver_y
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
            lassign [[$iterm getInst] getLocation] x y
            if {abs($x - $driver_x) + abs($y - $driver_y) > $clock_reach} {
                dict lappend far_sinks [$net getName] $iterm
            }
        }
    }
}
dict for {net_name iterms} $far_sinks {
    set pins {}
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
        set inst [$iterm getInst]
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
        set pin [get_pins -quiet "[$inst getName]/CLK"]
        if {[llength $pin] != 1} {
            error "eco: no timing pin for [$inst getName]/CLK"
        }
        lappend pins $pin
    }
    set x [expr {$sum_x / double([llength $iterms]) / $dbu}]
    set y [expr {$sum_y / double([llength $iterms]) / $dbu}]
    insert_buffer -buffer_cell $::env(ECO_CLOCK_BUFFER) -load_pins $pins -location [list $x $y] \
        -buffer_name eco_clock
    puts "eco: clock net $net_name, [llength $iterms] sinks over $::env(ECO_CLOCK_REACH) um from the driver, buffered at ([format %.1f $x] [format %.1f $y]) um"
}
puts "eco: [dict size $far_sinks] clock nets buffered for reach"

# Repair slew, capacitance and fanout
# A net that the resizer splits keeps its extracted parasitics on the
# driver's side until the next extraction, and new nets have no wires
# (EST-0027), so only the count after eco_route is final.
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN) -verbose

# Repair hold at both corners
# The delay cells are released here, since a handful of them holds a path
# with less area than chains of buffers.
unset_dont_use [get_lib_cells {*/HB1xp67* */HB2xp67* */HB3xp67* */HB4xp67*}]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_buffer_removal -verbose
report_eco repaired

# Legalize new and resized cells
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
detailed_placement -max_displacement {200 40}
foreach inst $locked {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement

# Collect the nets whose pins changed or moved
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
puts "eco: [llength $touched] new or resized cells, [dict size $eco_nets] nets to route again"

# Destroy the wires of touched nets
puts "eco: destroyed the wires of [destroy_wires [dict keys $eco_nets]] nets"

# Route the touched nets globally
global_route -end_incremental -congestion_report_file $reports/7_3_eco_congestion.rpt

# Write the database and the nets to route
write_db $results/7_3_eco_placed.odb
set net_list [open $results/7_3_eco_nets.txt w]
puts $net_list [join [dict keys $eco_nets] \n]
close $net_list

