# Reset inputs

set reset_inputs [get_ports {adc_rst_n dsp_rst_n hresetn}]

# The resets are asserted asynchronously and released through synchronizers, or from the pins
# in test mode. Each is bounded by one clk_dsp period so that it reaches every register within
# a core cycle.
set_max_delay 8.203 -ignore_clock_latency -from $reset_inputs

# No hold check on an asynchronous input.
set_false_path -hold -from $reset_inputs
