# Clock tree synthesis

source [file dirname [info script]]/common.tcl
source $flow_dir/report.tcl
source $flow_dir/legalize.tcl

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

proc is_buffer {inst} {
  regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Tree buffers left without a load, and then their drivers in turn
proc remove_idle_buffers {step} {
  set block [ord::get_db_block]
  set removed {}
  while {1} {
    set idle {}
    foreach inst [$block getInsts] {
      if {![regexp {^(clkbuf|delaybuf)_} [$inst getName]]} continue
      set net [[$inst findITerm X] getNet]
      if {$net eq "NULL" || (![llength [net_loads $net]] && ![llength [$net getBTerms]])} {
        lappend idle $inst
      }
    }
    if {![llength $idle]} break
    foreach inst $idle {
      set net [[$inst findITerm X] getNet]
      lappend removed [$inst getName]
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
    }
  }
  puts "clock: [llength $removed] buffers left without a load by $step taken out: [join $removed { }]"
}

# Clock buffers from the clock ports and the root cells down, in breadth-first order
proc clock_buffers {} {
  set block [ord::get_db_block]
  set nets {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set port [$block findBTerm [get_full_name $source]]
      if {$port ne "NULL"} {
        lappend nets [$port getNet]
      }
    }
  }
  foreach {domain name} $::clock_roots {
    lappend nets [root_net $name]
    if {[string match *u_gate* $name]} {
      lappend nets [root_net [regsub {g_gate\.u_gate/u_cell$} $name u_mux/u_cell]]
    }
  }
  set buffers {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [net_loads $net] {
      set inst [$iterm getInst]
      if {![is_buffer $inst] || $inst in $buffers} continue
      lappend buffers $inst
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} {
        lappend nets $output
      }
    }
  }
  return $buffers
}

proc worst_load_slew {net} {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]] -filter "direction == input"] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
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

# Mux and gate straight on their root nets
#
# The port net and the mux output of each gated domain also clock the registers ahead of the gate
# (OCC, idle enable, wake-up and reset synchronizers), and the tree builder puts two levels of
# buffers on each net for them, about 0.55 ns in front of every gated register (run 006 at the
# tree: insertion 2.94 ns against 2.7). The mux input and the gate's clock pin are moved back onto
# the root nets, ahead of those levels. The registers keep their branches, whose delay chains are
# shortened below.
foreach {domain name} $clock_roots {
  if {![string match *u_gate* $name]} continue
  set mux [$block findInst [regsub {g_gate\.u_gate/u_cell$} $name u_mux/u_cell]]
  set gate [$block findInst $name]
  foreach {inst pin net} [list $mux A1 [[$block findBTerm $domain] getNet] $gate CLK [[$mux findITerm X] getNet]] {
    set iterm [$inst findITerm $pin]
    set old [[$iterm getNet] getName]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch 1
    puts "clock $domain: [$inst getName]/$pin moved from $old to [$net getName]"
  }
}
remove_idle_buffers "the root cells' move"

# Leaf buffers at their registers
#
# The tree builder keeps its buffers off the correlator's memory stack, channel included, so the leaf
# buffers of the channel's registers were put beside the stack, up to 850 um from them (run 008).
# Each buffer that drives only registers goes to their centre. A register that hangs from a higher
# level of the tree, far from its driver, moves to the nearest leaf net of the same tree.
set leaf_drift 40.0
set far_register 150.0
set max_fanout 8

proc clock_buffer_loads {inst} {
  set net [[$inst findITerm X] getNet]
  set registers {}
  set buffers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return {{} {}}
    }
    if {[regexp {^sg13g2_(buf|inv)_} [[[$iterm getInst] getMaster] getName]]} {
      lappend buffers $iterm
    } else {
      lappend registers $iterm
    }
  }
  list $registers $buffers
}

proc centre {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
}

proc distance {inst x y} {
  set box [$inst getBBox]
  expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}
}

set leaves {}
set moved 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  lassign [clock_buffer_loads $inst] registers buffers
  if {[llength $buffers] || ![llength $registers]} continue
  lappend leaves $inst
  lassign [centre $registers] x y
  if {[distance $inst $x $y] > [ord::microns_to_dbu $leaf_drift]} {
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    incr moved
  }
}
puts "clock: $moved of [llength $leaves] leaf buffers moved to their registers"

