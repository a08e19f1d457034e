# the settings are read apart, so that their names cannot shadow the ones below
interp create settings_reader
settings_reader eval [list source $::env(SETTINGS)]
proc setting {name} {
  return [settings_reader eval [list set $name]]
}

set layout $::env(LAYOUT)
file delete -force $::env(REPORT)
if {![file exists $layout]} {
  puts "cell_classes: no layout $layout"
  exit 1
}
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  read_lef [setting tech_lef]
  foreach lef [concat [setting cell_lefs] [setting macro_lefs]] {
    read_lef $lef
  }
  read_def $layout
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set port_buffer [setting port_buffer]
set lockup_cell [setting lockup_cell]
set tap_cell [setting tap_cell]
set fill_patterns [setting fill_cells]
set spare_patterns {}
foreach group [dict keys [setting spare_groups]] {
  lappend spare_patterns spare_${group}_*
}

proc family {master} {
  set name [$master getName]
  if {[regexp {^(BUF|HB)} $name]} {
    return buffer
  }
  if {[regexp {^(INV|CKINV)} $name]} {
    return inverter
  }
  if {[regexp {^(SDFH|DFF|ASYNC_DFF|DH|DL)} $name]} {
    return register
  }
  return logic
}

# the repairs may move a cell to another threshold voltage
proc same_cell {master_name cell} {
  regsub {_[A-Z]+$} $master_name "" master_name
  regsub {_[A-Z]+$} $cell "" cell
  return [expr {$master_name eq $cell}]
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc signal_iterms {inst direction} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {($direction eq "input" && [$iterm isInputSignal]) ||
        ($direction eq "output" && [$iterm isOutputSignal])} {
      lappend found $iterm
    }
  }
  return $found
}

proc input_net {inst} {
  set iterm [lindex [signal_iterms $inst input] 0]
  return [expr {$iterm eq "" ? "NULL" : [$iterm getNet]}]
}

proc output_net {inst} {
  set iterm [lindex [signal_iterms $inst output] 0]
  return [expr {$iterm eq "" ? "NULL" : [$iterm getNet]}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

proc on_port {net} {
  return [expr {$net ne "NULL" && [llength [$net getBTerms]] > 0}]
}

# a net is a clock net where it reaches the clock pin of a register, gate or macro
proc drives_clock {net} {
  if {$net eq "NULL"} {
    return 0
  }
  if {[$net getSigType] eq "CLOCK"} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc is_hold_buffer {inst} {
  return [expr {[regexp {^hold\d+$} [$inst getName]] && [family [$inst getMaster]] eq "buffer"}]
}

proc is_repair_buffer {inst} {
  return [expr {[regexp {^(rebuffer|load_slew|split|wire|max_length|max_cap|fanout)\d+$} [$inst getName]] &&
    [family [$inst getMaster]] in {buffer inverter}}]
}

# the first net of a chain of hold and repair buffers, or repair inverter pairs, that ends in this net
proc chain_source {net} {
  set seen {}
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || [dict exists $seen $driver] ||
        !([is_hold_buffer $driver] || [is_repair_buffer $driver])} {
      break
    }
    dict set seen $driver 1
    set net [input_net $driver]
  }
  return $net
}

# hold and slew repair may put their buffers between an input port and its port buffer
proc is_port_buffer {inst} {
  global port_buffer
  if {![regexp {^(input|output)\d+$} [$inst getName]] || ![same_cell [[$inst getMaster] getName] $port_buffer]} {
    return 0
  }
  return [expr {[on_port [chain_source [input_net $inst]]] || [on_port [output_net $inst]]}]
}

# a chain of hold buffers is put down to the input port it starts from, else to what it
# ends at: an SRAM pin, an output port, a register or a scan input, in that order
proc hold_cause {inst} {
  set source [chain_source [input_net $inst]]
  if {[on_port $source]} {
    return "input ports"
  }
  set driver [expr {$source eq "NULL" ? "NULL" : [net_driver $source]}]
  if {$driver ne "NULL" && [is_port_buffer $driver]} {
    return "input ports"
  }
  set sinks {}
  set nets [list [output_net $inst]]
  set seen {}
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    if {[on_port $net]} {
      lappend sinks port
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[is_hold_buffer $load]} {
        lappend nets [output_net $load]
      } elseif {[[$load getMaster] isBlock]} {
        lappend sinks macro
      } elseif {[is_port_buffer $load]} {
        lappend sinks port
      } elseif {[[$iterm getMTerm] getName] eq "SI"} {
        lappend sinks scan
      } else {
        lappend sinks register
      }
    }
  }
  foreach {kind cause} {macro "SRAM pins" port "output ports" register "register to register" scan "scan shift"} {
    if {$kind in $sinks} {
      return $cause
    }
  }
  return ""
}

