# Port drivers and loads

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

set_load 0.010 [all_outputs]

# The combiner's outputs run across the die to the demapper.
set_load 0.020 [get_ports {mrc_in*_ready mrc_out_valid mrc_out_first mrc_out_i[*] mrc_out_q[*] mrc_out_power[*]}]
