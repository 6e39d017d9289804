# Scan shift: every root on test_clk

set adc_clock test_clk
set dsp_clock test_clk
set ahb_clock test_clk
set constraints [file dirname [info script]]

source $constraints/clocks.sdc

# Scan shift: test mode on
set_case_analysis 1 [get_ports test_mode]
# Scan shift: no domain in capture, so each OCC keeps its gate open
set_case_analysis 0 [get_ports {test_cap_adc test_cap_dsp test_cap_hclk}]
# The OCC holds the clk_adc root mux on test_clk through shift. Its select is an OCC register,
# which the timer cannot follow. scan_en stays free, so that the scan enable is timed too.
set_case_analysis 0 [get_pins u_clk_adc/u_mux/u_cell/S]
# The OCC holds the clk_dsp root mux on test_clk through shift, as above
set_case_analysis 0 [get_pins u_clk_dsp/u_mux/u_cell/S]

source $constraints/environment.sdc

# Functional ports, driven and sampled by the tester on test_clk at half the shift period
source /opt/signoff/sdc.tcl
set functional_inputs [get_ports {tun_strobe tun*_i[*] tun*_q[*] mrc_in*_valid mrc_in*_first mrc_in*_y_*[*]
  mrc_in*_h_*[*] mrc_out_ready hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set functional_outputs [get_ports {fft_valid fft_start fft_tag[*] fft_b*_i[*] fft_b*_q[*] mrc_in*_ready
  mrc_out_valid mrc_out_first mrc_out_i[*] mrc_out_q[*] mrc_out_power[*] hreadyout hresp hrdata[*] irq}]
set half_shift [expr {[get_property [get_clocks test_clk] period] / 2.0}]
set outside [at_mean_arrival test_clk]
set_input_delay -max $half_shift {*}$outside $functional_inputs
set_input_delay -min 0.0 {*}$outside $functional_inputs
set_output_delay -max $half_shift {*}$outside $functional_outputs
set_output_delay -min 0.0 {*}$outside $functional_outputs

source $constraints/test.sdc
source $constraints/scan.sdc
source $constraints/resets.sdc

# The OCCs run on the free-running functional clocks, asynchronous to test_clk. Their crossings
# are bounded by the functional period.

# scan_en into the clk_adc OCC's synchronizer: the tester's half shift period and one clk_adc period
set_max_delay 35.380 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks clk_adc]
# scan_en into the clk_adc OCC's synchronizer: asynchronous, no hold check
set_false_path -hold -from [get_ports scan_en] -to [get_clocks clk_adc]
# clk_adc to test_clk: the OCC's gate enable
set_max_delay 15.380 -ignore_clock_latency -from [get_clocks clk_adc] -to [get_clocks test_clk]
# clk_adc to test_clk: asynchronous, no hold check
set_false_path -hold -from [get_clocks clk_adc] -to [get_clocks test_clk]
# scan_en into the clk_dsp OCC's synchronizer: the tester's half shift period and one clk_dsp period
set_max_delay 28.203 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks clk_dsp]
# scan_en into the clk_dsp OCC's synchronizer: asynchronous, no hold check
set_false_path -hold -from [get_ports scan_en] -to [get_clocks clk_dsp]
# clk_dsp to test_clk: the OCC's gate enable
set_max_delay 8.203 -ignore_clock_latency -from [get_clocks clk_dsp] -to [get_clocks test_clk]
# clk_dsp to test_clk: asynchronous, no hold check
set_false_path -hold -from [get_clocks clk_dsp] -to [get_clocks test_clk]