# The tree's name, from the net of the nearest tree buffer at or above a buffer. The tree builder's
# net repair also puts buffers of its own (wire*) on the trunks, with registers below them (run 016:
# two u_farrow registers 650 and 700 um from wire25074, at 0.33 ns of clock slew).
proc tree_name {inst} {
  while {$inst ne ""} {
    set net [[$inst findITerm X] getNet]
    if {[string match clkbuf_* [$inst getName]] && [regexp {(?:leaf_)?([a-z][a-z_]*)$} [$net getName] -> tree]} {
      return $tree
    }
    set driver ""
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal] && [is_buffer [$iterm getInst]]} {
        set driver [$iterm getInst]
      }
    }
    set inst $driver
  }
  return ""
}

set reattached 0
foreach inst [clock_buffers] {
  lassign [clock_buffer_loads $inst] registers buffers
  if {![llength $buffers]} continue
  set tree [tree_name $inst]
  if {$tree eq ""} continue
  foreach iterm $registers {
    set register [$iterm getInst]
    lassign [centre [list $iterm]] x y
    if {[distance $inst $x $y] <= [ord::microns_to_dbu $far_register]} continue
    set best ""
    foreach leaf $leaves {
      set net [[$leaf findITerm X] getNet]
      if {![string match *_$tree [$net getName]] || [llength [$net getITerms]] - 1 >= $max_fanout} continue
      set reach [distance $leaf $x $y]
      if {$best eq "" || $reach < $best_reach} {
        set best $leaf
        set best_reach $reach
      }
    }
    if {$best eq "" || $best_reach > [ord::microns_to_dbu $far_register]} {
      puts "clock: [$register getName] lies [format %.0f [ord::dbu_to_microns [distance $inst $x $y]]] um from [$inst getName], no leaf net near"
      continue
    }
    $iterm disconnect
    $iterm connect [[$best findITerm X] getNet]
    incr reattached
  }
}
puts "clock: $reattached far registers moved to a leaf net"

# A leaf buffer far from its parent, across a memory column from it, takes a parent of the same
# level on its own side instead. The tree builder groups sinks on both sides of the buffer memories
# (run 009: clkbuf_6_56__f_adc_clk_regs at x = 1015 um fed two leaves at x = 222 and 271 um, which
# arrived 0.3 ns after the rest of clk_adc).
set far_parent 400.0

proc level {inst} {
  if {[regexp {^clkbuf_(\d+)_\d+_} [$inst getName] -> level]} {
    return $level
  }
  return ""
}

proc parent {inst} {
  foreach iterm [[[$inst findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set reparented 0
foreach leaf $leaves {
  set parent [parent $leaf]
  if {$parent eq "" || [level $parent] eq ""} continue
  lassign [centre [list [$leaf findITerm A]]] x y
  set reach [distance $parent $x $y]
  if {$reach <= [ord::microns_to_dbu $far_parent]} continue
  regexp {(?:leaf_)?([a-z][a-z_]*)$} [[[$parent findITerm X] getNet] getName] -> tree
  set best ""
  foreach other [$block getInsts] {
    if {$other eq $parent || [level $other] ne [level $parent]} continue
    set net [[$other findITerm X] getNet]
    if {![string match *_$tree [$net getName]] || [llength [$net getITerms]] - 1 >= $max_fanout} continue
    set other_reach [distance $other $x $y]
    if {$other_reach < $reach / 2 && ($best eq "" || $other_reach < $best_reach)} {
      set best $other
      set best_reach $other_reach
    }
  }
  if {$best eq ""} {
    puts [format "clock: %s lies %.0f um from its parent %s, no other parent near" [$leaf getName] \
      [ord::dbu_to_microns $reach] [$parent getName]]
    continue
  }
  set input [$leaf findITerm A]
  $input disconnect
  $input connect [[$best findITerm X] getNet]
  puts [format "clock: %s moved from %s (%.0f um) to %s (%.0f um)" [$leaf getName] [$parent getName] \
    [ord::dbu_to_microns $reach] [$best getName] [ord::dbu_to_microns $best_reach]]
  incr reparented
}
puts "clock: $reparented leaf buffers moved to a nearer parent"
remove_idle_buffers "the leaf moves"

# Delay chains and trunk repeaters out
#
# The tree builder balances the memories and the registers ahead of each root gate against the
# gated registers with chains of buf_16 (delaybuf_*), up to 30 long, and the registers ahead of
# the gates clock even in idle. Every chain goes. Without theirs, the memories lead their
# domain's registers by 0.75 to 0.85 ns, the early clock that their 6.6 ns clock-to-output and
# their input hold need. The registers ahead of the gates get a few delay cells instead (below).
set chains {}
foreach inst [$block getInsts] {
  if {[string match delaybuf_* [$inst getName]]} {
    lappend chains [$inst getName]
  }
}
if {[llength $chains]} {
  remove_buffers {*}$chains
}
puts "clock: [llength $chains] delay buffers taken out"

# A tree buffer that drives one other buffer only repeats the trunk, every 300 um. Its driver
# takes the wire, and the sizing below makes that driver as strong as the span needs.
set repeaters {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  set loads [net_loads [[$inst findITerm X] getNet]]
  if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
    lappend repeaters [$inst getName]
  }
}
if {[llength $repeaters]} {
  remove_buffers {*}$repeaters
}
puts "clock: [llength $repeaters] trunk repeaters taken out"

# A strong buffer beside each root cell, so that the weak gate and mux see no trunk wire
foreach {domain name} $clock_roots {
  buffer_root $name sg13g2_buf_16 ${domain}_root_buffer
}
legalize
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Clock buffer sizes
#
# Every clock buffer is sized bottom-up, leaves first, so that each driver sees the input pins of
# its sized loads. A leaf becomes the smallest buffer that keeps the slew at its registers within
# the target. A trunk buffer also drives long wires, where a small buffer costs delay on every
# level, so it becomes the smallest that reaches its loads within a small margin of the largest.
# A parent sized after its children slows their input edge, so a second pass from the roots down
# sizes up any buffer that is then over the slew target.
proc is_leaf {inst} {
  foreach iterm [net_loads [[$inst findITerm X] getNet]] {
    if {[is_buffer [$iterm getInst]]} {
      return 0
    }
  }
  return 1
}

proc worst_load_arrival {net} {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]] -filter "direction == input"] {
    set worst [expr {max($worst, [get_property $pin arrival_max_rise])}]
  }
  return $worst
}

