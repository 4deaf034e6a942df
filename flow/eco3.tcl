# Faial-DET third post-route ECO, on the second round's routed database
# The second round routes the nets of the clock drivers that it enlarges, and
# the new clock wires move slack. In run r26 setup went from +26.6 ps before
# that route to -9.2 ps after it, on the input path from dec_wr_tag[0] to a
# leaf gate enable. This round runs the second round's script again on its
# result, with the stage's file names and labels moved on by one, and make
# gives it a clock slew threshold that no sink reaches, so that it sizes no
# clock driver and routes no clock net again.
set source_file [open $::env(FLOW_SCRIPTS)/eco2.tcl]
set script [read $source_file]
close $source_file
set script [string map {
    7_4_eco2 7_5_eco3
    7_3_eco.odb 7_4_eco2.odb
    7_3_eco.spef 7_4_eco2.spef
    7_3_eco_limits_eco2_ 7_3_eco_limits_eco3_
    "report_eco eco2_" "report_eco eco3_"
    "eco2:" "eco3:"
} $script]
eval $script
