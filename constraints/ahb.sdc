# AHB-Lite port on the hclk root

source /opt/signoff/sdc.tcl
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hreadyout hresp hrdata[*] irq}]
set outside [at_mean_arrival $ahb_clock]
set_input_delay -max 8.3 {*}$outside $ahb_inputs
set_input_delay -min 0.0 {*}$outside $ahb_inputs
set_output_delay -max 8.3 {*}$outside $ahb_outputs
set_output_delay -min 0.0 {*}$outside $ahb_outputs
