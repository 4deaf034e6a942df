# Faial-DET at-speed capture mode
set sdc_dir [file dirname [info script]]

# clk_det
create_clock -name clk_det -period 1176 [get_ports clk_det]
set_clock_uncertainty -setup 35 [get_clocks clk_det]
set_clock_uncertainty -hold 8 [get_clocks clk_det]

# clk_smp
create_clock -name clk_smp -period 1333 [get_ports clk_smp]
set_clock_uncertainty -setup 40 [get_clocks clk_smp]
set_clock_uncertainty -hold 8 [get_clocks clk_smp]

# scan_clk
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 100 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Test controls
# Capture holds test_mode at 1, which keeps the pclk domain on scan_clk and
# bypasses the reset synchronizers.
set_case_analysis 1 [get_ports test_mode]
# Capture holds scan_en at 0, which lets each OCC pass its functional pulses
# and keeps every flop on its D input.
set_case_analysis 0 [get_ports scan_en]

source $sdc_dir/common.sdc

# Interface budgets
set apb_clock scan_clk
source $sdc_dir/interfaces.sdc

# Scan ports
# The tester holds them during capture. Each is referred to scan_clk so that
# it has a delay, and the chain ends are bounded instead of budgeted.
set_input_delay 0 -clock scan_clk [get_ports scan_in*]
set_output_delay 0 -clock scan_clk [get_ports scan_out*]
# scan_in reaches only the scan input of the first flop of each chain.
set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_in*]
# The tester changes scan_in only between captures.
set_false_path -hold -from [get_ports scan_in*]
# The last flop of each chain drives its scan_out from its own clock.
set_max_delay 10000 -ignore_clock_latency -to [get_ports scan_out*]
# The tester strobes scan_out only after the capture pulses.
set_false_path -hold -to [get_ports scan_out*]

# clk_smp into clk_det
# Each OCC pulses only its own domain, so a crossing through the ingress FIFO
# is never launched and captured at speed in one capture. Its paths keep the
# bound of function.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk_smp] -to [get_clocks clk_det]
# No capture launches and captures such a path, so it has no hold requirement.
set_false_path -hold -from [get_clocks clk_smp] -to [get_clocks clk_det]

# clk_det into clk_smp
# Each OCC pulses only its own domain, so a crossing through the ingress FIFO
# is never launched and captured at speed in one capture. Its paths keep the
# bound of function.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk_det] -to [get_clocks clk_smp]
# No capture launches and captures such a path, so it has no hold requirement.
set_false_path -hold -from [get_clocks clk_det] -to [get_clocks clk_smp]

# APB domain into clk_det
# The pclk domain runs on scan_clk here. Its request toggles through a
# two-stage synchronizer and the data it carries is held, bounded as in
# function.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks clk_det]
# The clocks are asynchronous, so hold between their edges means nothing.
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks clk_det]

# clk_det into the APB domain
# The acknowledgement and the clk_det reset cross through two-stage
# synchronizers, and the response data is held, bounded as in function.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk_det] -to [get_clocks scan_clk]
# The clocks are asynchronous, so hold between their edges means nothing.
set_false_path -hold -from [get_clocks clk_det] -to [get_clocks scan_clk]
