# Faial-DET clock trunk spacing ECO, detailed route
# This is the second round's route script with the stage's file names and
# labels, on the database of flow/trunk.tcl. The router keeps every wire and
# repairs the markers that it finds beside the patched trunk wires.
set source_file [open $::env(FLOW_SCRIPTS)/eco2_route.tcl]
set script [read $source_file]
close $source_file
set script [string map {
    7_4_eco2 7_6_trunk
    7_3_eco_limits_eco2_ 7_3_eco_limits_trunk_
    "report_eco eco2_" "report_eco trunk_"
    "eco2:" "trunk:"
} $script]
eval $script
