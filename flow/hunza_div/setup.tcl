# Hunza-DIV block settings, by stage

set design hunza_div
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# Kit views
set tech_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set cell_lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell

set macros {
  RM_IHPSG13_2P_512x32_c2_bm_bist
  RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
}
set macro_lefs {}
foreach macro $macros {
  lappend macro_lefs $kit/sg13g2_sram/lef/$macro.lef
}

# The SRAMs ship no -40 C view, so their -55 C view stands in at the fast corner.
set corners {slow fast}
set corner_libs [dict create \
  slow [list ${cell_lib}_slow_1p08V_125C.lib] \
  fast [list ${cell_lib}_fast_1p32V_m40C.lib]]
foreach macro $macros {
  dict lappend corner_libs slow $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
  dict lappend corner_libs fast $kit/sg13g2_sram/lib/${macro}_fast_1p32V_m55C.lib
}

# Synthesis
set rtl_top hunza_div

# ABC maps each unit for area under a delay target of its clock: the period less its uncertainty
# and 1.6 ns for the registers and the wires. Units that are not listed get the clk_dsp target and
# the area script.
set synth_target_ps 6350
set synth_units {
  13380 abc_area  {u_capture u_cfg_rx_adc u_start u_status_tx_adc u_upd_rx u_rst_adc u_rst_buffer_write u_clk_adc}
  14550 abc_area  {u_regs u_cfg_tx_adc u_status_rx_adc u_rst_hclk u_sync_running u_clk_hclk}
  5350  abc_light {u_farrow}
  6350  abc_light {u_nco}
}

# The Booth multipliers of u_farrow and u_nco map to about 1,600 fewer cells without &syn2
# (abc_light). u_farrow keeps a 1 ns tighter target for the step and slip paths that reach it from
# clk_dsp, which are bounded at 8.203 ns.

# Mapped for area, the CORDIC loop of u_loop and the request path of u_cfg_rx_dsp had under
# 0.35 ns left after placement, and the combiner's output stage (its last carry-save trees and
# adders) failed by 0.58 ns. They keep the delay-driven script, which maps for the least delay and
# takes no target.
set synth_speed_units {u_loop u_cfg_rx_dsp}
set synth_speed_modules {mrc_combiner* *.u_mrc.u_*_tree}
set synth_period_ps 8203

# Booth multipliers in the front, where they map to about 1,000 fewer cells a unit than arrays
set synth_booth_units {u_farrow u_nco}

# Kept out of mapping as in the kit's reference platform. The clock gate is instantiated only
# through the clock_gate wrapper.
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}

# Floorplan
# The core is sized by the specification's rule from the cell area of a final database, spare cells
# and ties included, and the memories. It is a whole number of sites and rows, 4564 by 446.
set core_width 2190.72
set core_height 1685.88
set die_margin_x 10.08
set die_margin_y 11.34
set utilization_target 53.0
set aspect_target 1.3
set site CoreSite

# Regions in um from the core's south-west corner. The buffer column and the correlator stack are as
# wide as their memories with halos, channels and a margin for the pin wiring at their sides. The front
# band and the core band share the width that is left, and the register band and the north band the
# height, in the proportions of the specification's floorplan.
set column_width 782.0
set column_height 1242.0
set stack_width 868.7
set stack_north 792.0
set logic_width [expr {$core_width - $column_width - $stack_width}]
set front_east [expr {0.4737 * $logic_width}]
set column_east [expr {$front_east + $column_width}]
set core_east [expr {$core_width - $stack_width}]
set band_north [expr {0.6892 * ($core_height - $column_height)}]
set column_north [expr {$band_north + $column_height}]

set macro_halo 20.0
set signal_layers {Metal2 Metal5}
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2
set supply_pin_layer TopMetal1

# Scan
set scan_flops {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

# Placement
set place_density 0.65

# Tie cells: the loads of a kind share a tie, up to the fanout limit, within squares of this side (um)
set tie_fanout 8
set tie_square 40.0

# Spare cells: every region holds one change of release 1.2's size, cell for cell, with a delay cell
# and two buffers more for its own repair. Each cluster first gets a register with its multiplexer
# and a gate, raising those counts where a region has more clusters, and then a share of the rest.
# Clusters are placed within the reach of every register, less a margin for the moves of repair and
# the legalizer after them (run 034: one register ended 3.9 um past the reach with a margin of 25 um).
set spare_cells {
  sg13g2_sdfrbpq_1     16
  sg13g2_mux2_1        16
  sg13g2_a21o_1        14
  sg13g2_inv_1          8
  sg13g2_buf_4          9
  sg13g2_nor2b_2        4
  sg13g2_nor4_1         3
  sg13g2_and4_1         2
  sg13g2_dlygate4sd3_1  1
}
set spare_set {sg13g2_sdfrbpq_1 sg13g2_mux2_1 {sg13g2_a21o_1 sg13g2_nor2b_2}}
set spare_reach 150.0
set spare_reach_margin 35.0
set spare_site_step 30.0

# Clock domains by the root cell that drives their registers
set clock_roots {
  clk_adc u_clk_adc/g_gate.u_gate/u_cell
  clk_dsp u_clk_dsp/g_gate.u_gate/u_cell
  hclk    u_clk_hclk/u_mux/u_cell
}

# Scan chains by clock domain, in the order of the scan ports: clk_adc on scan_in[0:4], clk_dsp on
# scan_in[5:13] and hclk on scan_in[14:15], about 400 flops a chain
set scan_chains {clk_adc 5 clk_dsp 9 hclk 2}
