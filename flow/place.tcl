# Faial-DET placement and repair
set results $::env(RESULTS_DIR)
set_thread_count $::env(THREADS)
read_db $results/5_2_stitch.odb
source $::env(FLOW_SCRIPTS)/libraries.tcl
read_sdc $::env(SDC_DIR)/flow.sdc
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Repair slew, load and long wires
estimate_parasitics -placement
repair_design

# Legalize
detailed_placement
check_placement

# Repair setup
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
check_placement

# Report
estimate_parasitics -placement
set report_stage 5_place
source $::env(PROJECT_SCRIPTS)/timing_report.tcl
report_design_area

# Write the database and its picture
write_db $results/5_place.odb
save_image -width 800 -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
    -display_option {{Heat Maps/Placement Density} true} [file normalize $::env(REPORTS_DIR)/5_place.png]
