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

set db [ord::get_db]
set block [ord::get_db_block]

# Size the clock gates
# Root, bank and SRAM gates drive a trunk or a long channel wire and take the
# strongest plain gate. The gates that synthesis inferred drive their
# registers, mostly without a buffer between.
set root_gate [$db findMaster $::env(CLOCK_ROOT_GATE)]
set leaf_gate [$db findMaster $::env(CLOCK_LEAF_GATE)]
set gate_nets {}
set direct 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set name [$inst getName]
    set bank [string match u_bank_* $name]
    if {$bank || [string match u_occ_* $name]} {
        $inst swapMaster $root_gate
    } else {
        $inst swapMaster $leaf_gate
    }

    # Choose the nets that get a tree
    # Every gate with more sinks than CLOCK_DIRECT_MAX gets a tree. Gates
    # that drove up to 32 registers or a bank's gates directly left clock
    # pins at up to 393 ps of slew at the typical corner (run r10), because
    # the registers of one gate lie up to 140 um from it in the channels.
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
        continue
    }
    set sinks [expr {[llength [$net getITerms]] - 1}]
    if {$sinks > $::env(CLOCK_DIRECT_MAX)} {
        lappend gate_nets [$net getName]
    } else {
        incr direct
    }
}
lappend gate_nets [[[[$block findInst u_pclk_mux.u_ao22] findITerm Y] getNet] getName]
puts "cts: [llength $gate_nets] nets get a tree, $direct gates drive their registers directly"

# Build the trees below the root gates
# The clock ports and the OCC multiplexer outputs are left out, because the
# OCCs and their root gates sit beside the clock pins and need no buffer.
# Each SRAM hangs on its own clock gate, a sink of the register tree, so it
# gets no macro tree of its own. The builder places no dummy loads: with the
# fast corner loaded it takes their cell from the fast Liberty, finds no
# layout master for it and stops (CTS-0118).
clock_tree_synthesis -buf_list $::env(CLOCK_BUFFERS) -root_buf $::env(CLOCK_ROOT_BUFFER) \
    -sink_clustering_enable -dont_use_dummy_load -clk_nets [join $gate_nets " "]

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
source $::env(PROJECT_SCRIPTS)/clock_slew_report.tcl
set report_stage 6_cts
source $::env(PROJECT_SCRIPTS)/timing_report.tcl
report_design_area

# Write the database and its picture
write_db $results/6_cts.odb
save_image -width 800 -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
    -display_option {{Heat Maps/Placement Density} true} [file normalize $::env(REPORTS_DIR)/6_cts.png]
