# Branch enable ECO on release 1.1's routed database: the patched logic built cell by cell with the
# patched synthesis's register names, placed without moving a cell of 1.1, scan-stitched, clocked
# from existing leaves and routed incrementally.

source [file dirname [file normalize [info script]]]/../../flow/common.tcl
source $flow_dir/report.tcl

set output $::env(ECO_OUTPUT)
read_db $::env(ECO_START)
read_libraries
set_wire_parasitics
source $block_dir/route.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# The router follows the netlist edits from here on, so that only the changed nets are routed again
remove_fillers
global_route -start_incremental

set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
set start_nets {}
foreach net [$block getNets] {
  dict set start_nets [$net getName] 1
}

# Names of the patched synthesis
#
# The new registers keep the names that the patched RTL's synthesis gives them, so that the final
# netlist is compared register by register. Yosys names each one after the net it drives, which for
# the MRC_CTRL register is the configuration bank port of ahb_regs.
set synth_file [open $::env(ECO_SYNTH)]
set synth_text [read $synth_file]
close $synth_file
set registers {
  u_regs       {cfg_bank[160] cfg_bank[161] cfg_bank[162] cfg_bank[163]}
  u_cfg_tx_dsp {bank[160] bank[161] bank[162] bank[163]}
  u_cfg_rx_dsp {cfg_bank[160] cfg_bank[161] cfg_bank[162] cfg_bank[163]}
  u_mrc        {carrier_enable[0] carrier_enable[1] carrier_enable[2] carrier_enable[3]}
}

proc synth_module {text unit} {
  foreach module [split [string map [list "\nmodule " \x01] $text] \x01] {
    if {[regexp "^\\\\\[^ \]*\\.$unit " $module]} {
      return $module
    }
  }
  utl::error FLW 59 "no module of $unit in $::env(ECO_SYNTH)"
}

set register_names {}
dict for {unit names} $registers {
  set module [synth_module $synth_text $unit]
  foreach name $names {
    if {[string first "\\${name}\$_DFFE_PN1P_ " $module] < 0} {
      utl::error FLW 60 "register $name of $unit is not in $::env(ECO_SYNTH)"
    }
    dict lappend register_names $unit "$unit/[string map {[ \\[ ] \\]} $name]\$_DFFE_PN1P_"
  }
}

# Database access
proc inst_of {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 61 "no instance $name"
  }
  return $inst
}

proc pin_net {inst_name pin} {
  set net [[[inst_of $inst_name] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 62 "$inst_name/$pin is not connected"
  }
  return $net
}

proc register_q {name} {
  return [pin_net $name Q]
}

proc new_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    utl::error FLW 63 "net $name exists already"
  }
  return [odb::dbNet_create $::block $name]
}

# A new cell with its pins given as {pin net ...}
set new_cells {}
proc add_cell {master name connections} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  if {$inst eq "NULL"} {
    utl::error FLW 64 "cannot create $name ($master)"
  }
  foreach {pin net} $connections {
    set iterm [$inst findITerm $pin]
    if {[$iterm isInputSignal] && [dict exists $::start_nets [$net getName]]} {
      set net [free_copy $net]
    }
    $iterm connect $net
  }
  lappend ::new_cells $inst
  return $inst
}

set changed_nets {}
proc move_pin {iterm net} {
  dict set ::changed_nets [[$iterm getNet] getName] 1
  $iterm disconnect
  $iterm connect $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  utl::error FLW 68 "[$net getName] has no driver"
}

