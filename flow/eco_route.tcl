# Faial-DET post-route ECO, detailed route
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set_thread_count $::env(THREADS)
read_db $results/7_3_eco_placed.odb
source $::env(FLOW_SCRIPTS)/libraries.tcl
source $::env(FLOW_SCRIPTS)/eco_report.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_DIR)/flow.sdc
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]
set net_list [open $results/7_3_eco_nets.txt]
set eco_nets [split [string trim [read $net_list]] \n]
close $net_list
puts "eco: [llength $eco_nets] nets changed by the ECO"

# Take up every signal wire
# The router does not route a block with wires incrementally here. On run
# r21 it assigned tracks to all guides again on top of the existing wires,
# reached 4 million markers in its first pass and crashed (signal 11) on a
# net that the ECO had not touched. The repaired netlist is therefore routed
# again in full from its guides, which costs about as much as the route stage.
set taken_up 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr taken_up
    }
}
puts "eco: took up the wires of $taken_up nets"

# Route the details, working round DRT-1231
# The router can stop on a pin without an access point on a net that was not
# touched. Its wires are destroyed as well and the router runs again.
set drc_report $reports/7_3_eco_drc.rpt
set route_log $reports/7_3_eco_route.log
set route_options [list -output_drc $drc_report -droute_end_iter $::env(ECO_ROUTE_END_ITERATION) -verbose 1]
set routed 0
for {set attempt 1} {$attempt <= 5} {incr attempt} {
    file delete -force $route_log
    if {![catch {tee -file $route_log [list detailed_route {*}$route_options]} message]} {
        set routed 1
        break
    }
    set log [open $route_log]
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $log]]
    close $log
    if {![llength $pins]} {
        error "eco: detailed route failed: $message"
    }
    set blocked {}
    foreach {match pin} $pins {
        set iterm [$block findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            lappend blocked [[$iterm getNet] getName]
        }
    }
    puts "eco: attempt $attempt stopped on DRT-1231 at [llength $blocked] pins, destroying [destroy_wires $blocked] more nets"
}
if {!$routed} {
    error "eco: detailed route still stops on DRT-1231 after 5 attempts"
}

# Repair antennas and route again
set antenna_nets [check_antennas -report_file $reports/7_3_eco_antennas.rpt]
if {$antenna_nets > 0} {
    puts "eco: $antenna_nets nets break the antenna rules, repairing"
    repair_antennas
    detailed_route {*}$route_options
    set antenna_nets [check_antennas -report_file $reports/7_3_eco_antennas.rpt]
}

# Count router markers and open nets
set report [open $drc_report]
set markers [regexp -all -line {^\s*violation type:} [read $report]]
close $report
set unrouted 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr unrouted
        if {$unrouted <= 10} {
            puts "eco: [$net getName] has no wires"
        }
    }
}
puts "eco: $markers router markers, $unrouted nets without wires, $antenna_nets antenna nets"

# Write the database
# It is written ahead of the extraction, because extract_parasitics drops
# the router's patch shapes from the wires. Run r21's ECO database kept
# 11 of them against 288,942 after the route stage, and the sign-off
# routing check found 49,545 M2 minimum-area markers on it. Markers fail the stage as in the route stages, unless
# ROUTE_ALLOW_MARKERS is 1.
write_db $results/7_3_eco.odb

# Report on the new wires
extract_block $results/7_3_eco.spef
set limit_violations [report_eco routed]
if {$limit_violations > 0} {
    puts "eco: WARNING $limit_violations pins still break a slew, capacitance or fanout limit,\
        see $reports/7_3_eco_limits_routed.txt"
}
set report_stage 7_3_eco
source $::env(PROJECT_SCRIPTS)/timing_report.tcl

# Fail on open nets and markers
if {$unrouted > 0} {
    error "eco: $unrouted nets have no wires"
}
if {$markers > 0 || $antenna_nets > 0} {
    if {$::env(ROUTE_ALLOW_MARKERS)} {
        puts "eco: WARNING the routed database is not clean, see $drc_report"
    } else {
        error "eco: $markers router markers and $antenna_nets antenna nets left, see $drc_report"
    }
}
