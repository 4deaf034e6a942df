# Faial-DET functional interface budgets
# The caller sets apb_clock to the clock that runs the APB registers.

# Samples
set sample_inputs [get_ports {smp_data* smp_valid smp_start}]
set sample_reference [at_mean_arrival clk_smp]
set_input_delay {*}$sample_reference -max 600 $sample_inputs
set_input_delay {*}$sample_reference -min 0 $sample_inputs

# Decoder ports
set det_reference [at_mean_arrival clk_det]
set decoder_inputs [get_ports dec_* -filter "direction == input"]
set decoder_outputs [get_ports dec_* -filter "direction == output"]
set_input_delay {*}$det_reference -max 470 $decoder_inputs
set_input_delay {*}$det_reference -min 0 $decoder_inputs
set_output_delay {*}$det_reference -max 470 $decoder_outputs
set_output_delay {*}$det_reference -min 0 $decoder_outputs

# Retire stream
set retire_inputs [get_ports ret_* -filter "direction == input"]
set retire_outputs [get_ports ret_* -filter "direction == output"]
set_input_delay {*}$det_reference -max 590 $retire_inputs
set_input_delay {*}$det_reference -min 0 $retire_inputs
set_output_delay {*}$det_reference -max 590 $retire_outputs
set_output_delay {*}$det_reference -min 0 $retire_outputs

# APB
set apb_inputs [get_ports apb_* -filter "direction == input"]
set apb_outputs [get_ports apb_* -filter "direction == output"]
set apb_reference [at_mean_arrival $apb_clock]
set_input_delay {*}$apb_reference -max 5000 $apb_inputs
set_input_delay {*}$apb_reference -min 0 $apb_inputs
set_output_delay {*}$apb_reference -max 5000 $apb_outputs
set_output_delay {*}$apb_reference -min 0 $apb_outputs
