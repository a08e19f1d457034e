set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strip_height [expr {round($scan_strip_height * $dbu)}]
set core_ly [[$block getCoreArea] yMin]

# rows of strips, each strip's registers in x, every other strip the other way
proc serpentine {insts} {
  global strip_height core_ly
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set strip [expr {($y - $core_ly) / $strip_height}]
    lappend keyed [list $strip [expr {$strip % 2 ? -$x : $x}] $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# the clock gate behind a register, or its clock port when it has none
proc clock_branch {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || [$driver findITerm A] eq "NULL"} {
      return [expr {$driver eq "NULL" ? "" : [$driver getName]}]
    }
    set net [[$driver findITerm A] getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# neighbours on a chain share a clock branch where they can, so that shift paths need
# little hold padding: branches in serpentine order of their first register, and each
# branch's registers in serpentine order
proc chain_order {insts} {
  set branches {}
  foreach inst [serpentine $insts] {
    dict lappend branches [clock_branch $inst] $inst
  }
  set ordered {}
  dict for {branch members} $branches {
    lappend ordered {*}$members
  }
  return $ordered
}

# the clock port behind a register, through clock gates and buffers
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  error "scan: the clock of [$inst getName] comes from no port"
}

# scan flops by clock domain
set core_flops {}
set register_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  switch [clock_root $inst] {
    clk {lappend core_flops $inst}
    reg_clk {lappend register_flops $inst}
    default {error "scan: [$inst getName] is clocked by neither clk nor reg_clk"}
  }
}
set core_flops [chain_order $core_flops]
set register_flops [chain_order $register_flops]

# balanced lengths, the last chain keeping room for the register clock flops
set total [expr {[llength $core_flops] + [llength $register_flops]}]
set base [expr {$total / $scan_chains}]
set longer [expr {$total % $scan_chains}]
set chains {}
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set length [expr {$base + ($chain < $longer ? 1 : 0)}]
  if {$chain == $scan_chains - 1} {
    set length [expr {$length - [llength $register_flops]}]
  }
  lappend chains [lrange $core_flops $start [expr {$start + $length - 1}]]
  set start [expr {$start + $length}]
}

# a net left without loads loses its driver, and so on back to the tie cell
proc remove_dead_drivers {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        return
      }
      set driver [$iterm getInst]
    }
    set input "NULL"
    if {$driver ne "NULL"} {
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
          set input [$iterm getNet]
        }
      }
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    set net $input
  }
}

proc scan_output_net {inst} {
  global block
  set qn [$inst findITerm QN]
  set net [$qn getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_net_[$inst getId]"]
    $qn connect $net
  }
  return $net
}

# stitch
proc stitch {flops net} {
  foreach inst $flops {
    [$inst findITerm SI] connect $net
    set net [scan_output_net $inst]
  }
  return $net
}

# a latch on the clock of the flop before it
proc lockup {name previous net} {
  global block db lockup_cell
  set latch [odb::dbInst_create $block [$db findMaster $lockup_cell] $name]
  $latch setLocation {*}[$previous getLocation]
  $latch setPlacementStatus PLACED
  [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
  [$latch findITerm D] connect $net
  set output [odb::dbNet_create $block ${name}_q]
  [$latch findITerm Q] connect $output
  return $output
}

set lockups 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set flops [lindex $chains $chain]

  # the register clock flops sit inside the last chain, between two lockup latches that
  # each hold the bit of the launching clock for half a cycle; the chain starts and ends
  # on core flops, because the scan ports are timed on the core clock
  if {$chain == $scan_chains - 1 && [llength $register_flops] > 0} {
    set half [expr {[llength $flops] / 2}]
    set net [stitch [lrange $flops 0 [expr {$half - 1}]] [port_net "scan_in\[$chain\]"]]
    set net [lockup scan_lockup_core [lindex $flops [expr {$half - 1}]] $net]
    set net [stitch $register_flops $net]
    set net [lockup scan_lockup_register [lindex $register_flops end] $net]
    set net [stitch [lrange $flops $half end] $net]
    incr lockups 2
  } else {
    set net [stitch $flops [port_net "scan_in\[$chain\]"]]
  }

  # the scan output leaves its tie-low driver for the end of the chain
  set out [$block findBTerm "scan_out\[$chain\]"]
  set old [$out getNet]
  $out disconnect
  remove_dead_drivers $old
  $out connect $net
}

set lengths {}
foreach flops $chains {
  lappend lengths [llength $flops]
}
lset lengths end [expr {[lindex $lengths end] + [llength $register_flops]}]
puts "scan: $scan_chains chains of $lengths flops, [llength $register_flops] of them on reg_clk between $lockups lockup latches"
