#!/usr/bin/env tclsh
# usage: tclsh tests/cases/x_control_flop.tcl NETLIST OUTPUT

lassign $argv netlist output
set port hw_ready

if {[llength $argv] != 2 || [catch {open $netlist} stream]} {
  puts "x_control_flop: cannot read [lindex $argv 0]"
  exit 1
}

# cells, their pins and the driver of each net
set statement ""
while {[gets $stream line] >= 0} {
  if {$statement eq "" && ![regexp {^\s+[A-Za-z]\w*_ASAP7_75t_\w+\s} $line]} {
    continue
  }
  append statement $line " "
  if {![string match *\; [string trimright $line]]} {
    continue
  }
  if {[regexp {^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*;\s*$} $statement -> cell name body]} {
    set cell_of($name) $cell
    foreach {- pin net} [regexp -all -inline {\.(\w+)\(\s*(\\\S+|[^()\s]*)\s*\)} $body] {
      set net_of($name,$pin) $net
      if {$pin in {Y Q QN}} {
        set driver($net) $name
      }
    }
  }
  set statement ""
}
close $stream

# back from the port through buffers and inverters
set net $port
set flop ""
for {set depth 0} {$depth < 16 && [info exists driver($net)]} {incr depth} {
  set name $driver($net)
  if {[regexp {^(DFF|SDFH)} $cell_of($name)]} {
    set flop $name
    break
  }
  if {![regexp {^(BUF|INV|HB)} $cell_of($name)]} {
    break
  }
  set net $net_of($name,A)
}
if {$flop eq "" || ![info exists net_of($flop,QN)] || ![info exists net_of($flop,D)]} {
  puts "x_control_flop: no flop found behind $port"
  exit 1
}

# the flop takes its own output, so it never loads the reset value
set input [open $netlist]
set copy [open $output w]
set current ""
while {[gets $input line] >= 0} {
  if {[regexp {^\s+[A-Za-z]\w*_ASAP7_75t_\w+\s+(\\\S+|\S+)} $line -> name]} {
    set current $name
  }
  if {$current eq $flop} {
    regsub {\.D\([^()]*\)} $line ".D($net_of($flop,QN))" line
  }
  puts $copy $line
  if {[string match *\; [string trimright $line]]} {
    set current ""
  }
}
close $input
close $copy
puts "x_control_flop: $flop, which drives $port, takes its own output in $output"
