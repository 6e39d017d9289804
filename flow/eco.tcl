# Timing and electrical ECO on the routed database, with the sign-off extraction

source [file dirname [info script]]/common.tcl
source $flow_dir/report.tcl

set output $::env(ECO_OUTPUT)
read_db $build/$::env(ECO_INPUT).odb
read_libraries
set_wire_parasitics
source $block_dir/route.tcl
set_dont_use $dont_use
set ::clock_tree_built 1
read_constraints $::env(SDC)

# Unchanged cells are locked, so that only the new and resized cells move in legalization
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

remove_fillers
global_route -start_incremental

# Names are looked up as the reports and the database give them, and a name that is not found
# stops the round
proc report_pin {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    utl::error FLW 53 "no pin $name"
  }
  return $pin
}

# Nets that the repair creates or changes get placement estimates, and every other net keeps the
# sign-off extraction of the input, read over the estimates. Placement estimates cannot see the
# router's detours, and a tenth of the nets sampled by flow/wire_estimates.tcl extracted at over
# 1.38 times their estimate on run 007 and over 1.35 times on run 008, so new wires take 1.38.
set_wire_rc -signal -resistance [expr {2.07259e-3 * 1.38}] -capacitance [expr {1.836e-4 * 1.38}]
estimate_parasitics -placement

proc read_extraction {} {
  set corner_names {slow slow_1p08V_125C fast fast_1p32V_m40C}
  foreach corner $::corners {
    set spef $::env(ECO_PARASITICS)/[dict get $corner_names $corner].spef
    if {![file exists $spef]} {
      utl::error FLW 50 "no parasitics for the $corner corner: $spef"
    }
    read_spef -corner $corner $spef
  }
}
read_extraction
report_clock_slack
report_hold
report_check_types -max_slew -max_capacitance -max_fanout -violators

source $block_dir/clock.tcl

# Drivers inside the electrical margin on the extracted wires
#
# The resizer estimates each net that it works on afresh, so a net that is over its driver's limit
# only when extracted stays as it is. u_corr/place20347, a buf_1, extracted at 302.6 fF in run 008,
# and stayed over its limit through two ECO rounds on the same database. The driver of every pin that
# the extraction puts inside the sign-off margin of a slew or capacitance limit is sized up first.
proc stronger_cell {cell} {
  if {![regexp {^(.*)_(\d+)$} $cell -> base size]} {
    return ""
  }
  set best ""
  foreach candidate [get_lib_cells -quiet */${base}_*] {
    set name [get_name $candidate]
    if {![regexp "^[string map {. \\.} $base]_(\\d+)\$" $name -> other] || $other < 2 * $size} continue
    if {[lsearch $::dont_use $name] >= 0} continue
    if {$best eq "" || $other < $best_size} {
      set best $name
      set best_size $other
    }
  }
  return $best
}

# Every checked pin is listed, since the report orders pins by slack and not by their share of the
# limit.
utl::redirectStringBegin
report_check_types -max_slew -max_capacitance -max_count 10000000 -digits 4 -no_line_splits
set report [utl::redirectStringEnd]
set keep [expr {1.0 - $electrical_margin / 100.0}]
set drivers {}
foreach line [split $report \n] {
  if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)} $line -> name limit value]} continue
  if {$limit <= 0 || $value <= $keep * $limit} continue
  set pin [report_pin $name]
  if {$pin eq ""} continue
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} continue
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    dict set drivers [get_full_name [$driver instance]] 1
  }
}
# A driver with no stronger cell gets a buf_4 beside it that takes all its loads. Run 026 kept
# u_corr/_05733_, a nor3_2 on a long net, at 2.40 of 2.51 ns through three rounds, since repair_design
# works on estimates that put the net under the margin.
proc drive_buffer {name cell} {
  set inst [get_cells $name]
  set output [get_pins -of_objects $inst -filter "direction == output"]
  set net [get_nets -of_objects $output]
  if {[string match u_clk_* $name] || [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
    puts "eco: no stronger cell than $cell for $name, on a clock path"
    return
  }
  set loads [get_pins -of_objects $net -filter "direction == input"]
  set box [[sta::sta_to_db_inst $inst] getBBox]
  insert_buffer -buffer_cell $::eco_drive_cell -net [get_full_name $net] -load_pins $loads \
    -location [list [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMin]]] \
    -buffer_name ${name}_drive -net_name [get_full_name $net]_drive
  puts "eco: no stronger cell than $cell for $name, [llength $loads] loads moved behind a $::eco_drive_cell"
}
set eco_drive_cell sg13g2_buf_4

