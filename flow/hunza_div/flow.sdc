# Constraints of the implementation flow: the functional mode with the scan enable left free, so
# that its net is buffered and timed like any other, and once the tree is built, with the shift
# mode's clocking on top. The sign-off modes hold the test inputs by case analysis.

source [file join [file dirname [info script]] .. .. constraints func.sdc]

# scan_en is held at zero in func only for sign-off, as above
unset_case_analysis [get_ports scan_en]

# scan_en must settle at every scan flop within one shift period, the tester's 20 ns included.
set_max_delay 40.0 -from [get_ports scan_en]

# scan_en has no hold relation to the functional clocks. Its hold is held in the shift mode.
set_false_path -hold -from [get_ports scan_en] -to [get_clocks {clk_adc clk_dsp hclk}]

# In shift, scan_en reaches each OCC's synchronizer on the free-running clock within the tester's
# half period and one period of that clock, as in the shift mode.
set_max_delay 28.203 -ignore_clock_latency -from [get_ports scan_en] \
  -to [get_pins {u_clk_dsp/g_gate.u_sync_scan_en/stage1*/D}]
set_max_delay 35.380 -ignore_clock_latency -from [get_ports scan_en] \
  -to [get_pins {u_clk_adc/g_gate.u_sync_scan_en/stage1*/D}]

# On the built tree, the shift mode's clocking is added.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  source [file join [file dirname [info script]] tree.sdc]
}
