# Combiner ports on the clk_dsp root

source /opt/signoff/sdc.tcl
set combiner_inputs [get_ports {mrc_in*_valid mrc_in*_first mrc_in*_y_*[*] mrc_in*_h_*[*] mrc_out_ready}]
set combiner_outputs [get_ports {mrc_in*_ready mrc_out_valid mrc_out_first mrc_out_i[*] mrc_out_q[*] mrc_out_power[*]}]
set outside [at_mean_arrival $dsp_clock]
set_input_delay -max 3.3 {*}$outside $combiner_inputs
set_input_delay -min 0.0 {*}$outside $combiner_inputs
set_output_delay -max 4.1 {*}$outside $combiner_outputs
set_output_delay -min 0.0 {*}$outside $combiner_outputs
