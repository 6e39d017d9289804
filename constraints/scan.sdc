# Scan ports, each on the root clock of its chain: clk_adc chains on ports 0 to 4, clk_dsp on 5 to 13
# and hclk on 14 and 15. The tester drives and samples them at half the period of that clock, which
# is test_clk in shift.

source /opt/signoff/sdc.tcl

proc scan_ports {clock inputs outputs} {
  set half_period [expr {[get_property [get_clocks $clock] period] / 2.0}]
  set outside [at_mean_arrival $clock]
  set_input_delay -max $half_period {*}$outside [get_ports $inputs]
  set_input_delay -min 0.0 {*}$outside [get_ports $inputs]
  set_output_delay -max $half_period {*}$outside [get_ports $outputs]
  set_output_delay -min 0.0 {*}$outside [get_ports $outputs]
}

# clk_adc chains
scan_ports $adc_clock {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]} \
  {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}

# clk_dsp chains
scan_ports $dsp_clock {scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12]
  scan_in[13]} {scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12]
  scan_out[13]}

# hclk chains
scan_ports $ahb_clock {scan_in[14] scan_in[15]} {scan_out[14] scan_out[15]}
