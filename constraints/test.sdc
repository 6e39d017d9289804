# Test pins on test_clk, at half the shift period

source /opt/signoff/sdc.tcl
set test_inputs [get_ports {test_mode scan_en test_cap_adc test_cap_dsp test_cap_hclk}]
set half_shift [expr {[get_property [get_clocks test_clk] period] / 2.0}]
set outside [at_mean_arrival test_clk]
set_input_delay -max $half_shift {*}$outside $test_inputs
set_input_delay -min 0.0 {*}$outside $test_inputs
