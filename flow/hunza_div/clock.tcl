# Hunza-DIV clock tree settings, and the timing repair on the tree

# Liberty's fanout limit of 8 holds for clock nets too, so leaf clusters take at most 8 sinks. A
# buffer every 300 um on the trunks kept clk_dsp's insertion delay under the limit, where 100 um
# strung up to 17 buffers.
set cts_args {
  -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_8 sg13g2_buf_16}
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60
  -distance_between_buffers 300 -repair_clock_nets -dont_use_dummy_load
}

# The latest register on the ungated side of a root leads its domain's gated registers by this much.
set root_register_lead 0.1

# Setup margin kept for routing, hold margin for the extracted wires
set setup_margin 0.05
set hold_margin 0.05

# Register clock pins at the tree stage, slow corner, on placement estimates
set clock_slew_limit 0.15

# Clock buffers are sized to their load for power. A leaf is the smallest of these that keeps the
# slew at its registers within the target (slow corner, placement estimates), which leaves room
# under the limit above for the wires that routing adds. A trunk buffer is the smallest that also
# reaches its loads within the margin of the largest.
set clock_buffer_cells {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_trunk_cells {sg13g2_buf_8 sg13g2_buf_16}
set clock_slew_target 0.12
set clock_trunk_delay_margin 0.03

# A branch whose registers arrive this long after their domain's mean gets stronger buffers
set clock_late_limit 0.15

# Register skew aimed at in each domain, and the ECO's trim on the extracted tree: a register group
# whose mean arrival lies more than clock_trim_limit from its domain's mean is moved toward it, with
# clock_trim_cell ahead of an early one
set clock_skew_aim 0.5
set clock_trim_limit 0.2
set clock_trim_cell sg13g2_buf_2

# Delay where a branch must arrive later than the tree makes it, the longest cell first
set clock_delay_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2}

# Electrical margins, in percent of the Liberty slew and capacitance limits
#
# Sign-off must find every pin at least electrical_margin inside its limits, and the ECO's check
# holds each round to that. Repair before routing aims twice as far in, and the ECO's own repair
# four times, because its new wires are only estimated and a tenth of them extract well above that.
set electrical_margin 5
set repair_electrical_margin 10
set eco_electrical_margin 20
