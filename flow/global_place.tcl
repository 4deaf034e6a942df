# Faial-DET global placement
set results $::env(RESULTS_DIR)
set_thread_count $::env(THREADS)
read_db $results/4_scan.odb
source $::env(FLOW_SCRIPTS)/libraries.tcl
read_sdc $::env(SDC_DIR)/flow.sdc
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Buffer the ports
buffer_ports

# Spread cells without the pins
global_placement -skip_io -density $::env(PLACE_DENSITY)

# Place pins against the spread cells
source $::env(FLOW_SCRIPTS)/pins.tcl

# Place for timing and routing
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# Write the database
write_db $results/5_1_global_place.odb
