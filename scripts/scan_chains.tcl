#!/usr/bin/env tclsh
# usage: tclsh scripts/scan_chains.tcl NETLIST INCLUDE REPORT

lassign $argv netlist include report
set chain_count 12
set output_pins {Y Q QN GCLK CON SN}

set failures 0
proc fail {message} {
  global failures
  puts "FAIL scan: $message"
  incr failures
}

if {[llength $argv] != 3} {
  puts "usage: tclsh scan_chains.tcl NETLIST INCLUDE REPORT"
  exit 2
}
if {[catch {open $netlist} stream]} {
  puts "FAIL scan: cannot read $netlist"
  exit 1
}

# instances and their pins
set statement ""
set instances 0
while {[gets $stream line] >= 0} {
  if {$statement eq "" && ![regexp {^\s+[A-Za-z]\w*_ASAP7_75t_\w+\s} $line]} {
    continue
  }
  append statement $line " "
  if {![string match *\; [string trimright $line]]} {
    continue
  }
  if {![regexp {^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*;\s*$} $statement -> cell name body]} {
    fail "unparsed statement: [string range $statement 0 80]"
    set statement ""
    continue
  }
  set statement ""
  incr instances
  set cell_of($name) $cell
  foreach {- pin net} [regexp -all -inline {\.(\w+)\(\s*(\\\S+|[^()\s]*)\s*\)} $body] {
    if {$net eq ""} {
      continue
    }
    set net_of($name,$pin) $net
    if {$pin ni $output_pins} {
      lappend loads($net) [list $name $pin]
    }
  }
}
close $stream
if {$instances == 0} {
  fail "no cells in $netlist"
}

proc kind {cell} {
  switch -glob $cell {
    SDFH* {return flop}
    DLL* - DHL* {return latch}
    INV* - CKINV* {return inverter}
    BUF* - HB* {return buffer}
  }
  return other
}

# next scan element behind a net, through buffers and inverters
proc scan_loads {net} {
  global loads cell_of net_of
  set found {}
  set pending [list [list $net 0]]
  set seen {}
  while {[llength $pending] > 0} {
    set pending [lassign $pending item]
    lassign $item net inversions
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    if {[regexp {^scan_out\[(\d+)\]$} $net -> index]} {
      lappend found [list port $index $inversions]
    }
    if {![info exists loads($net)]} {
      continue
    }
    foreach load $loads($net) {
      lassign $load name pin
      set kind [kind $cell_of($name)]
      if {$kind eq "flop" && $pin eq "SI"} {
        lappend found [list flop $name $inversions]
      } elseif {$kind eq "latch" && $pin eq "D"} {
        lappend found [list latch $name $inversions]
      } elseif {$kind in {buffer inverter} && [info exists net_of($name,Y)]} {
        lappend pending [list $net_of($name,Y) [expr {$inversions + ($kind eq "inverter")}]]
      }
    }
  }
  return $found
}

# trace
set lengths {}
set polarities {}
set flops_on_chains {}
set total_inversions {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net "scan_in\[$chain\]"
  set length 0
  set inversions 0
  set latches {}
  set last $net
  while {1} {
    set found [scan_loads $net]
    if {[llength $found] != 1} {
      fail "chain $chain forks or stops after $length flops at $last ([llength $found] scan loads)"
      break
    }
    lassign [lindex $found 0] kind item path_inversions
    incr inversions $path_inversions
    if {$kind eq "port"} {
      if {$item != $chain} {
        fail "chain $chain ends at scan_out\[$item\]"
      }
      break
    }
    if {$kind eq "latch"} {
      lappend latches $item
      set net $net_of($item,Q)
      set last $item
      continue
    }
    if {[dict exists $flops_on_chains $item]} {
      fail "$item is reached twice, the second time by chain $chain"
      break
    }
    dict set flops_on_chains $item $chain
    incr length
    incr inversions
    set last $item
    if {![info exists net_of($item,QN)]} {
      fail "chain $chain stops at $item, whose QN is open"
      break
    }
    set net $net_of($item,QN)
  }
  lappend lengths $length
  lappend polarities [expr {$inversions % 2}]
  lappend total_inversions $inversions
  set latches_of($chain) $latches
}

# every scan flop on one chain
set scan_flops 0
set unchained {}
foreach name [array names cell_of] {
  if {[kind $cell_of($name)] eq "flop"} {
    incr scan_flops
    if {![dict exists $flops_on_chains $name]} {
      lappend unchained $name
    }
  }
}
if {[llength $unchained] > 0} {
  fail "[llength $unchained] of $scan_flops scan flops are on no chain, such as [lindex $unchained 0]"
}
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
if {$spread > 1} {
  fail "chain lengths $lengths differ by $spread flops"
}

# parameters for the testbench
set stream [open $include w]
puts $stream "localparam int CHAIN_COUNT = $chain_count;"
puts $stream "localparam int CHAIN_LENGTH \[CHAIN_COUNT\] = '{[join $lengths {, }]};"
puts $stream "localparam bit CHAIN_INVERTS \[CHAIN_COUNT\] = '{[join $polarities {, }]};"
close $stream

set stream [open $report w]
puts $stream [format "%-6s %7s %11s %9s  %s" chain flops inversions polarity latches]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  puts $stream [format "%-6d %7d %11d %9s  %s" $chain [lindex $lengths $chain] \
    [lindex $total_inversions $chain] [expr {[lindex $polarities $chain] ? "inverted" : "true"}] \
    [join $latches_of($chain) " "]]
}
puts $stream "scan flops $scan_flops, on chains [dict size $flops_on_chains], length spread $spread"
close $stream

if {$failures > 0} {
  puts "scan_chains: $failures faults in $netlist"
  exit 1
}
puts "scan_chains: $chain_count chains of $lengths flops, all $scan_flops scan flops chained, spread $spread"
