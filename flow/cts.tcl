# Faial-DET clock tree
set results $::env(RESULTS_DIR)
set_thread_count $::env(THREADS)
read_db $results/5_place.odb
source $::env(FLOW_SCRIPTS)/libraries.tcl
read_sdc $::env(SDC_DIR)/flow.sdc
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set start [clock seconds]

# Estimate clock wires on M6
# The platform's clock resistance assumes thin layers. Clock nets above the
# leaves route on M6 and M7, and the trunk's triple width is left out of the
# estimate, which makes the trunk look slower than it is.
set_wire_rc -clock -layer M6

# Build the trees and balance them
source $::env(FLOW_SCRIPTS)/clock_tree.tcl
puts "clock tree: built after [expr {[clock seconds] - $start}] s"
source $::env(FLOW_SCRIPTS)/leaf_vt.tcl
source $::env(FLOW_SCRIPTS)/clock_balance.tcl
puts "clock tree: balanced after [expr {[clock seconds] - $start}] s"
check_placement

# Route the trunk wide
# Every net that a trunk, launch or run buffer drives takes triple width and
# double spacing on M6 and M7. That covers the climb, both arms with their
# channel taps and every run from a root gate into the band. The kit forbids
# an M6 or M7 width that is an even multiple of the minimum (M6.W.3 and
# M7.W.3), which the double width of run r21 broke, so the trunk is three
# minimum widths wide.
create_ndr -name clock_trunk -width {M6:M7 *3} -spacing {M6:M7 *2}
set trunk_nets 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^clk_det_(trunk_|band$)|_launch$|_run[0-9]+_[0-9]+$} [$inst getName]]} {
        continue
    }
    set net [[$inst findITerm Y] getNet]
    $net setSigType CLOCK
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunk_nets
}
puts "clock tree: $trunk_nets trunk nets on the wide rule"

# Time with propagated clocks
# Port budgets count from the mean arrival at the registers, so the
# constraints are read again once the tree exists.
set ::clock_tree_built 1
read_sdc $::env(SDC_DIR)/flow.sdc
estimate_parasitics -placement

# Repair setup, then hold where the flow is set to
repair_timing -setup -repair_tns 100
if {$::env(HOLD_REPAIR)} {
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
}
detailed_placement -max_displacement {2000 400}
check_placement
puts "clock tree: repaired after [expr {[clock seconds] - $start}] s"

# Report
estimate_parasitics -placement
source $::env(PROJECT_SCRIPTS)/clock_slew_report.tcl
set report_stage 6_cts
source $::env(PROJECT_SCRIPTS)/timing_report.tcl
report_design_area

# Write the database and its picture
write_db $results/6_cts.odb
save_image -width 800 -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
    -display_option {{Heat Maps/Placement Density} true} [file normalize $::env(REPORTS_DIR)/6_cts.png]