foreach name [dict keys $drivers] {
  set inst [get_cells $name]
  set cell [get_property $inst ref_name]
  set stronger [stronger_cell $cell]
  if {$stronger eq ""} {
    drive_buffer $name $cell
    continue
  }
  replace_cell $inst $stronger
  puts "eco: $name sized up from $cell to $stronger for its extracted load"
}

# A replaced cell leaves its nets' parasitics out of step, which the resizer refuses (EST-0104), so
# the estimates and the extraction are read again.
if {[dict size $drivers]} {
  estimate_parasitics -placement
  read_extraction
}

# Register skew on the extracted tree
#
# The tree stage balances on placement estimates, which miss each branch's extracted arrival by
# -0.13 to +0.21 ns (run 018, clk_dsp: 0.389 ns of skew estimated there, 0.577 ns extracted). On the
# extraction, run 018's clk_dsp spread came from two kinds of group: single registers hanging from
# trunk buffers (clkbuf_7_*), 0.2 to 0.26 ns ahead of the domain's mean for want of a leaf level, and
# buf_2 leaves at the end of long branches, up to 0.32 ns behind it. In each domain over the aim:
# - every buffer on the clock path of most of its registers that arrive more than clock_trim_limit
#   behind the mean becomes one size larger, as the tree stage does on its estimates;
# - a register that arrives more than clock_trim_limit ahead of the mean gets clock_trim_cell in front
#   of it, or in front of its leaf buffer if the whole leaf is that early.
proc driver_inst {iterm} {
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  return ""
}

proc register_clock_path {iterm} {
  set path {}
  while {1} {
    set driver [driver_inst $iterm]
    if {$driver eq "" || ![regexp {^sg13g2_(buf|dlygate)} [[$driver getMaster] getName]]} break
    lappend path $driver
    set iterm [$driver findITerm A]
  }
  return $path
}

proc domain_arrivals {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set root [[$inst findITerm [expr {[string match *u_mux* $name] ? "X" : "GCLK"}]] getNet]
  sta::worst_slack_cmd max
  set arrivals [dict create]
  foreach pin [lindex [clock_sinks $root] 0] {
    set master [[[sta::sta_to_db_pin [get_pins $pin]] getInst] getMaster]
    if {[$master getName] eq $::antenna_diode} continue
    dict set arrivals $pin [clock_arrival $pin]
  }
  return $arrivals
}

proc spread_of {arrivals} {
  set times [dict values $arrivals]
  list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
}

proc extremes {arrivals} {
  set sorted [lsort -real -stride 2 -index 1 $arrivals]
  format "earliest %.3f ns at %s, latest %.3f ns at %s" [lindex $sorted 1] [lindex $sorted 0] \
    [lindex $sorted end] [lindex $sorted end-1]
}

