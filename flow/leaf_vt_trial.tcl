# Faial-DET leaf Vt trial on a routed block
set_thread_count $::env(THREADS)
read_db $::env(LEAF_VT_INPUT)
source $::env(FLOW_SCRIPTS)/libraries.tcl
source $::env(FLOW_SCRIPTS)/leaf_vt.tcl

# Write the database and its netlist
# The netlist leaves out the cells without signal pins, as the finish stage
# does.
write_db $::env(LEAF_VT_OUTPUT)
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {![llength [lsearch -all -not [lmap mterm [$master getMTerms] { $mterm getSigType }] {[PG][OR]*}]]} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only [file rootname $::env(LEAF_VT_OUTPUT)].v

# Time the swapped block on its extracted wires
# A trial on a routed database gives its SPEF, which the swap leaves valid,
# since the LVT cells share the SLVT footprints and pins.
if {[info exists ::env(LEAF_VT_SPEF)] && $::env(LEAF_VT_SPEF) ne ""} {
    set ::clock_tree_built 1
    read_sdc $::env(SDC_DIR)/flow.sdc
    if {[info exists ::env(FAST_LIB_FILES)] && $::env(FAST_LIB_FILES) ne ""} {
        foreach corner {slow fast} {
            read_spef -corner $corner $::env(LEAF_VT_SPEF)
        }
    } else {
        read_spef $::env(LEAF_VT_SPEF)
    }
    set report_stage leaf_vt
    source $::env(PROJECT_SCRIPTS)/timing_report.tcl
}
