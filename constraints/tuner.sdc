# Tuner inputs on the clk_adc root

source /opt/signoff/sdc.tcl
set tuner_inputs [get_ports {tun_strobe tun*_i[*] tun*_q[*]}]
set outside [at_mean_arrival $adc_clock]
set_input_delay -max 6.9 {*}$outside $tuner_inputs
set_input_delay -min 0.0 {*}$outside $tuner_inputs
