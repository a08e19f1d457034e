#!/usr/bin/env tclsh
# usage: tclsh tests/cases/route_above_m7.tcl ROUTED_DEF OUTPUT

lassign $argv layout output
if {[llength $argv] != 2 || [catch {open $layout} input]} {
  puts "route_above_m7: cannot read [lindex $argv 0]"
  exit 1
}
set copy [open $output w]
set track ""
set in_nets 0
set added ""
while {[gets $input line] >= 0} {
  puts $copy $line
  if {$track eq "" && [regexp {^\s*-\s+LAYER M7 RECT \(\s*(-?\d+)\s+-?\d+\s*\)\s*\(\s*(-?\d+)} $line -> x_min x_max]} {
    set track [expr {($x_min + $x_max) / 2}]
  } elseif {[regexp {^NETS } $line]} {
    set in_nets 1
  } elseif {$in_nets && $added eq "" && $track ne "" && \
      [regexp {^\s*\+\s*ROUTED\s+M\d+\s+\(\s*(-?\d+)\s+(-?\d+)} $line -> x y] && ![string match *\; [string trimright $line]]} {
    # one wire on M8 and one on a reserved M7 track, both on the first routed net
    puts $copy "      NEW M8 ( $x $y ) ( $x [expr {$y + 2000}] )"
    puts $copy "      NEW M7 ( $track $y ) ( $track [expr {$y + 2000}] )"
    set added "at ($x, $y), M7 track at x = $track"
  }
}
close $input
close $copy
if {$added eq ""} {
  puts "route_above_m7: found no reserved M7 track or no routed net in $layout"
  exit 1
}
puts "route_above_m7: an M8 wire and a reserved-track M7 wire added $added"
