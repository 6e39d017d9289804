# Constraints of one mode (VIEW_MODE) on the hand-off netlist, written to stand alone

source [file dirname [info script]]/common.tcl

set mode $::env(VIEW_MODE)
set views $build/views

# The slow corner alone, where setup and the port budgets are signed off
set corners {slow}
read_db $build/$::env(FINAL).odb
read_libraries
set ::clock_tree_built 1
read_constraints constraints/$mode.sdc
read_spef $views/${design}_slow.spef

# Port budgets count from the mean clock arrival at the registers, which the constraints give as a
# register's clock pin through the sign-off helper. The view carries numbers instead, so that it
# reads without the helper: an input delay grows by the mean arrival of its clock, and an output
# delay shrinks by it.
set raw $build/7_3_views/$mode.sdc
write_sdc -no_timestamp -digits 4 $raw

set arrivals {}
set lines {}
set input [open $raw]
while {[gets $input line] >= 0} {
  if {[regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] (.*) -reference_pin \[get_pins \{[^\}]*\}\] (.*)$} \
      $line -> direction delay clock options ports]} {
    if {![dict exists $arrivals $clock]} {
      dict set arrivals $clock [mean_clock_arrival $clock]
    }
    set shift [dict get $arrivals $clock]
    if {$direction eq "output"} {
      set shift [expr {-$shift}]
    }
    set line [format {set_%s_delay %.4f -clock [get_clocks {%s}] %s %s} $direction [expr {$delay + $shift}] $clock \
      $options $ports]
  }
  if {[string match *-reference_pin* $line]} {
    utl::error FLW 70 "$raw: a port delay that the view cannot resolve: $line"
  }
  lappend lines $line
}
close $input

set view $views/${design}_$mode.sdc
set output [open $view w]
puts $output "# $design, $mode mode, on the hand-off netlist with propagated clocks"
puts $output "# Port delays count from the mean clock arrival at the registers at slow_1p08V_125C:"
dict for {clock arrival} $arrivals {
  puts $output [format "#   %-8s %.4f ns" $clock $arrival]
}
puts $output [join $lines \n]
close $output
puts "wrote $view, [dict size $arrivals] clocks with port delays resolved"