# Arrivals are read in the functional mode, as sign-off reads the tree: the flow's constraints release
# test_mode, and test_clk's later edge through the root muxes would otherwise be the worst arrival.
proc trim_clock_skew {} {
  set block [ord::get_db_block]
  set trimmed 0
  set_case_analysis 0 [get_ports test_mode]
  foreach {domain name} $::clock_roots {
    set arrivals [domain_arrivals $name]
    lassign [spread_of $arrivals] mean skew
    puts [format "eco clock %s: register skew %.3f ns on the extraction, mean %.3f ns, %s" $domain $skew $mean \
      [extremes $arrivals]]
    if {$skew <= $::clock_skew_aim} continue

    # Late: buffers most of whose registers are late, one size larger
    set late [dict create]
    set early {}
    dict for {pin arrival} $arrivals {
      set iterm [sta::sta_to_db_pin [get_pins $pin]]
      if {$arrival > $mean + $::clock_trim_limit} {
        foreach inst [register_clock_path $iterm] {
          dict incr late [$inst getName]
        }
      } elseif {$arrival < $mean - $::clock_trim_limit} {
        lappend early $iterm
      }
    }
    set larger 0
    dict for {buffer count} $late {
      set inst [$block findInst $buffer]
      set master [[$inst getMaster] getName]
      set index [lsearch $::clock_buffer_cells $master]
      if {$index < 0 || $index == [llength $::clock_buffer_cells] - 1} continue
      if {2 * $count < [llength [lindex [clock_sinks [[$inst findITerm X] getNet]] 0]]} continue
      replace_cell $buffer [lindex $::clock_buffer_cells [expr {$index + 1}]]
      incr larger
    }
    # The resizer refuses a buffer insertion on parasitics that a replaced cell left out of step
    if {$larger} {
      estimate_parasitics -placement
      read_extraction
    }

    # Early: a cell in front of the register, or of its whole leaf
    set fronts [dict create]
    foreach iterm $early {
      set driver [driver_inst $iterm]
      set loads {}
      set leaf 1
      foreach other [[$iterm getNet] getITerms] {
        if {![$other isInputSignal] || [[[$other getInst] getMaster] getName] eq $::antenna_diode} continue
        if {[regexp {^sg13g2_(buf|dlygate)} [[[$other getInst] getMaster] getName]]} {
          set leaf 0
        }
        lappend loads $other
      }
      if {$leaf && $driver ne "" && [string match sg13g2_buf_* [[$driver getMaster] getName]] &&
          [lsearch -exact [lmap other $loads {expr {$other in $early}}] 0] < 0} {
        dict set fronts [$driver getName] [$driver findITerm A]
      } else {
        dict set fronts "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $iterm
      }
    }
    set count 0
    dict for {what iterm} $fronts {
      set box [[$iterm getInst] getBBox]
      insert_buffer -buffer_cell $::clock_trim_cell \
        -load_pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] \
        -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMax]]] \
        -buffer_name ${domain}_skew_trim -net_name ${domain}_skew_trim
      incr count
    }
    puts [format "eco clock %s: %d buffers on late branches one size larger, %d cells in front of %d early registers" \
      $domain $larger $count [llength $early]]
    incr trimmed [expr {$larger + $count}]
  }
  if {$trimmed} {
    estimate_parasitics -placement
    read_extraction
    foreach {domain name} $::clock_roots {
      set arrivals [domain_arrivals $name]
      lassign [spread_of $arrivals] mean skew
      puts [format "eco clock %s: register skew %.3f ns after the trim, on estimates for the changed nets, %s" $domain \
        $skew [extremes $arrivals]]
    }
  }
  unset_case_analysis [get_ports test_mode]
}
trim_clock_skew

