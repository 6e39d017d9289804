# At-speed capture of clk_adc: its root on clk_adc, the others on a quiet test_clk

set adc_clock clk_adc
set dsp_clock test_clk
set ahb_clock test_clk
set constraints [file dirname [info script]]

source $constraints/clocks.sdc

# Capture: test mode on, scan shift off
set_case_analysis 1 [get_ports test_mode]
# Capture: scan shift off
set_case_analysis 0 [get_ports scan_en]
# Capture of clk_adc alone
set_case_analysis 1 [get_ports test_cap_adc]
# Capture of clk_adc alone
set_case_analysis 0 [get_ports {test_cap_dsp test_cap_hclk}]
# The clk_adc OCC moves its root mux to clk_adc with the gate closed and opens the gate only
# for the launch and capture pulses. Its select is an OCC register, which the timer cannot follow.
set_case_analysis 1 [get_pins u_clk_adc/u_mux/u_cell/S]
# The clk_dsp OCC is not capturing and holds its root mux on test_clk
set_case_analysis 0 [get_pins u_clk_dsp/u_mux/u_cell/S]

source $constraints/environment.sdc
source $constraints/tuner.sdc
source $constraints/fft.sdc
source $constraints/combiner.sdc
source $constraints/ahb.sdc
source $constraints/test.sdc
source $constraints/scan.sdc
source $constraints/resets.sdc

# clk_adc and test_clk are asynchronous. Crossings are bounded by the shorter period.

# clk_adc to test_clk: the functional crossings toward the roots on test_clk
set_max_delay 15.380 -ignore_clock_latency -from [get_clocks clk_adc] -to [get_clocks test_clk]
# clk_adc to test_clk: asynchronous, no hold check
set_false_path -hold -from [get_clocks clk_adc] -to [get_clocks test_clk]
# test_clk to clk_adc: the functional crossings from the roots on test_clk
set_max_delay 15.380 -ignore_clock_latency -from [get_clocks test_clk] -to [get_clocks clk_adc]
# test_clk to clk_adc: asynchronous, no hold check
set_false_path -hold -from [get_clocks test_clk] -to [get_clocks clk_adc]
# clk_dsp to test_clk: the idle clk_dsp OCC's gate enable
set_max_delay 8.203 -ignore_clock_latency -from [get_clocks clk_dsp] -to [get_clocks test_clk]
# clk_dsp to test_clk: asynchronous, no hold check
set_false_path -hold -from [get_clocks clk_dsp] -to [get_clocks test_clk]