set buffers [clock_buffers]
foreach inst [lreverse $buffers] {
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm X] getNet]
  set leaf [is_leaf $inst]
  set cells [expr {$leaf ? $clock_buffer_cells : $clock_trunk_cells}]
  if {!$leaf} {
    replace_cell [$inst getName] [lindex $cells end]
    set fastest [worst_load_arrival $net]
  }
  foreach cell $cells {
    replace_cell [$inst getName] $cell
    if {[worst_load_slew $net] > $clock_slew_target} continue
    if {$leaf || [worst_load_arrival $net] <= $fastest + $clock_trunk_delay_margin} break
  }
}
set sized_up 0
foreach inst $buffers {
  set master [[$inst getMaster] getName]
  set larger [lrange $clock_buffer_cells [expr {[lsearch $clock_buffer_cells $master] + 1}] end]
  if {$master ni $clock_buffer_cells || ![llength $larger]} continue
  set net [[$inst findITerm X] getNet]
  foreach cell $larger {
    if {[worst_load_slew $net] <= $clock_slew_target} break
    replace_cell [$inst getName] $cell
    incr sized_up
  }
}
set sizes [dict create]
foreach inst $buffers {
  dict incr sizes [[$inst getMaster] getName]
}
puts "clock: [llength $buffers] buffers sized, $sized_up sized up again: $sizes"

proc escaped {iterm} {
  string map {[ \\[ ] \\]} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Delay cells ahead of a branch, the longest first, for as long as its latest register pin stays at
# or before the target
proc delay_branch {domain what net pins target} {
  set block [ord::get_db_block]
  set tops {}
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin [get_pins $pin]]
    while {[$iterm getNet] ne $net} {
      set driver ""
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        }
      }
      set iterm [$driver findITerm A]
    }
    if {$iterm ni $tops} {
      lappend tops $iterm
    }
  }
  lassign [[[lindex $tops 0] getInst] getLocation] x y
  set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  set added {}
  foreach cell $::clock_delay_cells {
    while {1} {
      set feed [expr {[llength $tops] > 1 ? [list -net [[[lindex $tops 0] getNet] getName]] : {}}]
      insert_buffer -buffer_cell $cell {*}$feed -load_pins [lmap iterm $tops {get_pins [escaped $iterm]}] \
        -location $location -buffer_name ${domain}_delay_cell -net_name ${domain}_delay
      estimate_parasitics -placement
      sta::worst_slack_cmd max
      set latest [tcl::mathfunc::max {*}[lmap pin $pins {clock_arrival $pin}]]
      if {$latest > $target} {
        foreach iterm [[[lindex $tops 0] getNet] getITerms] {
          if {[$iterm isOutputSignal]} {
            remove_buffers [[$iterm getInst] getName]
          }
        }
        estimate_parasitics -placement
        break
      }
      lappend added $cell
    }
  }
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set latest [tcl::mathfunc::max {*}[lmap pin $pins {clock_arrival $pin}]]
  puts [format "clock %s: %s at %.3f ns, %+.3f ns from the target, behind %d delay cells: %s" $domain $what \
    $latest [expr {$latest - $target}] [llength $added] $added]
}