# Memory clock pins
#
# The tree builder balances the memories to the early end of their domain, 0.5 to 0.8 ns ahead of
# its latest register on run 031's extraction, and the skew limit holds over every sink. A memory
# clock pin that leads its domain's latest register by more than clock_memory_lead gets one delay
# cell in front of it, the longest that keeps it at or before that point. A second cell behind the
# first read 0.2 to 0.3 ns more on the extraction than on the placement estimate, in an ECO on run
# 031's routed database, while one dlygate4sd3_1 read within 0.02 ns of its estimate. On run 031 the
# pins led by 1.06 to 1.15 ns, so the gaps to a lead of 0.48 ns were 0.58 to 0.67 ns, and one
# dlygate4sd3_1 of about 0.58 ns leaves each pin within 0.6 ns of the latest register. Run 031 had
# 0.92 ns or more of read slack on every memory at the slow corner. The inputs' hold at the fast
# corner falls by about 0.4 ns, which the hold repair below takes up against over 4.9 ns of setup slack.
set clock_memory_lead 0.48
proc delay_memory_clocks {} {
  set block [ord::get_db_block]
  set_case_analysis 0 [get_ports test_mode]
  sta::worst_slack_cmd max
  set gaps {}
  set domains {}
  foreach {domain name} $::clock_roots {
    set root [[[$block findInst $name] findITerm [expr {[string match *u_mux* $name] ? "X" : "GCLK"}]] getNet]
    lassign [clock_sinks $root] registers memories
    set latest [tcl::mathfunc::max {*}[lmap pin $registers {clock_arrival $pin}]]
    foreach pin $memories {
      set arrival [clock_arrival $pin]
      set gap [expr {$latest - $::clock_memory_lead - $arrival}]
      puts [format "eco clock %s: %s at %.3f ns, %.3f ns ahead of the latest register" $domain $pin $arrival \
        [expr {$latest - $arrival}]]
      if {$gap > 0} {
        dict set gaps $pin $gap
        dict set domains $pin $domain
      }
    }
  }

  # Each cell's delay is read on placement estimates, against the pin's arrival before the first
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set start {}
  set added {}
  dict for {pin gap} $gaps {
    dict set start $pin [clock_arrival $pin]
    dict set added $pin {}
  }
  set open [dict keys $gaps]
  foreach cell $::clock_delay_cells {
    if {![llength $open]} break
    foreach pin $open {
      set iterm [sta::sta_to_db_pin [get_pins $pin]]
      set box [$iterm getBBox]
      insert_buffer -buffer_cell $cell -load_pins [get_pins $pin] \
        -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
        -buffer_name [dict get $domains $pin]_memory_delay -net_name [dict get $domains $pin]_memory_delay
    }
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set over {}
    set cells {}
    foreach pin $open {
      if {[clock_arrival $pin] - [dict get $start $pin] > [dict get $gaps $pin]} {
        lappend over $pin
        lappend cells [[driver_inst [sta::sta_to_db_pin [get_pins $pin]]] getName]
      } else {
        dict lappend added $pin $cell
      }
    }
    if {[llength $cells]} {
      remove_buffers {*}$cells
      estimate_parasitics -placement
      sta::worst_slack_cmd max
    }
    set open $over
  }
  dict for {pin cells} $added {
    puts [format "eco clock %s: %s %.3f ns later on estimates, behind %s" [dict get $domains $pin] $pin \
      [expr {[clock_arrival $pin] - [dict get $start $pin]}] [expr {[llength $cells] ? $cells : "no delay cell"}]]
  }
  unset_case_analysis [get_ports test_mode]
  return [dict size $gaps]
}
if {[delay_memory_clocks]} {
  estimate_parasitics -placement
  read_extraction
}
report_register_skew "$output, extraction with estimates for the trimmed nets"

