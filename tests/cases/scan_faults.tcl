#!/usr/bin/env tclsh
# usage: tclsh tests/cases/scan_faults.tcl ROUTED_NETLIST OUTPUT_DIR

lassign $argv netlist output_dir
set swapped_flops {100 5000}
set enable_flop 3000

proc scan_flops {netlist} {
  set stream [open $netlist]
  set count 0
  set current ""
  set found {}
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s+SDFH\w+\s+(\\\S+|\S+)\s*\(} $line -> name]} {
      set current $name
      incr count
    }
    if {$current ne "" && [regexp {\.SI\(([^()]*)\)} $line -> net]} {
      dict set found $count [list $current $net]
    }
    if {[string match *\; [string trimright $line]]} {
      set current ""
    }
  }
  close $stream
  return $found
}

if {[llength $argv] != 2 || ![file readable $netlist]} {
  puts "scan_faults: cannot read [lindex $argv 0]"
  exit 1
}
file mkdir $output_dir
set flops [scan_flops $netlist]
foreach index [concat $swapped_flops $enable_flop] {
  if {![dict exists $flops $index]} {
    puts "scan_faults: the netlist has fewer than $index scan flops"
    exit 1
  }
}
lassign [dict get $flops [lindex $swapped_flops 0]] first_name first_net
lassign [dict get $flops [lindex $swapped_flops 1]] second_name second_net
set enable_name [lindex [dict get $flops $enable_flop] 0]
set new_input [dict create $first_name $second_net $second_name $first_net]

# two flops exchange scan inputs in one copy, one flop shifts with its scan enable low in the other

set input [open $netlist]
set swapped [open $output_dir/scan_swapped.v w]
set enable_low [open $output_dir/scan_enable_low.v w]
set current ""
while {[gets $input line] >= 0} {
  if {[regexp {^\s+SDFH\w+\s+(\\\S+|\S+)\s*\(} $line -> name]} {
    set current $name
  }
  set swapped_line $line
  set enable_line $line
  if {[dict exists $new_input $current]} {
    regsub {\.SI\([^()]*\)} $line ".SI([dict get $new_input $current])" swapped_line
  }
  if {$current eq $enable_name} {
    regsub {\.SE\([^()]*\)} $line {.SE(1'b0)} enable_line
  }
  puts $swapped $swapped_line
  puts $enable_low $enable_line
  if {[string match *\; [string trimright $line]]} {
    set current ""
  }
}
close $input
close $swapped
close $enable_low
puts "scan_faults: $first_name and $second_name exchange scan inputs in scan_swapped.v, $enable_name has its scan enable low in scan_enable_low.v"
