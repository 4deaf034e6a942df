# Faial-DET global route
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set_thread_count $::env(THREADS)
read_db $results/6_1_hold.odb
source $::env(FLOW_SCRIPTS)/libraries.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_DIR)/flow.sdc
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Reserve tracks for the detailed router
# Every pin access lands on M2 between the followpin rails and every via up
# from it crosses M3, and M4 also takes the SRAM and edge pins. In run r13 the
# router's first pass left 41,137 markers spread over M2 to M5 (M2 end-of-line
# keep-out 10,893, M3 and M4 spacing 2,316 and 2,421, shorts on M2 to M4),
# while the global router had put 85% of the wire on M2 to M4 and used 6%, 6%
# and 0.3% of M5, M6 and M7. Larger reserves on M2 to M4 send the long nets up
# to the free layers; M5 to M7 carry the straps, which the router already
# counts as blockages.
set_global_routing_layer_adjustment M2 0.65
set_global_routing_layer_adjustment M3 0.55
set_global_routing_layer_adjustment M4 0.45
set_global_routing_layer_adjustment M5-$::env(MAX_ROUTING_LAYER) 0.10

# Stop on overflow
# The router refuses to finish with overflow left. Keep the database and a
# congestion picture of the failed run before stopping.
proc route_or_stop {label args} {
    set congestion $::env(REPORTS_DIR)/7_1_congestion_$label.rpt
    if {[catch {global_route -congestion_report_file $congestion {*}$args} message]} {
        puts "global_route: $label overflowed, see $congestion"
        write_db $::env(RESULTS_DIR)/7_1_global_route_failed.odb
        save_image -width 800 -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
            -display_option {{Heat Maps/Routing Congestion} true} \
            [file normalize $::env(REPORTS_DIR)/7_1_global_route_failed.png]
        error "global_route: $label: $message"
    }
}

# Route
route_or_stop initial -verbose

# Repair slew and load on routed parasitics
estimate_parasitics -global_routing
repair_design
global_route -start_incremental
detailed_placement -max_displacement {2000 400}
route_or_stop repair_design -end_incremental

# Repair setup, then hold where the flow is set to
# Buffer removal stays off, so that the delay cells of the hold stage and
# the port buffers stay where they were put.
estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100 -skip_buffer_removal
if {$::env(HOLD_REPAIR)} {
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
}
global_route -start_incremental
detailed_placement -max_displacement {2000 400}
route_or_stop repair_timing -end_incremental
check_placement

# Repair antennas on the guides
# The ASAP7 technology LEF has no antenna rules, so this normally finds
# nothing. It stays for a kit that has them.
set antenna_nets [check_antennas -report_file $reports/7_1_antennas.rpt]
if {$antenna_nets > 0} {
    repair_antennas
    global_route -start_incremental
    detailed_placement -max_displacement {2000 400}
    route_or_stop antennas -end_incremental
    check_placement
}

# Report
estimate_parasitics -global_routing
set report_stage 7_1_global_route
source $::env(PROJECT_SCRIPTS)/timing_report.tcl
report_design_area

# Write the database and its picture
write_db $results/7_1_global_route.odb
save_image -width 800 -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
    -display_option {{Heat Maps/Routing Congestion} true} [file normalize $reports/7_1_global_route.png]
