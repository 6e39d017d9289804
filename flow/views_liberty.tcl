# Timing model of the block at one corner (VIEW_CORNER), from the func view and that corner's extraction

source [file dirname [info script]]/common.tcl

set corner $::env(VIEW_CORNER)
set views $build/views
set corner_names {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}

set typ_libs [list ${cell_lib}_typ_1p20V_25C.lib]
foreach macro $macros {
  lappend typ_libs $kit/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib
}
dict set corner_libs typ $typ_libs

# One corner a session. The model takes its units and nominal conditions from the first library
# read, so with both corners loaded the fast model was labelled 1.08 V and 125 C.
set corners [list $corner]
read_db $build/$::env(FINAL).odb
read_libraries

# The clock ports are left without a driving cell, so that the model's clock latency starts at its
# pins and the driver that integration puts there is not counted twice.
set input [open $views/${design}_func.sdc]
set text [read $input]
close $input
set clock_ports {}
foreach {match port} [regexp -all -inline -line {^create_clock .*\[get_ports \{(\S+)\}\]$} $text] {
  lappend clock_ports $port
}
set lines {}
foreach line [split $text \n] {
  if {[regexp {^set_driving_cell .*\[get_ports \{(\S+)\}\]$} $line -> port] && $port in $clock_ports} continue
  lappend lines $line
}
set model_sdc $build/7_3_views/func_$corner.sdc
set output [open $model_sdc w]
puts $output [join $lines \n]
close $output
puts "clock ports without a driving cell: $clock_ports"

read_constraints $model_sdc
read_spef $views/${design}_$corner.spef

set library ${design}_[dict get $corner_names $corner]
set model $views/${design}_$corner.lib
write_timing_model -library_name $library -cell_name $design $model

# OpenSTA writes the supply ports as signal inputs. They become pg_pins at the corner's voltage, as
# in the memories' libraries, so that integration connects them as supplies.
set input [open $model]
set text [read $input]
close $input
regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> voltage
set supplies {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set type [$bterm getSigType]
  if {$type ni {POWER GROUND}} continue
  set name [$bterm getName]
  set pg_type [expr {$type eq "POWER" ? "primary_power" : "primary_ground"}]
  set pattern [format {\n    pin\("%s"\) \{[^\}]*\}\n} $name]
  set pg_pin [format "\n    pg_pin(\"%s\") {\n      pg_type : %s;\n      voltage_name : \"%s\";\n    }\n" $name $pg_type $name]
  if {[regsub $pattern $text $pg_pin text] != 1} {
    utl::error FLW 71 "$model: no pin $name to turn into a supply"
  }
  lappend supplies "  voltage_map($name, [expr {$type eq "POWER" ? $voltage : 0.0}]);"
}
regsub {(\n  nom_voltage[^\n]*\n)} $text "\\1[join $supplies \n]\n" text
set output [open $model w]
puts -nonewline $output $text
close $output
