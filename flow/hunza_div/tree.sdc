# Shift clocking on the built tree, on top of the functional constraints of flow.sdc

# test_mode is released, so that test_clk reaches every register through the root muxes and the
# timer sees all three domains on one clock, as in shift and in the quiet roots of each capture
# mode. Hold is then repaired on those paths too, the crossings among the domains included.
unset_case_analysis [get_ports test_mode]

# test_mode is a constant in every sign-off mode, so none of its paths is timed.
set_false_path -from [get_ports test_mode]

# The test pins count from test_clk's mean arrival, which exists only now.
source [file join [file dirname [info script]] .. .. constraints test.sdc]

# test_clk and a functional clock share the registers behind each root mux, where they never run
# together, and meet for real only at the OCCs. Those paths are bounded by the shift period alone,
# which leaves every shared path to its own clock.
foreach clock {clk_adc clk_dsp hclk} {
  set_max_delay 40.0 -from [get_clocks test_clk] -to [get_clocks $clock]
  set_max_delay 40.0 -from [get_clocks $clock] -to [get_clocks test_clk]
  set_false_path -hold -from [get_clocks test_clk] -to [get_clocks $clock]
  set_false_path -hold -from [get_clocks $clock] -to [get_clocks test_clk]
}

# Outputs hold their value past the shift edge, as in the shift mode.
set outside [at_mean_arrival test_clk]
set_output_delay -min 0.0 {*}$outside -add_delay [all_outputs]

# The tester also drives the functional inputs at test_clk's mean arrival, in shift and on the quiet
# roots of each capture. Without this their hold was never repaired, and run 017 read up to -0.024 ns
# at the fast corner from tun2_i[4] and haddr[9] in shift, cap_adc and cap_hclk.
set functional_inputs [get_ports {tun_strobe tun*_i[*] tun*_q[*] mrc_in*_valid mrc_in*_first mrc_in*_y_*[*]
  mrc_in*_h_*[*] mrc_out_ready hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set_input_delay -min 0.0 {*}$outside -add_delay $functional_inputs

# scan_in alike: test.sdc times each on its chain's root clock alone, and run 018's first sign-off
# read -0.026 ns at the fast corner from scan_in[1] to u_cfg_rx_adc/cfg_bank[23] (SCD) in shift and
# the capture modes. Held here, the tree repair sees it, not the ECO alone.
set_input_delay -min 0.0 {*}$outside -add_delay [get_ports {scan_in[*]}]
