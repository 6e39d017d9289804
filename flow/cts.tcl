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

set reattached 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  lassign [clock_buffer_loads $inst] registers buffers
  if {![llength $buffers]} continue
  regexp {(?:leaf_)?([a-z][a-z_]*)$} [[[$inst findITerm X] getNet] getName] -> tree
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

# A strong buffer beside each root cell, so that the weak gate and mux see no trunk wire
foreach {domain name} $clock_roots {
  buffer_root $name sg13g2_buf_16 ${domain}_root_buffer
}
legalize
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The tree builder balances every branch of a root against its gated registers with a chain of
# buffers (delaybuf_*). Each of its buf_16 stages takes about 0.105 ns at the slow corner. Given the
# clock pins below a net, this returns the latest arrival among them and the chain above them.
proc delay_chain {pins} {
  set latest 0.0
  set chain {}
  foreach pin $pins {
    set latest [expr {max($latest, [clock_arrival $pin])}]
    set net [[get_pins $pin] net]
    while {1} {
      set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
      if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver instance] cell] name]]} break
      set cell [get_name [$driver instance]]
      if {[string match delaybuf_* $cell] && $cell ni $chain} {
        lappend chain $cell
      }
      set net [[get_pins $cell/A] net]
    }
  }
  list $latest $chain
}

# Takes out enough of a chain that the latest of its pins arrives lead ns ahead of the registers' mean
proc shorten_chain {domain what pins mean lead} {
  lassign [delay_chain $pins] latest chain
  set count [expr {max(0, min([llength $chain], int(ceil(($latest - $mean + $lead) / 0.105))))}]
  if {$count > 0} {
    remove_buffers {*}[lrange $chain 0 [expr {$count - 1}]]
  }
  puts [format "clock %s: %s at %+.3f ns from the registers' mean, %d of %d delay buffers taken out" \
    $domain $what [expr {$latest - $mean}] $count [llength $chain]]
}

# Memories early, since their clock-to-output of 6.6 ns takes most of the clk_dsp period and their
# inputs need about 1 ns of hold at the fast corner
foreach {domain name} $clock_roots {
  lassign [clock_sinks [root_net $name]] registers macros
  if {![llength $macros]} continue
  shorten_chain $domain memories $macros [domain_mean $name] $memory_clock_lead
}

# The registers ahead of each root gate (OCC, idle enable, wake-up and reset synchronizers) were
# balanced 0.5 ns past the gated registers, over the insertion limit. They now
# arrive just ahead of them: early enough for the hold of the synchronizers that they form, and
# close enough for the few port registers among them.
estimate_parasitics -placement
foreach {domain name} $clock_roots {
  if {![string match *u_gate* $name]} continue
  set mux [regsub {g_gate\.u_gate/u_cell$} $name u_mux/u_cell]
  foreach net [list [[[ord::get_db_block] findBTerm $domain] getNet] [root_net $mux]] {
    set pins {}
    foreach pin [lindex [clock_sinks $net] 0] {
      if {![string match */u_cell/* $pin]} {
        lappend pins $pin
      }
    }
    if {[llength $pins]} {
      shorten_chain $domain "[llength $pins] registers on [$net getName]" $pins [domain_mean $name] \
        $root_register_lead
    }
  }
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