proc is_buffer {inst} {
  return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A net of the same signal with a free load
#
# Release 1.1's repair left most nets at the fanout limit of 8, so a new load goes to the net of the
# signal's buffer tree that has a free load and whose driver lies nearest to the given net's.
set max_fanout 8
proc free_copy {net} {
  set root $net
  while {1} {
    set driver ""
    foreach iterm [$root getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} break
    set root [[$driver findITerm A] getNet]
  }
  set tree [list $root]
  for {set index 0} {$index < [llength $tree]} {incr index} {
    foreach iterm [[lindex $tree $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend tree [[$inst findITerm X] getNet]
      }
    }
  }
  lassign [center [driver_of $net]] x y
  set best ""
  foreach candidate $tree {
    if {[load_count $candidate] >= $::max_fanout} continue
    lassign [center [driver_of $candidate]] cx cy
    set reach [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $reach < $best_reach} {
      set best $candidate
      set best_reach $reach
    }
  }
  if {$best ne ""} {
    return $best
  }

  # A full tree without buffers gets one, which takes a scan input off the net and leaves room for
  # the new load. The scan path has a whole test_clk period.
  set scan_load ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SCD"} {
      set scan_load $iterm
    }
  }
  if {$scan_load eq ""} {
    utl::error FLW 74 "no net of [$net getName]'s buffer tree has a free load, and none feeds a scan input"
  }
  set copy [new_net "[$net getName]_copy"]
  move_pin $scan_load $copy
  set buffer [add_cell sg13g2_buf_1 "[[driver_of $net] getName]_copy" [list X $copy]]
  [$buffer findITerm A] connect $net
  return $copy
}

# The net on which a buffered input reaches the logic: past the input buffer and any hold delay cells
proc buffered_input {port} {
  set net [[$::block findBTerm $port] getNet]
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] eq $::antenna_diode} continue
      if {![is_buffer $inst]} {
        return $net
      }
      set next [[$inst findITerm X] getNet]
    }
    if {$next eq ""} {
      utl::error FLW 69 "$port reaches no logic"
    }
    set net $next
  }
}

# MRC_CTRL on hclk
#
# Word 0x00D is decoded from the registered address of the data phase. The register stores each
# enable inverted, as the patched synthesis maps a register that resets to 1 onto a flip-flop that
# resets to 0.
set address {}
for {set bit 0} {$bit < 10} {incr bit} {
  lappend address [register_q "u_regs/data_addr\\\[$bit\\\]\$_DFFE_PN0P_"]
}
set data_write [register_q {u_regs/data_write$_DFF_PN0_}]
set lane_0 [register_q {u_regs/data_lanes\[0\]$_DFFE_PN0P_}]

set high [new_net u_regs/mrc_ctrl_high]
add_cell sg13g2_nor4_1 u_regs/mrc_ctrl_high_decode [list A [lindex $address 9] B [lindex $address 8] \
  C [lindex $address 7] D [lindex $address 6] Y $high]
set middle [new_net u_regs/mrc_ctrl_middle]
add_cell sg13g2_nor3_1 u_regs/mrc_ctrl_middle_decode [list A [lindex $address 5] B [lindex $address 4] \
  C [lindex $address 1] Y $middle]
set low [new_net u_regs/mrc_ctrl_low]
add_cell sg13g2_and4_1 u_regs/mrc_ctrl_low_decode [list A [lindex $address 0] B [lindex $address 2] \
  C [lindex $address 3] D $middle X $low]
set selected [new_net u_regs/mrc_ctrl_selected]
add_cell sg13g2_and2_1 u_regs/mrc_ctrl_decode [list A $low B $high X $selected]
set written [new_net u_regs/write_mrc_ctrl]
add_cell sg13g2_and2_1 u_regs/mrc_ctrl_write [list A $selected B $data_write X $written]
set load [new_net u_regs/mrc_ctrl_load]
add_cell sg13g2_and2_1 u_regs/mrc_ctrl_lane [list A $written B $lane_0 X $load]

set enable_n {}
for {set bit 0} {$bit < 4} {incr bit} {
  set register [lindex [dict get $register_names u_regs] $bit]
  set data_n [new_net "u_regs/branch_enable_data_n\\\[$bit\\\]"]
  add_cell sg13g2_inv_1 u_regs/branch_enable_data_$bit [list A [buffered_input "hwdata\[$bit\]"] Y $data_n]
  set stored [new_net "u_regs/branch_enable_n\\\[$bit\\\]"]
  set next [new_net "u_regs/branch_enable_next\\\[$bit\\\]"]
  add_cell sg13g2_mux2_1 u_regs/branch_enable_next_$bit [list A0 $stored A1 $data_n S $load X $next]
  add_cell sg13g2_sdfrbpq_1 $register [list D $next Q $stored]
  lappend enable_n $stored

  # Read data: word 0x00D reads 0 in release 1.1, so its bits are ORed into the read mux's output
  set value [new_net "u_regs/branch_enable\\\[$bit\\\]"]
  add_cell sg13g2_inv_1 u_regs/branch_enable_value_$bit [list A $stored Y $value]
  set port_buffer [driver_of [[$block findBTerm "hrdata\[$bit\]"] getNet]]
  set read_data [[$port_buffer findITerm A] getNet]
  set merged [new_net "u_regs/hrdata_merged\\\[$bit\\\]"]
  add_cell sg13g2_a21o_1 u_regs/mrc_ctrl_read_$bit [list A1 $selected A2 $value B1 $read_data X $merged]
  move_pin [$port_buffer findITerm A] $merged
}

