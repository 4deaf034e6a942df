# Faial-DET clock tree
set results $::env(RESULTS_DIR)
set_thread_count $::env(THREADS)
read_db $results/5_place.odb
source $::env(FLOW_SCRIPTS)/libraries.tcl
read_sdc $::env(SDC_DIR)/flow.sdc
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Estimate clock wires on M5
# The platform's clock resistance assumes thin layers, and the trunks run on
# M5 and above.
set_wire_rc -clock -layer M5

# Build the tree from SLVT buffers
# Each SRAM hangs on its own clock gate, a sink of the register tree, so it
# stays connected and gets no macro tree of its own. With the SRAM pins
# taken off during the build, their gates were balanced as empty branches
# and clocked the SRAMs up to 700 ps late.
clock_tree_synthesis -buf_list $::env(CLOCK_BUFFERS) -root_buf $::env(CLOCK_ROOT_BUFFER) \
    -sink_clustering_enable -obstruction_aware -repair_clock_nets

# Legalize the tree
# The builder can drop buffers over an SRAM or a blocked channel, which lies
# up to 300 rows from the nearest free site.
detailed_placement -max_displacement {2000 400}
check_placement

# Time with propagated clocks
# Port budgets count from the mean arrival at the registers, so the
# constraints are read again once the tree exists.
set ::clock_tree_built 1
read_sdc $::env(SDC_DIR)/flow.sdc
estimate_parasitics -placement

# Repair setup, then hold
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement -max_displacement {2000 400}
check_placement

# Report
estimate_parasitics -placement
set report_stage 6_cts
source $::env(PROJECT_SCRIPTS)/timing_report.tcl
report_design_area

# Write the database and its picture
write_db $results/6_cts.odb
save_image -width 800 -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
    -display_option {{Heat Maps/Placement Density} true} [file normalize $::env(REPORTS_DIR)/6_cts.png]
