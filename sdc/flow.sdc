# Faial-DET implementation constraints
set sdc_dir [file dirname [info script]]

# Clocks of every mode
# The flow times all four clocks at once and leaves test_mode and scan_en
# free, so that placement and the tree repair functional and shift paths
# alike. Sign-off holds each mode by case analysis.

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

# scan_clk
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 100 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

source $sdc_dir/common.sdc

# Interface budgets
set apb_clock pclk
source $sdc_dir/interfaces.sdc

# Test ports
# The tester moves test_mode and scan_en only while scan_clk is low, so both
# arrive half a period after its rising edge.
set test_reference [at_mean_arrival scan_clk]
set_input_delay {*}$test_reference 5000 [get_ports {test_mode scan_en}]
# test_mode is static: it is set before a test starts and held throughout.
set_false_path -from [get_ports test_mode]
set_input_delay {*}$test_reference -max 5000 [get_ports scan_in*]
set_input_delay {*}$test_reference -min 0 [get_ports scan_in*]
set_output_delay {*}$test_reference -max 5000 [get_ports scan_out*]
set_output_delay {*}$test_reference -min 0 [get_ports scan_out*]

# clk_smp into clk_det
# FIFO pointer, words and resets, bounded as in function.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk_smp] -to [get_clocks clk_det]
# The clocks are asynchronous, so hold between their edges means nothing.
set_false_path -hold -from [get_clocks clk_smp] -to [get_clocks clk_det]

# clk_det into clk_smp
# FIFO pointer and resets, bounded as in function.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk_det] -to [get_clocks clk_smp]
# The clocks are asynchronous, so hold between their edges means nothing.
set_false_path -hold -from [get_clocks clk_det] -to [get_clocks clk_smp]

# pclk into clk_det
# APB request and held data, bounded as in function.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_det]
# The clocks are asynchronous, so hold between their edges means nothing.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_det]

# clk_det into pclk
# APB acknowledgement, reset and held response, bounded as in function.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk_det] -to [get_clocks pclk]
# The clocks are asynchronous, so hold between their edges means nothing.
set_false_path -hold -from [get_clocks clk_det] -to [get_clocks pclk]

# scan_clk and the functional clocks
# They meet only behind the OCC multiplexers and the pclk test multiplexer,
# where one of each pair is stopped, and on the test ports. A bound of one
# scan_clk period keeps the timer from comparing their edges, which fall as
# little as 8 ps apart.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks {clk_det clk_smp pclk}]
# Hold between the pairs is checked within each clock.
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks {clk_det clk_smp pclk}]
# The same bound the other way.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks {clk_det clk_smp pclk}] -to [get_clocks scan_clk]
# Hold between the pairs is checked within each clock.
set_false_path -hold -from [get_clocks {clk_det clk_smp pclk}] -to [get_clocks scan_clk]