# The MRC_CTRL write joins the configuration writes that start a transfer
set cfg_write [inst_of {u_regs/cfg_write$_DFF_PN0_}]
set writes [[$cfg_write findITerm D] getNet]
set cfg_write_next [new_net u_regs/cfg_write_next]
add_cell sg13g2_or2_1 u_regs/cfg_write_mrc_ctrl [list A $writes B $written X $cfg_write_next]
move_pin [$cfg_write findITerm D] $cfg_write_next

# Sender bits 163 to 160 on hclk
#
# The held bits load on the sender's send, with the select of the existing bits: the multiplexer
# of bank[0] keeps the register (A1) while its select is high.
set hold_mux [driver_of [pin_net {u_cfg_tx_dsp/bank\[0\]$_DFFE_PN0P_} D]]
if {[[$hold_mux getMaster] getName] ni {sg13g2_mux2_1 sg13g2_mux2_2} ||
    [[$hold_mux findITerm A1] getNet] ne [register_q {u_cfg_tx_dsp/bank\[0\]$_DFFE_PN0P_}]} {
  utl::error FLW 65 "the sender's bank\[0\] is not loaded through a multiplexer that holds on A1"
}
set keep_bank [[$hold_mux findITerm S] getNet]
set held_n {}
for {set bit 0} {$bit < 4} {incr bit} {
  set index [expr {160 + $bit}]
  set register [lindex [dict get $register_names u_cfg_tx_dsp] $bit]
  set stored [new_net "u_cfg_tx_dsp/bank_n\\\[$index\\\]"]
  set next [new_net "u_cfg_tx_dsp/bank_next\\\[$index\\\]"]
  add_cell sg13g2_mux2_1 u_cfg_tx_dsp/bank_next_$index [list A0 [lindex $enable_n $bit] A1 $stored \
    S $keep_bank X $next]
  add_cell sg13g2_sdfrbpq_1 $register [list D $next Q $stored]
  lappend held_n $stored
}

# Receiver bits 163 to 160 on clk_dsp, loaded with the rest of the bank
set receive [pin_net {u_cfg_rx_dsp/cfg_load$_DFF_PN0_} D]
set copy_n {}
for {set bit 0} {$bit < 4} {incr bit} {
  set index [expr {160 + $bit}]
  set register [lindex [dict get $register_names u_cfg_rx_dsp] $bit]
  set stored [new_net "u_cfg_rx_dsp/cfg_bank_n\\\[$index\\\]"]
  set next [new_net "u_cfg_rx_dsp/cfg_bank_next\\\[$index\\\]"]
  add_cell sg13g2_mux2_1 u_cfg_rx_dsp/cfg_bank_next_$index [list A0 $stored A1 [lindex $held_n $bit] \
    S $receive X $next]
  add_cell sg13g2_sdfrbpq_1 $register [list D $next Q $stored]
  lappend copy_n $stored
}

# Carrier enable
#
# The carrier enable loads when no branch of a carrier is left to issue: issued | issue is 0000
# (idle) or 1111 (the last issue, after which issued_next is 0).
set issue {}
set issued_all {}
for {set bit 0} {$bit < 4} {incr bit} {
  lappend issue [register_q "u_mrc/issue\\\[$bit\\\]\$_DFF_PN0_"]
  set either [new_net "u_mrc/issued_all\\\[$bit\\\]"]
  add_cell sg13g2_or2_1 u_mrc/issued_all_$bit [list A [register_q "u_mrc/issued\\\[$bit\\\]\$_DFF_PN0_"] \
    B [lindex $issue $bit] X $either]
  lappend issued_all $either
}
set all [new_net u_mrc/carrier_issued]
add_cell sg13g2_and4_1 u_mrc/carrier_issued_decode [list A [lindex $issued_all 0] B [lindex $issued_all 1] \
  C [lindex $issued_all 2] D [lindex $issued_all 3] X $all]
