# Clocks of every mode

create_clock -name clk_adc -period 15.380 [get_ports clk_adc]
create_clock -name clk_dsp -period 8.203 [get_ports clk_dsp]
create_clock -name hclk -period 16.666 [get_ports hclk]
create_clock -name test_clk -period 40.000 [get_ports test_clk]

set_clock_uncertainty -setup 0.40 [get_clocks clk_adc]
set_clock_uncertainty -setup 0.25 [get_clocks clk_dsp]
set_clock_uncertainty -setup 0.50 [get_clocks {hclk test_clk}]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05
