# SDF of one corner from the extracted parasitics, and the cells that can reach the OCC probes:
# sta -exit tests/occ/write_sdf.tcl, with NETLIST, CORNER, SPEF, SDF and CONE set

source flow/hunza_div/setup.tcl

foreach lib [dict get $corner_libs $::env(CORNER)] {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design hunza_div

# Port drivers and loads
source constraints/environment.sdc

read_spef $::env(SPEF)
report_parasitic_annotation

write_sdf -divider . -digits 4 -no_timestamp $::env(SDF)
puts "SDF written: $::env(SDF)"

# Fan-in cone of the probes with test_mode at 1, as the bench holds it. The walk crosses every input of a flop,
# latch or clock gate and the enabled arcs of other cells, and stops at constant pins.
set_case_analysis 1 [get_ports test_mode]

set probes {u_clk_adc/g_gate.u_gate/u_cell u_clk_dsp/g_gate.u_gate/u_cell u_clk_hclk/u_mux/u_cell}
set todo [get_cells $probes]
if {[llength $todo] != [llength $probes]} {
  puts "probe cells not found: $probes"
  exit 1
}

set cone [dict create]
set ports [dict create]
while {[llength $todo] > 0} {
  set instance [lindex $todo end]
  set todo [lrange $todo 0 end-1]
  set name [get_full_name $instance]
  if {[dict exists $cone $name]} {
    continue
  }
  set cell [get_property $instance ref_name]
  dict set cone $name $cell
  set sequential [regexp {^sg13g2_(s?df|dl[hl]|s?lgcp)|^RM_} $cell]

  foreach pin [get_pins -of_objects $instance -filter "direction == input"] {
    if {[sta::pin_sim_logic_value $pin] in {0 1}} {
      continue
    }
    set vertex [lindex [$pin vertices] 0]
    set follow $sequential
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {![$edge is_disabled_constant]} {
        set follow 1
      }
    }
    $edges finish
    if {!$follow} {
      continue
    }

    set edges [$vertex in_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] ne "wire"} {
        continue
      }
      set driver [[$edge from] pin]
      if {[$driver is_top_level_port]} {
        dict set ports [get_full_name $driver] 1
      } else {
        lappend todo [$driver instance]
      }
    }
    $edges finish
  }
}

set handle [open $::env(CONE) w]
dict for {name cell} $cone {
  puts $handle "$name $cell"
}
close $handle
puts "cone: [dict size $cone] cells, ports [lsort [dict keys $ports]]"
