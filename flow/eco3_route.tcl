# Faial-DET third post-route ECO, detailed route
# This is the second round's route script with the stage's file names and
# labels moved on by one, as in eco3.tcl.
set source_file [open $::env(FLOW_SCRIPTS)/eco2_route.tcl]
set script [read $source_file]
close $source_file
set script [string map {
    7_4_eco2 7_5_eco3
    7_3_eco_limits_eco2_ 7_3_eco_limits_eco3_
    "report_eco eco2_" "report_eco eco3_"
    "eco2:" "eco3:"
} $script]
eval $script
