# At-speed capture of hclk: its root on hclk, the others on a quiet test_clk

set adc_clock test_clk
set dsp_clock test_clk
set ahb_clock hclk
set constraints [file dirname [info script]]

source $constraints/clocks.sdc

# Capture: test mode on, scan shift off, which also selects hclk at its root mux
set_case_analysis 1 [get_ports test_mode]
# Capture: scan shift off
set_case_analysis 0 [get_ports scan_en]
# Capture of hclk alone
set_case_analysis 1 [get_ports test_cap_hclk]
# Capture of hclk alone
set_case_analysis 0 [get_ports {test_cap_adc test_cap_dsp}]
# The clk_adc OCC is not capturing and holds its root mux on test_clk
set_case_analysis 0 [get_pins u_clk_adc/u_mux/u_cell/S]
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

# hclk and test_clk are asynchronous. Crossings are bounded by the shorter period.

# hclk to test_clk: configuration toward the roots on test_clk
set_max_delay 16.666 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks test_clk]
# hclk to test_clk: asynchronous, no hold check
set_false_path -hold -from [get_clocks hclk] -to [get_clocks test_clk]
# test_clk to hclk: status from the roots on test_clk
set_max_delay 16.666 -ignore_clock_latency -from [get_clocks test_clk] -to [get_clocks hclk]
# test_clk to hclk: asynchronous, no hold check
set_false_path -hold -from [get_clocks test_clk] -to [get_clocks hclk]
# clk_adc to test_clk: the idle clk_adc OCC's gate enable
set_max_delay 15.380 -ignore_clock_latency -from [get_clocks clk_adc] -to [get_clocks test_clk]
# clk_adc to test_clk: asynchronous, no hold check
set_false_path -hold -from [get_clocks clk_adc] -to [get_clocks test_clk]
# clk_dsp to test_clk: the idle clk_dsp OCC's gate enable
set_max_delay 8.203 -ignore_clock_latency -from [get_clocks clk_dsp] -to [get_clocks test_clk]
# clk_dsp to test_clk: asynchronous, no hold check
set_false_path -hold -from [get_clocks clk_dsp] -to [get_clocks test_clk]
