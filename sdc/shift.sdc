# Faial-DET scan shift mode
set sdc_dir [file dirname [info script]]

# scan_clk
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 100 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# clk_det and clk_smp
# The functional clocks keep running while shifting, and the OCCs' own flops,
# ahead of their multiplexers, take them. No limit covers them in this mode,
# so they carry the general 40 ps setup uncertainty.
create_clock -name clk_det -period 1176 [get_ports clk_det]
set_clock_uncertainty -setup 40 [get_clocks clk_det]
set_clock_uncertainty -hold 8 [get_clocks clk_det]
create_clock -name clk_smp -period 1333 [get_ports clk_smp]
set_clock_uncertainty -setup 40 [get_clocks clk_smp]
set_clock_uncertainty -hold 8 [get_clocks clk_smp]

# Test controls
# Shift holds test_mode at 1, which puts scan_clk on the pclk root and
# bypasses the reset synchronizers.
set_case_analysis 1 [get_ports test_mode]
# Shift holds scan_en at 1, which selects scan_clk in both OCCs, opens every
# clock gate and puts every flop on its scan input.
set_case_analysis 1 [get_ports scan_en]
# While scan_en is 1 the OCC holds its capture counter at 0, so its functional
# select is low and the multiplexer passes scan_clk alone.
set_case_analysis 0 [get_pins u_occ_det.u_mux.u_ao22/A2]
# The same holds in the clk_smp OCC.
set_case_analysis 0 [get_pins u_occ_smp.u_mux.u_ao22/A2]

source $sdc_dir/common.sdc

# Scan ports
set test_reference [at_mean_arrival scan_clk]
set_input_delay {*}$test_reference -max 5000 [get_ports scan_in*]
set_input_delay {*}$test_reference -min 0 [get_ports scan_in*]
set_output_delay {*}$test_reference -max 5000 [get_ports scan_out*]
set_output_delay {*}$test_reference -min 0 [get_ports scan_out*]

# Functional ports
# The tester holds them while shifting, and scan_en keeps every flop on its
# scan input. Each is referred to scan_clk so that it has a delay.
set functional_inputs [get_ports {smp_* dec_* ret_* apb_*} -filter "direction == input"]
set functional_outputs [get_ports {dec_* ret_* apb_*} -filter "direction == output"]
set_input_delay 0 -clock scan_clk $functional_inputs
set_output_delay 0 -clock scan_clk $functional_outputs
# Their paths end on unselected D inputs; one scan_clk period bounds them.
set_max_delay 10000 -ignore_clock_latency -from $functional_inputs
# No flop takes a functional input while shifting, so it has no hold requirement.
set_false_path -hold -from $functional_inputs
# Outputs follow the shifting flops and nothing samples them; one scan_clk
# period bounds them.
set_max_delay 10000 -ignore_clock_latency -to $functional_outputs
# Nothing samples a functional output while shifting.
set_false_path -hold -to $functional_outputs

# OCC counters into the gate enables
# The enable flops run on scan_clk and load the capture window, which stays
# shut while shifting. One clk_det period bounds the crossing.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks {clk_det clk_smp}] -to [get_clocks scan_clk]
# The clocks are asynchronous, so hold between their edges means nothing.
set_false_path -hold -from [get_clocks {clk_det clk_smp}] -to [get_clocks scan_clk]
