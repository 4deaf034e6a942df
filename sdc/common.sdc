# Faial-DET shared constraints

# Propagate clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Derate for on-chip variation
set_timing_derate -cell_delay -early 0.95
set_timing_derate -cell_delay -late 1.05
set_timing_derate -net_delay -early 0.95
set_timing_derate -net_delay -late 1.05

# Derate the SRAM by 10%
# Its Liberty has a typical view only, so it is derated twice as far as the
# cells to cover the slow and fast corners.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_2048x39]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_2048x39]

# Drive inputs and load outputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Bound the asynchronous resets
# Each reset port clears its two-stage synchronizer at once, and in test mode
# drives its domain's reset directly. One clk_det period bounds it to every
# register; outputs that a reset forces are timed from their registers.
set_max_delay 1176 -ignore_clock_latency -from [get_ports {rst_det_n rst_smp_n rst_apb_n}] -to [all_registers]
# Assertion is asynchronous, so a hold check has no edge to refer to.
set_false_path -hold -from [get_ports {rst_det_n rst_smp_n rst_apb_n}] -to [all_registers]

# Load the mean-arrival reference for port budgets
source /opt/signoff/sdc.tcl