set none [new_net u_mrc/carrier_empty]
add_cell sg13g2_nor4_1 u_mrc/carrier_empty_decode [list A [lindex $issued_all 0] B [lindex $issued_all 1] \
  C [lindex $issued_all 2] D [lindex $issued_all 3] Y $none]
set between [new_net u_mrc/between_carriers]
add_cell sg13g2_or2_1 u_mrc/between_carriers_decode [list A $all B $none X $between]

set carrier_n {}
for {set bit 0} {$bit < 4} {incr bit} {
  set register [lindex [dict get $register_names u_mrc] $bit]
  set stored [new_net "u_mrc/carrier_enable_n\\\[$bit\\\]"]
  set next [new_net "u_mrc/carrier_enable_next\\\[$bit\\\]"]
  add_cell sg13g2_mux2_1 u_mrc/carrier_enable_next_$bit [list A0 $stored A1 [lindex $copy_n $bit] \
    S $between X $next]
  add_cell sg13g2_sdfrbpq_1 $register [list D $next Q $stored]
  lappend carrier_n $stored
}

# Lane select gating
#
# Each issue register drives the issue logic and, through a repair buffer tree, the lane's operand
# multiplexer. The lane's share of the tree moves behind a gate (issue AND carrier enable): buffers
# whose loads all lie in the lane move whole, and a buffer that also feeds issue logic or a scan
# input keeps those loads and hands its lane loads to the gate.
# A scan input stays on the issue register, so that the chain shifts whatever the carrier enable holds
proc lane_load {iterm} {
  return [expr {[string match {u_mrc/g_lane\\\[0\\\].u_lane/*} [[$iterm getInst] getName]] &&
    [[$iterm getMTerm] getName] ni {SCD SCE}}]
}

# lane, other or both, for the loads below a net
proc load_kind {net} {
  set kinds {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $::antenna_diode} continue
    if {[is_buffer $inst]} {
      lappend kinds {*}[load_kind [[$inst findITerm X] getNet]]
    } elseif {[lane_load $iterm]} {
      lappend kinds lane
    } else {
      lappend kinds other
    }
  }
  return [lsort -unique $kinds]
}

proc split_lane_loads {net gated} {
  set moved 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $::antenna_diode} continue
    if {[is_buffer $inst]} {
      set below [[$inst findITerm X] getNet]
      set kinds [load_kind $below]
      if {$kinds eq "lane"} {
        move_pin $iterm $gated
        incr moved
      } elseif {"lane" in $kinds} {
        # A copy of the buffer on the gated side takes the lane loads below it
        set copy_net [new_net "[$below getName]_lane"]
        add_cell [[$inst getMaster] getName] "[$inst getName]_lane" [list A $gated X $copy_net]
        incr moved [split_lane_loads $below $copy_net]
      }
    } elseif {[lane_load $iterm]} {
      move_pin $iterm $gated
      incr moved
    }
  }
  return $moved
}

for {set bit 0} {$bit < 4} {incr bit} {
  set gated [new_net "u_mrc/lane_select\\\[$bit\\\]"]
  set moved [split_lane_loads [lindex $issue $bit] $gated]
  add_cell sg13g2_nor2b_2 u_mrc/lane_select_gate_$bit [list A [lindex $carrier_n $bit] B_N [lindex $issue $bit] \
    Y $gated]
  puts "eco: lane select $bit, $moved loads moved behind the gate"
  if {$moved == 0} {
    utl::error FLW 66 "no lane load found on [[lindex $issue $bit] getName]"
  }
}

# The combiner's readys wait for the receiver's first load after reset
set stay_next [$block findNet dsp_stay_next]
set primed [register_q {u_cfg_rx_dsp/primed$_DFF_PN0_}]
set ready_enable [new_net u_mrc/ready_enable]
set ready_loads [lmap iterm [$stay_next getITerms] {
  expr {[$iterm isInputSignal] && [string match u_mrc/* [[$iterm getInst] getName]] ? $iterm : [continue]}
}]
if {[llength $ready_loads] == 0} {
  utl::error FLW 67 "dsp_stay_next has no load in u_mrc"
}
foreach iterm $ready_loads {
  move_pin $iterm $ready_enable
}
add_cell sg13g2_and2_1 u_mrc/ready_enable_primed [list A $stay_next B $primed X $ready_enable]
puts "eco: [llength $new_cells] cells created"

# Placement
#
# Each new cell starts at the centre of the placed cells of its own unit that it connects to, in the
# order of creation, so that a cell fed only by new logic follows its drivers, and it joins the fence
# of most of them. Cells of other units count only where none of its own is connected, since the
# carrier enable would otherwise be drawn halfway to the configuration receiver. Legalization then
# runs with every cell of release 1.1 locked, so the new cells take the nearest free sites.
proc connected_insts {inst} {
  set others {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer ne $inst && [$peer isPlaced]} {
        lappend others $peer
      }
    }
  }
  return $others
}

foreach inst $new_cells {
  set peers [connected_insts $inst]
  set unit [lindex [split [$inst getName] /] 0]
  set own [lmap peer $peers {expr {[string match $unit/* [$peer getName]] ? $peer : [continue]}}]
  if {[llength $own]} {
    set peers $own
  }
  if {[llength $peers] == 0} {
    utl::error FLW 70 "[$inst getName] connects to no placed cell"
  }
  set x 0
  set y 0
  set regions {}
  foreach peer $peers {
    lassign [$peer getLocation] px py
    incr x $px
    incr y $py
    if {[$peer getRegion] ne "NULL"} {
      dict incr regions [$peer getRegion]
    }
  }
  $inst setLocation [expr {$x / [llength $peers]}] [expr {$y / [llength $peers]}]
  $inst setPlacementStatus PLACED
  set region ""
  set votes 0
  dict for {candidate count} $regions {
    if {2 * $count > [llength $peers] && $count > $votes} {
      set region $candidate
      set votes $count
    }
  }
  if {$region ne ""} {
    [lindex [$region getGroups] 0] addInst $inst
    $region addInst $inst
  }
}

set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement {200 40}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  puts [format "eco: %s (%s) at %.2f %.2f um" [$inst getName] [[$inst getMaster] getName] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Clock, reset and scan enable
#
# A new register's clock pin joins the nearest leaf of its own clock that drives fewer than eight
# sinks, which keeps every leaf within the fanout limit of 8 and adds one pin to a leaf whose
# arrival is already balanced. Reset and scan enable join the nearest net of the same signal with a
# free load, the reset from a register of the same unit.
proc nearest_net {inst candidates} {
  lassign [center $inst] x y
  set best ""
  foreach net $candidates {
    if {[load_count $net] >= $::max_fanout} continue
    lassign [center [driver_of $net]] dx dy
    set reach [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$best eq "" || $reach < $best_reach} {
      set best $net
      set best_reach $reach
    }
  }
  if {$best eq ""} {
    utl::error FLW 71 "no net with a free load for [$inst getName]"
  }
  return $best
}

set reference_registers {
  u_regs       {u_regs/data_write$_DFF_PN0_}
  u_cfg_tx_dsp {u_cfg_tx_dsp/bank\[0\]$_DFFE_PN0P_}
  u_cfg_rx_dsp {u_cfg_rx_dsp/cfg_load$_DFF_PN0_}
  u_mrc        {u_mrc/issued\[0\]$_DFF_PN0_}
}
set leaves [dict create]
set resets [dict create]
set scan_enables {}
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]] || ![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} continue
  set clock [[$inst findITerm CLK] getNet]
  if {[regexp {^clknet_leaf_\d+_(.*)$} [$clock getName] -> tree]} {
    dict set leaves $tree [$clock getName] $clock
  }
  dict set resets [lindex [split [$inst getName] /] 0] [[[$inst findITerm RESET_B] getNet] getName] \
    [[$inst findITerm RESET_B] getNet]
  lappend scan_enables [[$inst findITerm SCE] getNet]
}
set scan_enables [lsort -unique $scan_enables]

dict for {unit names} $register_names {
  set reference [inst_of [dict get $reference_registers $unit]]
  regexp {^clknet_leaf_\d+_(.*)$} [[[$reference findITerm CLK] getNet] getName] -> tree
  foreach name $names {
    set inst [inst_of $name]
    set clock [nearest_net $inst [dict values [dict get $leaves $tree]]]
    [$inst findITerm CLK] connect $clock
    set reset [nearest_net $inst [dict values [dict get $resets $unit]]]
    [$inst findITerm RESET_B] connect $reset
    set scan_enable [nearest_net $inst $scan_enables]
    [$inst findITerm SCE] connect $scan_enable
    lassign [center $inst] x y
    lassign [center [driver_of $clock]] cx cy
    puts [format "eco: %s on %s, %.0f um from its buffer, reset %s, scan enable %s" $name [$clock getName] \
      [ord::dbu_to_microns [expr {abs($cx - $x) + abs($cy - $y)}]] [$reset getName] [$scan_enable getName]]
  }
}

# Scan chains
#
# Each unit's four registers go into the chain of the nearest register of their domain, right
# after it, nearest first. The chain file of release 1.1 is written again with them. Its names
# keep the database's escapes, so its lines are split on spaces and never read as Tcl lists.
set chain_file [open $::env(ECO_START_CHAINS)]
set chain_header {}
set chain_records {}
foreach line [split [read $chain_file] \n] {
  if {[string match #* $line]} {
    lappend chain_header $line
  } elseif {$line ne ""} {
    lappend chain_records [split $line]
  }
}
close $chain_file

set domains {u_regs hclk u_cfg_tx_dsp hclk u_cfg_rx_dsp clk_dsp u_mrc clk_dsp}
dict for {unit names} $register_names {
  set group [lmap name $names {inst_of $name}]
  lassign [center [lindex $group 0]] x y
  set best ""
  foreach record $chain_records {
    if {[lindex $record 3] ne [dict get $domains $unit]} continue
    lassign [center [inst_of [lindex $record 2]]] cx cy
    set reach [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $reach < $best_reach} {
      set best $record
      set best_reach $reach
    }
  }
  set chain [lindex $best 0]
  set position [lindex $best 1]
  set previous [lindex $best 2]
  set domain [lindex $best 3]

  # The scan input that the previous register fed now takes the last new register
  set next ""
  foreach record $chain_records {
    if {[lindex $record 0] == $chain && [lindex $record 1] == $position + 1} {
      set next [lindex $record 2]
    }
  }
  if {$next eq ""} {
    utl::error FLW 72 "$previous ends chain $chain, and a new register at a chain's end is not handled"
  }
  set scan_in [[inst_of $next] findITerm SCD]
  set ordered {}
  set from [inst_of $previous]
  while {[llength $group]} {
    lassign [center $from] fx fy
    set group [lsort -command [list apply {{fx fy a b} {
      lassign [center $a] ax ay
      lassign [center $b] bx by
      expr {(abs($ax - $fx) + abs($ay - $fy)) - (abs($bx - $fx) + abs($by - $fy))}
    }} $fx $fy] $group]
    set from [lindex $group 0]
    lappend ordered $from
    set group [lrange $group 1 end]
  }
  set chain_net [$scan_in getNet]
  foreach inst $ordered {
    [$inst findITerm SCD] connect $chain_net
    set chain_net [[$inst findITerm Q] getNet]
  }
  move_pin $scan_in $chain_net

  set updated {}
  foreach record $chain_records {
    if {[lindex $record 0] == $chain && [lindex $record 1] > $position} {
      lset record 1 [expr {[lindex $record 1] + [llength $ordered]}]
    }
    lappend updated $record
    if {$record eq $best} {
      set index $position
      foreach inst $ordered {
        lappend updated [list $chain [incr index] [$inst getName] $domain]
      }
    }
  }
  set chain_records $updated
  puts "eco: $unit registers after $previous in chain $chain, from position [expr {$position + 1}]"
}
set chain_file [open $build/scan_chains.txt w]
foreach line $chain_header {
  puts $chain_file $line
}
foreach record $chain_records {
  puts $chain_file [join $record " "]
}
close $chain_file

# Routing
#
# The wires of every net that a new cell joins, or that lost a pin, are routed afresh.
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed_nets [$net getName] 1
    }
  }
}
foreach name [dict keys $changed_nets] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [llength $new_cells] cells added, [dict size $changed_nets] nets rerouted"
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
  utl::error FLW 73 "$violations routing violations, see $build/${output}_drc.rpt"
}
