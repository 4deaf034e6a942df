# Faial-DET functional mode
set sdc_dir [file dirname [info script]]

# clk_det
create_clock -name clk_det -period 1176 [get_ports clk_det]
set_clock_uncertainty -setup 35 [get_clocks clk_det]
set_clock_uncertainty -hold 8 [get_clocks clk_det]

# clk_smp
create_clock -name clk_smp -period 1333 [get_ports clk_smp]
set_clock_uncertainty -setup 40 [get_clocks clk_smp]
set_clock_uncertainty -hold 8 [get_clocks clk_smp]

# pclk
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 100 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# Test controls
# Function holds test_mode at 0, which puts the functional clocks on the
# OCC and pclk roots and takes the reset synchronizers out of bypass.
set_case_analysis 0 [get_ports test_mode]
# Function holds scan_en at 0, which keeps every flop on its D input.
set_case_analysis 0 [get_ports scan_en]

source $sdc_dir/common.sdc

# Interface budgets
set apb_clock pclk
source $sdc_dir/interfaces.sdc

# Scan ports
# No tester drives or samples them in function. Each is referred to pclk so
# that it has a delay, and the chain ends are bounded instead of budgeted.
set_input_delay 0 -clock pclk [get_ports scan_in*]
set_output_delay 0 -clock pclk [get_ports scan_out*]
# scan_in reaches only the scan input of the first flop of each chain, which
# scan_en at 0 leaves unselected; one pclk period bounds it.
set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_in*]
# No flop takes scan_in in function, so it has no hold requirement.
set_false_path -hold -from [get_ports scan_in*]
# The last flop of each chain drives its scan_out from any clock; one pclk
# period bounds the wire to the pin.
set_max_delay 10000 -ignore_clock_latency -to [get_ports scan_out*]
# Nothing samples scan_out in function, so it has no hold requirement.
set_false_path -hold -to [get_ports scan_out*]

# clk_smp into clk_det
# The FIFO write pointer, its write reset and the clear acknowledgement cross
# through two-stage synchronizers, and the FIFO words are read only once their
# pointer has crossed. One clk_det period keeps each Gray bit within one edge
# of the faster clock.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk_smp] -to [get_clocks clk_det]
# The clocks are asynchronous, so hold between their edges means nothing.
set_false_path -hold -from [get_clocks clk_smp] -to [get_clocks clk_det]

# clk_det into clk_smp
# The FIFO read pointer, the clear request and the clk_det reset cross
# through two-stage synchronizers, bounded like the write side.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk_det] -to [get_clocks clk_smp]
# The clocks are asynchronous, so hold between their edges means nothing.
set_false_path -hold -from [get_clocks clk_det] -to [get_clocks clk_smp]

# pclk into clk_det
# The APB request toggles through a two-stage synchronizer, and the index and
# write data it carries are held until the acknowledgement returns.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_det]
# The clocks are asynchronous, so hold between their edges means nothing.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_det]

# clk_det into pclk
# The acknowledgement and the clk_det reset cross through two-stage
# synchronizers, and the response data is held until the transfer completes.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk_det] -to [get_clocks pclk]
# The clocks are asynchronous, so hold between their edges means nothing.
set_false_path -hold -from [get_clocks clk_det] -to [get_clocks pclk]