# Clock and port nets over the fanout limit
#
# The sign-off command counts a net's loads without its antenna diodes, while OpenSTA counts every
# diode as a load, so the limit is judged here on the other loads alone. A net whose diodes alone
# take it over the limit is left as it stands, since splitting it only gave the router's antenna
# repair a new net to put a diode on, round after round (run 031, net22761). repair_design splits
# other signal nets, and leaves clock nets and nets that a port drives, so those are split here.
# Each diode goes with its nearest other load, and a buffer beside them takes groups of loads until
# the net is within the limit. The buffer is of the driver's size where the driver is a buffer and
# a buf_4 otherwise.
proc iterm_point {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

utl::redirectStringBegin
report_check_types -max_fanout -violators -max_count 10000 -no_line_splits
set report [utl::redirectStringEnd]
set split_nets {}
foreach line [split $report \n] {
  if {![regexp {^(\S+)\s+(\d+)\s+(\d+)\s} $line -> name limit fanout]} continue
  # An input port's net is named by its port. Its buffer takes the port's name with _port, since a
  # buffer named like the new net left that net's extraction partial in run 031's first round.
  if {[get_pins -quiet $name] eq "" && [get_ports -quiet $name] ne ""} {
    set net [[[ord::get_db_block] findBTerm $name] getNet]
    set driver_name [$net getName]_port
    set driver_cell ""
  } else {
    set pin [report_pin $name]
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    set driver [sta::sta_to_db_inst [$pin instance]]
    set driver_name [$driver getName]
    set driver_cell [[$driver getMaster] getName]
  }
  set groups {}
  set diodes {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[[[$iterm getInst] getMaster] getName] eq $antenna_diode} {
      lappend diodes $iterm
    } else {
      dict set groups $iterm [list $iterm]
    }
  }
  if {[dict size $groups] <= $limit} continue
  if {[$net getSigType] ne "CLOCK" && $driver_cell ne ""} continue
  foreach diode $diodes {
    lassign [iterm_point $diode] x y
    set best ""
    foreach load [dict keys $groups] {
      lassign [iterm_point $load] lx ly
      set reach [expr {abs($lx - $x) + abs($ly - $y)}]
      if {$best eq "" || $reach < $best_reach} {
        set best $load
        set best_reach $reach
      }
    }
    dict lappend groups $best $diode
  }
  set moved {}
  set count [dict size $groups]
  foreach load [lsort -command {apply {{a b} {expr {[llength [dict get $::groups $b]] - [llength [dict get $::groups $a]]}}}} [dict keys $groups]] {
    if {$count <= $limit - 1} break
    set moved [concat $moved [dict get $groups $load]]
    incr count -1
  }
  lassign [iterm_point [lindex $moved 0]] x y
  set buffer_name ${driver_name}_split
  set buffer_cell $driver_cell
  if {![string match sg13g2_buf_* $buffer_cell]} {
    set buffer_cell $eco_drive_cell
  }
  if {$driver_cell eq ""} {
    # insert_buffer takes no net that a port drives (STA-0100), so the buffer is made in the database
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_cell] $buffer_name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set split_net [odb::dbNet_create $block [$net getName]_split]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $split_net
    foreach iterm $moved {
      $iterm disconnect
      $iterm connect $split_net
    }
  } else {
    insert_buffer -buffer_cell $buffer_cell -net [$net getName] \
      -load_pins [lmap iterm $moved {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $buffer_name \
      -net_name [$net getName]_split
  }
  lappend split_nets [$net getName]
  puts "eco: [$net getName] at a fanout of $fanout, [dict size $groups] without diodes, [llength $moved] loads moved behind a buffer"
}
if {[llength $split_nets]} {
  estimate_parasitics -placement
  read_extraction
}

# Hold first, on the extraction. The hold repair estimates afresh every net that an earlier repair
# visited, and after repair_design that estimate read slower than the extracted wire on the scan
# input of u_nco/phase[34] (SCD, fed by the input buffer of scan_in[0]): in run 010 the hold repair
# listed it at -0.041 ns, inserted nothing and ended at +0.052 ns, and three rounds left the same miss
# on the extraction. A timing report or a second reading of the extraction before it changed
# nothing. Run first on run 010's 7_eco_2, the hold repair inserted one delay cell there and the
# endpoint read +0.262 ns at the end. The estimates and the extraction are then read again, since
# repair_design otherwise stopped with RSZ-0074 on a net that the hold repair had split.
repair_timing -hold -hold_margin $hold_margin
estimate_parasitics -placement
read_extraction

# Margins cover the wires that the router takes round the memory stack, which placement estimates
# miss. On run 007 one such net read 277 fF routed, for 110 fF estimated, and kept the worst path
# 0.77 ns short after the first ECO.
repair_design -slew_margin $eco_electrical_margin -cap_margin $eco_electrical_margin

# Setup is repaired up to 0.55 ns on the flow's constraints. Release 1.3 aims at release 1.2's +0.523 ns
# of functional setup at sign-off, and run 028's clean round read 0.367 ns here where sign-off read
# 0.472 ns on the same extraction (u_corr/delay_index[0] to u_corr/product_code[5], behind buf_1
# drivers of 244 and 186 fF), so a margin of 0.3 ns left that path alone. On run 028's last round, 13
# endpoints lay under 0.55 ns.
repair_timing -setup -setup_margin 0.55 -repair_tns 100

# Hold again, for paths that the buffers and resizing above made faster
repair_timing -hold -hold_margin $hold_margin
report_hold

# Buffers that drive only antenna diodes
#
# A diode guards the gates on its net, and a net with no gate needs none. In run 027, round 1 split
# u_corr/net26209 (4 loads and 14 diodes) and repair_design then gave six of the diodes a buffer of
# their own, fanout27207, whose output net27190 had no other load. The router joined that net's two
# branches only through a diode's pin, and the sign-off extraction left it partial in every later
# round. A buffer or inverter whose output has only diodes is removed with them, and then its input
# net is looked at again; its nets are rerouted.
set dead_cells 0
set dead_diodes 0
set cleared_nets {}
set changed 1
while {$changed} {
  set changed 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [llength [$net getBTerms]]} continue
    set diodes {}
    set driver ""
    set gates 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[[[$iterm getInst] getMaster] getName] eq $antenna_diode} {
        lappend diodes [$iterm getInst]
      } else {
        incr gates
      }
    }
    if {$gates || ![llength $diodes] || $driver eq ""} continue
    if {![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} continue
    set input [[$driver findITerm A] getNet]
    puts "eco: [$driver getName] ([[$driver getMaster] getName]) drives only [llength $diodes] diodes on [$net getName], removed with them"
    foreach diode $diodes {
      odb::dbInst_destroy $diode
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    if {$input ne "NULL"} {
      dict set cleared_nets [$input getName] 1
    }
    incr dead_cells
    incr dead_diodes [llength $diodes]
    set changed 1
  }
}
puts "eco: $dead_cells buffers with only diodes removed, with $dead_diodes diodes"

