# Faial-DET finishing
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set_thread_count $::env(THREADS)
read_db $results/7_6_trunk.odb
source $::env(FLOW_SCRIPTS)/libraries.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_DIR)/flow.sdc

# Give M8 and M9 a resistance
# The platform leaves both at zero, which stops any power analysis, so they
# take the extraction rules' sheet values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Fill the rows
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# Rename nets that share an instance's name
source $::env(FLOW_SCRIPTS)/rename_nets.tcl

# Rename nets that carry a port's name away from the port
# Hold repair at an output port moves the port onto the net of its new delay
# cell and leaves the port's name on the old net (scan_out[79] in run r21).
# In Verilog both are then one signal, which reads as a loop through the delay
# cells and a port with two drivers.
set port_renamed 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$block findNet $name]
    if {$net eq "NULL" || $net eq [$bterm getNet]} {
        continue
    }
    set new_name [string map {[ _ ] {}} $name]_source
    if {[$block findNet $new_name] ne "NULL" || ![$net rename $new_name]} {
        error "rename: net $name carries a port's name and can't be renamed"
    }
    incr port_renamed
}
puts "rename: $port_renamed nets renamed apart from the ports whose names they carried"

# Write the database and DEF
# Extraction drops the router's patches from the block, so everything that
# carries the layout is written before it.
write_db $results/final.odb
write_def $results/final.def

# Write the netlists
# The plain netlist leaves out the cells without signal pins (fill, decap and
# taps). The second keeps them, with every supply pin, for LVS.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signal_pins 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signal_pins
            }
        }
        if {$signal_pins == 0} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $results/final.v
write_verilog -include_pwr_gnd $results/final_pg.v

# Extract
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/final.spef
read_spef $results/final.spef

# Report
set report_stage 8_final
source $::env(PROJECT_SCRIPTS)/timing_report.tcl
report_design_area

# Save the picture
save_image -width 800 -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
    [file normalize $reports/final.png]