# Late branches
#
# With buf_8 trunks the deepest branches came late: on run 016's placement the registers at the far
# end of the front band, nine levels below the clk_adc root, arrived up to 0.46 ns after the
# domain's mean, for a skew of 0.73 ns. A buffer most of whose registers arrive more than
# clock_late_limit after their domain's mean becomes one size larger, for up to three rounds.
proc clock_path {pin} {
  set iterm [sta::sta_to_db_pin [get_pins $pin]]
  set path {}
  while {1} {
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || ![is_buffer $driver]} break
    lappend path $driver
    set iterm [$driver findITerm A]
  }
  return $path
}

foreach {domain name} $clock_roots {
  for {set round 1} {$round <= 3} {incr round} {
    estimate_parasitics -placement
    set mean [domain_mean $name]
    set late [dict create]
    foreach pin [lindex [clock_sinks [root_net $name]] 0] {
      if {[clock_arrival $pin] <= $mean + $clock_late_limit} continue
      foreach inst [clock_path $pin] {
        dict incr late [$inst getName]
      }
    }
    set larger {}
    dict for {name_late count} $late {
      set inst [$block findInst $name_late]
      set master [[$inst getMaster] getName]
      set index [lsearch $clock_buffer_cells $master]
      if {$index < 0 || $index == [llength $clock_buffer_cells] - 1} continue
      set registers [llength [lindex [clock_sinks [[$inst findITerm X] getNet]] 0]]
      if {2 * $count < $registers} continue
      replace_cell $name_late [lindex $clock_buffer_cells [expr {$index + 1}]]
      lappend larger $name_late
    }
    puts [format "clock %s: round %d, mean %.3f ns, %d buffers on late branches one size larger" $domain $round \
      $mean [llength $larger]]
    if {![llength $larger]} break
  }
}

# The registers ahead of each root gate (OCC, idle enable, wake-up and reset synchronizers) arrive
# just ahead of the gated registers: early enough for the hold of the synchronizers that they
# form, and close enough for the few port registers among them. Delay cells carry the delay that
# the tree builder's buf_16 chains gave them, at a fraction of the power.
estimate_parasitics -placement
foreach {domain name} $clock_roots {
  if {![string match *u_gate* $name]} continue
  set mux [regsub {g_gate\.u_gate/u_cell$} $name u_mux/u_cell]
  set target [expr {[domain_mean $name] - $root_register_lead}]
  foreach net [list [[[ord::get_db_block] findBTerm $domain] getNet] [root_net $mux]] {
    set pins {}
    foreach pin [lindex [clock_sinks $net] 0] {
      if {![string match */u_cell/* $pin]} {
        lappend pins $pin
      }
    }
    if {[llength $pins]} {
      delay_branch $domain "[llength $pins] registers on [$net getName]" $net $pins $target
    }
  }
}

# In shift every domain runs on test_clk, and the port registers of all three are held to its
# mean arrival. A domain whose registers' mean is more than 0.2 ns ahead of the latest gets delay
# cells after its root cell until it is not, without passing the latest.
estimate_parasitics -placement
set latest 0.0
foreach {domain name} $clock_roots {
  set latest [expr {max($latest, [domain_mean $name])}]
}
foreach {domain name} $clock_roots {
  set added {}
  foreach cell $clock_delay_cells {
    while {$latest - [domain_mean $name] > 0.2} {
      buffer_root $name $cell ${domain}_delay_cell
      estimate_parasitics -placement
      if {[domain_mean $name] > $latest} {
        remove_buffers [[[lindex [net_loads [root_net $name]] 0] getInst] getName]
        estimate_parasitics -placement
        break
      }
      lappend added $cell
    }
  }
  puts [format "clock %s: registers' mean %.3f ns, %d delay cells added: %s" $domain [domain_mean $name] \
    [llength $added] $added]
}

legalize
check_placement -verbose
connect_supplies

# The tree's own delays, with the clocks propagated in this session only. The constraints are
# read again on the tree in the next stage.
estimate_parasitics -placement
report_cts
report_clock_tree
report_clock_slew $clock_slew_limit
save_stage 4_1_cts
