# Hunza-DIV pins, by interface and side
# Ranges are in um along each die edge (west and east from the south, north and south from the west).

proc pins_on {edge from to patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_name $port]
  }
  set_io_pin_constraint -region $edge:$from-$to -pin_names $names
}

# West: tuners beside the front, branches 0 and 1 toward the upper buffer pair, clk_adc between them
pins_on left 930 1480 {tun_strobe tun0_* tun1_*}
pins_on left 890 920 {clk_adc adc_rst_n}
pins_on left 330 880 {tun2_* tun3_*}

# North: FFT over the aligner, clk_dsp between the FFT and combiner pins, combiner inputs over the lanes
pins_on top 270 1230 {fft_*}
pins_on top 1240 1290 {clk_dsp dsp_rst_n}
pins_on top 1300 2090 {mrc_in*}

# East: combiner outputs beside the output registers
pins_on right 790 1610 {mrc_out_*}

# South: AHB, hclk and test pins under the register band
pins_on bottom 20 800 {hsel haddr* htrans* hwrite hsize* hwdata* hready hreadyout hresp hrdata* irq}
pins_on bottom 810 850 {hclk hresetn}
pins_on bottom 860 1280 {test_clk test_mode scan_en test_cap_* scan_in* scan_out*}

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 20
