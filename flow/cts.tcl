# Clock tree synthesis

source [file dirname [info script]]/common.tcl
source $flow_dir/report.tcl

load_stage 3_3_place_dp.odb
set_dont_use $dont_use
source $block_dir/clock.tcl
set block [ord::get_db_block]

proc root_net {name} {
  set inst [[ord::get_db_block] findInst $name]
  [$inst findITerm [expr {[string match *u_mux* $name] ? "X" : "GCLK"}]] getNet
}

proc domain_mean {name} {
  sta::worst_slack_cmd max
  set registers [lindex [clock_sinks [root_net $name]] 0]
  set sum 0.0
  foreach pin $registers {
    set sum [expr {$sum + [clock_arrival $pin]}]
  }
  expr {$sum / [llength $registers]}
}

# A buffer beside a root cell, between the cell and its net
proc buffer_root {name cell buffer_name} {
  set inst [[ord::get_db_block] findInst $name]
  set box [$inst getBBox]
  $inst setDoNotTouch 0
  insert_buffer -buffer_cell $cell -net [[root_net $name] getName] \
    -location [list [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMin]]] -buffer_name $buffer_name
  $inst setDoNotTouch 1
}

# The wrappers' clock cells are do-not-touch, which would stop the tree builder from buffering
# the nets at their pins.
set kept {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend kept $inst
  }
}
clock_tree_synthesis {*}$cts_args
foreach inst $kept {
  $inst setDoNotTouch 1
}

# A strong buffer beside each root cell, so that the weak gate and mux see no trunk wire
foreach {domain name} $clock_roots {
  buffer_root $name sg13g2_buf_16 ${domain}_root_buffer
}
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Memories early: the tree builder delays each memory branch to the registers' latency with a
# chain of buffers (delaybuf_*), and enough of that chain is taken out again. Each of its buf_16
# stages takes about 0.105 ns at the slow corner.
foreach {domain name} $clock_roots {
  lassign [clock_sinks [root_net $name]] registers macros
  if {![llength $macros]} continue
  set mean [domain_mean $name]
  set latest 0.0
  set chain {}
  foreach pin $macros {
    set latest [expr {max($latest, [clock_arrival $pin])}]
    set net [[get_pins $pin] net]
    while {1} {
      set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
      set cell [get_name [$driver instance]]
      if {![string match sg13g2_buf_* [[[$driver instance] cell] name]]} break
      if {[string match delaybuf_* $cell] && $cell ni $chain} {
        lappend chain $cell
      }
      set net [[get_pins $cell/A] net]
    }
  }
  set count [expr {min([llength $chain], int(ceil(($latest - $mean + $memory_clock_lead) / 0.105)))}]
  if {$count > 0} {
    remove_buffers {*}[lrange $chain 0 [expr {$count - 1}]]
  }
  puts [format "clock %s: memories at %+.3f ns from the registers' mean, %d of %d delay buffers taken out" \
    $domain [expr {$latest - $mean}] $count [llength $chain]]
}

# In shift every domain runs on test_clk, and the port registers of all three are held to its
# mean arrival. A domain whose registers' mean is more than 0.2 ns ahead of the latest gets
# buffers after its root cell until it is not.
estimate_parasitics -placement
set latest 0.0
foreach {domain name} $clock_roots {
  set latest [expr {max($latest, [domain_mean $name])}]
}
foreach {domain name} $clock_roots {
  set added 0
  while {$latest - [domain_mean $name] > 0.2 && $added < 20} {
    buffer_root $name sg13g2_buf_8 ${domain}_delay_buffer
    estimate_parasitics -placement
    incr added
  }
  puts [format "clock %s: registers' mean %.3f ns, %d delay buffers added" $domain [domain_mean $name] $added]
}

detailed_placement
check_placement -verbose
connect_supplies

# The tree's own delays, with the clocks propagated in this session only. The constraints are
# read again on the tree in the next stage.
estimate_parasitics -placement
report_cts
report_clock_tree
save_stage 4_1_cts
