# At-speed capture of clk_dsp: its root on clk_dsp, the others on a quiet test_clk

set adc_clock test_clk
set dsp_clock clk_dsp
set ahb_clock test_clk
set constraints [file dirname [info script]]

source $constraints/clocks.sdc

# Capture: test mode on, scan shift off
set_case_analysis 1 [get_ports test_mode]
# Capture: scan shift off
set_case_analysis 0 [get_ports scan_en]
# Capture of clk_dsp alone
set_case_analysis 1 [get_ports test_cap_dsp]
# Capture of clk_dsp alone
set_case_analysis 0 [get_ports {test_cap_adc test_cap_hclk}]
# The clk_dsp OCC moves its root mux to clk_dsp with the gate closed and opens the gate only
# for the launch and capture pulses. Its select is an OCC register, which the timer cannot follow.
set_case_analysis 1 [get_pins u_clk_dsp/u_mux/u_cell/S]
# The clk_adc OCC is not capturing and holds its root mux on test_clk
set_case_analysis 0 [get_pins u_clk_adc/u_mux/u_cell/S]

source $constraints/environment.sdc
source $constraints/tuner.sdc
source $constraints/fft.sdc
source $constraints/combiner.sdc
source $constraints/ahb.sdc
source $constraints/test.sdc
source $constraints/scan.sdc
source $constraints/resets.sdc

# clk_dsp and test_clk are asynchronous. Crossings are bounded by the shorter period.

# clk_dsp to test_clk: the functional crossings toward the roots on test_clk
set_max_delay 8.203 -ignore_clock_latency -from [get_clocks clk_dsp] -to [get_clocks test_clk]
# clk_dsp to test_clk: asynchronous, no hold check
set_false_path -hold -from [get_clocks clk_dsp] -to [get_clocks test_clk]
# test_clk to clk_dsp: the functional crossings from the roots on test_clk
set_max_delay 8.203 -ignore_clock_latency -from [get_clocks test_clk] -to [get_clocks clk_dsp]
# test_clk to clk_dsp: asynchronous, no hold check
set_false_path -hold -from [get_clocks test_clk] -to [get_clocks clk_dsp]
# clk_adc to test_clk: the idle clk_adc OCC's gate enable
set_max_delay 15.380 -ignore_clock_latency -from [get_clocks clk_adc] -to [get_clocks test_clk]
# clk_adc to test_clk: asynchronous, no hold check
set_false_path -hold -from [get_clocks clk_adc] -to [get_clocks test_clk]
