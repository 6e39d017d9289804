# Functional mode: every root on its own clock

set adc_clock clk_adc
set dsp_clock clk_dsp
set ahb_clock hclk
set constraints [file dirname [info script]]

source $constraints/clocks.sdc

# Functional mode: test mode off, so every root mux selects its functional clock
set_case_analysis 0 [get_ports test_mode]
# Functional mode: scan shift off
set_case_analysis 0 [get_ports scan_en]
# Functional mode: no domain in capture
set_case_analysis 0 [get_ports {test_cap_adc test_cap_dsp test_cap_hclk}]

source $constraints/environment.sdc
source $constraints/tuner.sdc
source $constraints/fft.sdc
source $constraints/combiner.sdc
source $constraints/ahb.sdc
source $constraints/test.sdc
source $constraints/scan.sdc
source $constraints/resets.sdc

# Crossings between the three asynchronous functional clocks are bounded by the smaller of
# the two periods, so that a Gray pointer moves by one step at a time and held data settles
# before its synchronized request.

# clk_dsp to clk_adc and hclk: read pointer, loop updates, status snapshots
set_max_delay 8.203 -ignore_clock_latency -from [get_clocks clk_dsp] -to [get_clocks {clk_adc hclk}]
# clk_dsp to clk_adc and hclk: asynchronous, no hold check
set_false_path -hold -from [get_clocks clk_dsp] -to [get_clocks {clk_adc hclk}]
# clk_adc and hclk to clk_dsp: write pointers, front activity, configuration
set_max_delay 8.203 -ignore_clock_latency -from [get_clocks {clk_adc hclk}] -to [get_clocks clk_dsp]
# clk_adc and hclk to clk_dsp: asynchronous, no hold check
set_false_path -hold -from [get_clocks {clk_adc hclk}] -to [get_clocks clk_dsp]
# clk_adc to hclk: status snapshots and acknowledges
set_max_delay 15.380 -ignore_clock_latency -from [get_clocks clk_adc] -to [get_clocks hclk]
# clk_adc to hclk: asynchronous, no hold check
set_false_path -hold -from [get_clocks clk_adc] -to [get_clocks hclk]
# hclk to clk_adc: configuration and acknowledges
set_max_delay 15.380 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_adc]
# hclk to clk_adc: asynchronous, no hold check
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_adc]
