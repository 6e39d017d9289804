`verilator_config
// Nets of the netlist only: cell ports and the SRAM models stay out of the activity file.
// The bench and the wrapper must stay traced, since tracing_off on a file also drops every instance below it.
tracing_off -file "*/cells.v"
tracing_off -file "*/sg13g2_sram/*"