proc classify {inst} {
  global lockup_cell tap_cell fill_patterns spare_patterns
  set master [$inst getMaster]
  set name [$inst getName]
  set master_name [$master getName]
  set kind [family $master]

  # cells of the floorplan and the finish
  if {[$master isBlock]} {
    return "SRAM macros"
  }
  if {[$master getType] eq "CORE_WELLTAP" || [same_cell $master_name $tap_cell]} {
    return "taps and end caps"
  }
  if {[string match DECAP* $master_name]} {
    return "decap"
  }
  if {[$master getType] eq "CORE_SPACER" || [matches_any $master_name $fill_patterns]} {
    return "fill"
  }

  # cells that the flow's own scripts place
  if {[matches_any $name $spare_patterns]} {
    return "spare gates"
  }
  # the repairs may size a lockup latch up
  if {[string match scan_lockup_* $name] && [string match "[regsub {x[0-9p]+_.*$} $lockup_cell {}]x*" $master_name]} {
    return "scan lockup latches"
  }
  if {[regexp {^TIE(HI|LO)} $master_name]} {
    return "tie cells"
  }
  if {[string match ICG* $master_name]} {
    return "clock gates"
  }

  # buffers and logic of the repairs and the tree
  if {[is_port_buffer $inst]} {
    return "port buffers"
  }
  if {$kind in {buffer inverter} && ([regexp {^clk(buf|inv|load)} $name] || [drives_clock [output_net $inst]])} {
    return [expr {$kind eq "buffer" ? "clock tree buffers" : "clock tree inverters"}]
  }
  if {[is_hold_buffer $inst]} {
    set cause [hold_cause $inst]
    return [expr {$cause eq "" ? "" : "hold buffers, $cause"}]
  }
  if {[is_repair_buffer $inst]} {
    return "repair buffers and inverters"
  }
  if {[regexp {^(remap|clone)\d+$} $name] && $kind ne "register"} {
    return "repair logic"
  }

  # synthesis names: numbered cells and the registers and wrappers of the rtl
  if {[regexp {^_\d+_$} $name] || [string match u_* $name]} {
    return [expr {$kind eq "register" ? "registers from synthesis" : "logic from synthesis"}]
  }
  return ""
}

set order {
  "logic from synthesis" "registers from synthesis" "SRAM macros"
  "port buffers" "repair buffers and inverters" "repair logic"
  "hold buffers, input ports" "hold buffers, SRAM pins" "hold buffers, register to register"
  "hold buffers, scan shift" "hold buffers, output ports"
  "clock tree buffers" "clock tree inverters" "clock gates" "scan lockup latches"
  "spare gates" "tie cells" "taps and end caps" "fill" "decap"
}
foreach class $order {
  dict set counts $class 0
  dict set areas $class 0.0
}

set unknown {}
foreach inst [$block getInsts] {
  set class [classify $inst]
  if {$class eq ""} {
    lappend unknown "[$inst getName] ([[$inst getMaster] getName])"
    continue
  }
  set master [$inst getMaster]
  dict incr counts $class
  dict set areas $class [expr {[dict get $areas $class] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

if {[llength $unknown] > 0} {
  puts "cell_classes: [llength $unknown] instances of $layout fit no class, such as [join [lrange $unknown 0 4] {, }]"
  exit 1
}

set lines [list [format "%-36s %8s %12s" class count "area um2"]]
set total_count 0
set total_area 0.0
foreach class $order {
  set count [dict get $counts $class]
  set area [dict get $areas $class]
  lappend lines [format "%-36s %8d %12.1f" $class $count $area]
  incr total_count $count
  set total_area [expr {$total_area + $area}]
}
lappend lines [format "%-36s %8d %12.1f" "all instances" $total_count $total_area]
set stream [open $::env(REPORT) w]
puts $stream [join $lines \n]
close $stream
puts [join $lines \n]
puts "cell_classes: every instance of $layout has a class"
