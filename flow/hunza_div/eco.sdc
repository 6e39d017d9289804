# Constraints of the ECO: the flow's, with the scan inputs also held from test_clk's mean arrival

source [file join [file dirname [info script]] flow.sdc]

# The tester drives scan_in at test_clk's mean arrival in shift and on the quiet roots of each
# capture, where the flow times each port on its chain's root clock alone. Run 018's sign-off read
# -0.026 ns at the fast corner from scan_in[1] to u_cfg_rx_adc/cfg_bank[23] (SCD) there.
set outside [at_mean_arrival test_clk]
set_input_delay -min 0.0 {*}$outside -add_delay [get_ports {scan_in[*]}]
