# FFT outputs on the clk_dsp root

source /opt/signoff/sdc.tcl
set fft_outputs [get_ports {fft_valid fft_start fft_tag[*] fft_b*_i[*] fft_b*_q[*]}]
set outside [at_mean_arrival $dsp_clock]
set_output_delay -max 3.3 {*}$outside $fft_outputs
set_output_delay -min 0.0 {*}$outside $fft_outputs
