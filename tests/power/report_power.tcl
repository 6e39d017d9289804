# Standard-cell power of hunza_div for one activity window, at the typical corner

set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_liberty $pdk/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib
}

read_verilog $::env(NETLIST)
link_design hunza_div
read_sdc constraints/func.sdc
if {$::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
}

# Activity from the simulation, one line per cell pin and per top-level net
set pin_activity [dict create]
set net_activity [dict create]
set handle [open $::env(ACTIVITY)]
foreach line [split [read -nonewline $handle] "\n"] {
  lassign [split $line " "] kind name density duty
  dict set ${kind}_activity $name [list $density $duty]
}
close $handle

set matched 0
foreach pin [get_pins -hierarchical *] {
  set name [get_full_name $pin]
  if {[dict exists $pin_activity $name]} {
    lassign [dict get $pin_activity $name] density duty
    set_power_activity -pins $pin -density $density -duty $duty
    incr matched
  }
}
puts "activity_pins [dict size $pin_activity] matched $matched"

set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {[dict exists $net_activity $name] && [lsearch -exact $clock_sources $name] < 0} {
    lassign [dict get $net_activity $name] density duty
    set_power_activity -input_ports $port -density $density -duty $duty
  }
}
report_activity_annotation

# Clock gates: what the power analysis takes for each gated clock
foreach gate [get_cells -hierarchical -filter "ref_name == sg13g2_lgcp_1"] {
  set pin [get_pins -of_objects $gate -filter "direction == output"]
  set activity [get_property $pin activity]
  puts [format "gated_clock %s density_per_ns %.6g duty %.4f origin %s" [get_full_name $pin] \
    [expr {[lindex $activity 0] * 1e-9}] [lindex $activity 1] [lindex $activity 2]]
}

# Clock pins as the power analysis takes them
set from_clock 0
set clock_pins [get_pins -hierarchical */CLK]
foreach pin $clock_pins {
  set activity [get_property $pin activity]
  puts "clock_pin [get_full_name $pin] [lindex $activity 0]"
  if {[lindex $activity 2] eq "clock"} {
    incr from_clock
  }
}
puts "clock_pins [llength $clock_pins] from_clock_definition $from_clock"

report_power -digits 6