# The router's antenna repair names a new diode ANTENNA_<n> from the first free n upwards, and stops
# on a name that is taken (a crash in its diode placement, seen on run 027's 6_final after the six
# diodes above were removed). The highest-numbered diodes take the numbers that the removal freed.
if {$dead_diodes} {
  set numbers {}
  foreach inst [$block getInsts] {
    if {[regexp {^ANTENNA_(\d+)$} [$inst getName] -> number]} {
      dict set numbers $number $inst
    }
  }
  set sorted [lsort -integer -decreasing [dict keys $numbers]]
  set renamed 0
  for {set number 1} {$number <= [dict size $numbers]} {incr number} {
    if {[dict exists $numbers $number]} continue
    set top [lindex $sorted 0]
    set sorted [lrange $sorted 1 end]
    [dict get $numbers $top] rename ANTENNA_$number
    dict unset numbers $top
    dict set numbers $number 1
    set sorted [lsearch -all -inline -not -exact $sorted $number]
    incr renamed
  }
  puts "eco: $renamed diodes renumbered into the freed names, ANTENNA_1 to ANTENNA_[dict size $numbers] in use"
}

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [$inst isFixed]} continue
  # A functional ECO moves no cell of its start, resized ones included (ECO_KEEP_PLACED)
  if {![info exists ::env(ECO_KEEP_PLACED)] && [lindex [dict get $before $name] 1] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# The wires of every net on a new, moved or resized cell are routed afresh
set nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq
      [list [$inst getLocation] [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
foreach inst [$block getInsts] {
  if {![string match *_split* [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ne "POWER" && [$net getSigType] ne "GROUND"} {
      dict set nets [$net getName] $net
    }
  }
}
# Nets whose extraction the sign-off command left partial, and inputs of removed buffers
set reroute [expr {[info exists ::env(ECO_REROUTE_NETS)] ? $::env(ECO_REROUTE_NETS) : ""}]
foreach name [concat $reroute [dict keys $cleared_nets]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts "eco: net $name to reroute is no longer in the database"
    continue
  }
  dict set nets $name $net
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $nets] nets rerouted"
global_route -end_incremental -congestion_report_file $build/${output}_congestion.rpt

set route_args [list -output_drc $build/${output}_drc.rpt -verbose 1]
detailed_route {*}$route_args
for {set pass 0} {$pass < 3 && [check_antennas]} {incr pass} {
  repair_antennas $antenna_diode -ratio_margin 10
  detailed_route {*}$route_args
}
check_antennas -report_file $build/${output}_antenna.rpt

filler_placement $fill_cells
connect_supplies
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}
write_db $build/$output.odb
write_def $build/$output.def
write_verilog -remove_cells $fill_cells $build/$output.v

set violations 0
if {[file exists $build/${output}_drc.rpt]} {
  set report [open $build/${output}_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
}
puts "eco detailed routing: $violations violations"
if {$violations} {
  utl::error FLW 51 "$violations routing violations, see $build/${output}_drc.rpt"
}
