# Faial-DET second post-route ECO, detailed route
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set_thread_count $::env(THREADS)
read_db $::env(ROUTE_INPUT)
source $::env(FLOW_SCRIPTS)/libraries.tcl
source $::env(FLOW_SCRIPTS)/eco_report.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_DIR)/flow.sdc
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]
set attempt $::env(ROUTE_ATTEMPT)
set last_attempt $::env(ECO2_ROUTE_ATTEMPTS)

# Route the changed nets, once in this process
# The router keeps the other wires. A detailed_route that follows a stopped
# one in the same process starts from the stopped run's markers and never
# clears them. On run r27 the first attempt stopped on DRT-1231 with 399
# markers at 40% of its first pass, and every later route in that process
# ended on the same 399 markers, even after all signal wires were taken up.
# Every attempt therefore runs in a fresh process. An attempt that stops on a
# pin without an access point takes up that pin's net, and one that leaves
# markers between routed nets takes up every net that they name. It then
# writes the database and exits with status 3, and the stage starts the next
# attempt on it, up to ECO2_ROUTE_ATTEMPTS.
set drc_report $reports/7_4_eco2_drc.rpt
set route_log $reports/7_4_eco2_route.log
set retry_db $results/7_4_eco2_retry.odb
set route_options [list -output_drc $drc_report -droute_end_iter $::env(ECO2_ROUTE_END_ITERATION) -verbose 1]
file delete -force $route_log $drc_report
puts "eco2: route attempt $attempt of $last_attempt on $::env(ROUTE_INPUT)"
set stopped [catch {tee -file $route_log [list detailed_route {*}$route_options]} message]
set retry_nets {}
if {$stopped} {
    set log [open $route_log]
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $log]]
    close $log
    if {![llength $pins]} {
        error "eco2: detailed route failed: $message"
    }
    foreach {match pin} $pins {
        set iterm [$block findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            lappend retry_nets [[$iterm getNet] getName]
        }
    }
    puts "eco2: attempt $attempt stopped on DRT-1231 at [llength $pins] pins"
    if {$attempt >= $last_attempt} {
        error "eco2: detailed route still stops on DRT-1231 after $attempt attempts"
    }
}

# Count the markers and the nets that they name
proc count_markers {} {
    set report [open $::drc_report]
    set text [read $report]
    close $report
    set nets {}
    foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
        lappend nets $name
    }
    return [list [regexp -all -line {^\s*violation type:} $text] [lsort -unique $nets]]
}
if {!$stopped} {
    lassign [count_markers] markers marker_nets
    puts "eco2: route attempt $attempt leaves $markers router markers on [llength $marker_nets] nets"
    if {$markers > 0 && $attempt < $last_attempt} {
        foreach name $marker_nets {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                set net [$block findNet [string map {\\ {}} $name]]
            }
            if {$net eq "NULL"} {
                error "eco2: marker net $name not found"
            }
            lappend retry_nets [$net getName]
        }
    }
}

# Hand over to the next attempt
if {[llength $retry_nets]} {
    set destroyed [destroy_wires [lsort -unique $retry_nets]]
    if {$destroyed == 0} {
        error "eco2: the nets of attempt $attempt have no wires to take up, so the next attempt would repeat it"
    }
    puts "eco2: destroyed the wires of $destroyed nets for attempt [expr {$attempt + 1}]"
    write_db $retry_db
    exit 3
}
file delete -force $retry_db

# Repair antennas and route again
set antenna_nets [check_antennas -report_file $reports/7_4_eco2_antennas.rpt]
if {$antenna_nets > 0} {
    puts "eco2: $antenna_nets nets break the antenna rules, repairing"
    repair_antennas
    detailed_route {*}$route_options
    set antenna_nets [check_antennas -report_file $reports/7_4_eco2_antennas.rpt]
}

# Count router markers and open nets
lassign [count_markers] markers marker_nets
set unrouted 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr unrouted
        if {$unrouted <= 10} {
            puts "eco2: [$net getName] has no wires"
        }
    }
}
puts "eco2: $markers router markers, $unrouted nets without wires, $antenna_nets antenna nets"

# Write the database ahead of the extraction, which drops patch shapes
write_db $results/7_4_eco2.odb

# Report on the new wires
extract_block $results/7_4_eco2.spef
set limit_violations [report_eco eco2_routed]
if {$limit_violations > 0} {
    puts "eco2: WARNING $limit_violations pins still break a slew, capacitance or fanout limit,\
        see $reports/7_3_eco_limits_eco2_routed.txt"
}
set report_stage 7_4_eco2
source $::env(PROJECT_SCRIPTS)/timing_report.tcl

# Fail on open nets and markers
if {$unrouted > 0} {
    error "eco2: $unrouted nets have no wires"
}
if {$markers > 0 || $antenna_nets > 0} {
    if {$::env(ROUTE_ALLOW_MARKERS)} {
        puts "eco2: WARNING the routed database is not clean, see $drc_report"
    } else {
        error "eco2: $markers router markers and $antenna_nets antenna nets left, see $drc_report"
    }
}
