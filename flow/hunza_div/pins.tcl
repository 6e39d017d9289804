# Hunza-DIV pins, by interface and side
# Ranges are fractions of each die edge, west and east from the south, north and south from the west.

proc pins_on {edge from to patterns} {
  set die [[ord::get_db_block] getDieArea]
  set length [ord::dbu_to_microns [expr {$edge in {left right} ? [$die dy] : [$die dx]}]]
  set from [format %.2f [expr {$from * $length}]]
  set to [format %.2f [expr {$to * $length}]]
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_name $port]
  }
  set_io_pin_constraint -region $edge:$from-$to -pin_names $names
}

# West: tuners beside the front, branches 0 and 1 toward the upper buffer pair, clk_adc between them
pins_on left 0.5698 0.9070 {tun_strobe tun0_* tun1_*}
pins_on left 0.5457 0.5640 {clk_adc adc_rst_n}
pins_on left 0.2021 0.5394 {tun2_* tun3_*}

# North: FFT over the aligner, clk_dsp between the FFT and combiner pins, combiner inputs over the lanes
pins_on top 0.1279 0.5832 {fft_*}
pins_on top 0.5881 0.6115 {clk_dsp dsp_rst_n}
pins_on top 0.6164 0.9908 {mrc_in*}

# East: combiner outputs beside the output registers
pins_on right 0.4844 0.9866 {mrc_out_*}

# South: AHB, hclk and test pins under the register band
pins_on bottom 0.0093 0.3792 {hsel haddr* htrans* hwrite hsize* hwdata* hready hreadyout hresp hrdata* irq}
pins_on bottom 0.3841 0.4031 {hclk hresetn}
pins_on bottom 0.4076 0.6000 {test_clk test_mode scan_en test_cap_* scan_in* scan_out*}

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 20

# Root clock cells beside their clock pins, fixed, so that each tree starts at the edge where its
# clock enters. Each cell goes on the nearest legal site one row or two sites in from the core edge.
proc place_beside_pin {port cells} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set row [lindex [$block getRows] 0]
  set site_width [[$row getSite] getWidth]
  set row_height [[$row getSite] getHeight]
  set x [expr {max(min(([$box xMin] + [$box xMax]) / 2, [$core xMax] - 20 * $site_width), [$core xMin] + 2 * $site_width)}]
  set y [expr {max(min(([$box yMin] + [$box yMax]) / 2, [$core yMax] - 2 * $row_height), [$core yMin] + $row_height)}]
  set x [expr {[$core xMin] + ($x - [$core xMin]) / $site_width * $site_width}]
  set y [expr {[$core yMin] + ($y - [$core yMin]) / $row_height * $row_height}]
  foreach name $cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 12 "root clock cell $name is not in the netlist"
    }
    foreach candidate [$block getRows] {
      if {[[$candidate getBBox] yMin] == $y && [[$candidate getBBox] xMin] <= $x && [[$candidate getBBox] xMax] > $x} {
        set row $candidate
      }
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set x [expr {$x + [[$inst getMaster] getWidth] + 2 * $site_width}]
  }
}

place_beside_pin clk_adc {u_clk_adc/u_mux/u_cell u_clk_adc/g_gate.u_gate/u_cell}
place_beside_pin clk_dsp {u_clk_dsp/u_mux/u_cell u_clk_dsp/g_gate.u_gate/u_cell}
place_beside_pin hclk {u_clk_hclk/u_mux/u_cell}
