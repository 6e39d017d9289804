# Constraints of the implementation flow: the functional mode with the scan enable left free, so
# that its net is buffered and timed like any other. The sign-off modes hold it by case analysis.

source [file join [file dirname [info script]] .. .. constraints func.sdc]

# scan_en is held at zero in func only for sign-off, as above
unset_case_analysis [get_ports scan_en]

# scan_en must settle at every scan flop within one shift period, the tester's 20 ns included.
set_max_delay 40.0 -from [get_ports scan_en]

# scan_en has no hold relation to the functional clocks. Its hold is held in the shift mode.
set_false_path -hold -from [get_ports scan_en] -to [get_clocks {clk_adc clk_dsp hclk}]
