source [file join [file dirname [info script]] .. flow load.tcl]
source [file join [file dirname [info script]] .. flow cap_limit.tcl]

# legs between the cells of the change and each spare group, measured on the routed A0 layout
# before the edit: placement estimates on M4 at the slow corner, each leg tried alone
read_technology
read_libraries {slow}
read_def $::env(BASE_DEF)
read_sdc $::env(SDC)
set_wire_values
set_wire_rc -signal -layer M4
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# net or load pin, and what it carries
set outgoing {
  _022093_ "ID bit 1 before the change"
  _022092_ "last term of ID bit 1"
  _021501_ "address 0x00 and access"
  _021502_ "address 0x00 and access, inverted"
  net15994 "lookup queue empty"
  _051005_ "ack_wait bit 3"
}
set returns {
  {u_reg_cdc.rdata\[1\]$_DFF_P_} D _022093_ "ID bit 1 after the change"
  _058463_ C2 _022092_ "last term of ID bit 1 with the ID term"
  rebuffer9673 A net15994 "lookup queue empty or acknowledgement first"
}
set groups {walk merge response}

proc free_spare {group master x y} {
  global block
  set best NULL
  foreach inst [$block getInsts] {
    if {![string match spare_${group}_* [$inst getName]] || [[$inst getMaster] getName] ne $master} {
      continue
    }
    set used 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {([$iterm isInputSignal] && $net ne "NULL" && [$net getName] ne "spare_${group}_low") ||
          ([$iterm isOutputSignal] && $net ne "NULL")} {
        set used 1
      }
    }
    if {$used} {
      continue
    }
    lassign [$inst getLocation] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc worst_slew {net} {
  set worst 0.0
  foreach pin [get_pins -of_objects [get_nets $net]] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

proc total_cap {net} {
  set file $::flow_dir/net.rpt
  report_net -digits 3 $net > $file
  set stream [open $file]
  set text [read $stream]
  close $stream
  regexp {Total capacitance: [0-9.]+-([0-9.]+)} $text match cap
  return $cap
}

proc driver_of {net} {
  foreach iterm [[$::block findNet $net] getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "a1_legs: no driver on $net"
}

set stream [open $::env(REPORT) w]
puts $stream [format "%-9s %-30s %-8s %-24s %-22s %6s %7s %7s %6s %6s %s" \
  leg net group driver spare length_um cap_ff cap_max slew_ps loads carries]

foreach {net carries} $outgoing {
  set driver [driver_of $net]
  set driver_cell [get_cells [[$driver getInst] getName]]
  set master [get_property $driver_cell ref_name]
  set cap_max [cap_limit $master [[$driver getMTerm] getName]]
  lassign [location [$driver getInst]] x y
  foreach group $groups {
    set spare [free_spare $group OR2x2_ASAP7_75t_L $x $y]
    set iterm [$spare findITerm A]
    set tie [$iterm getNet]
    $iterm disconnect
    $iterm connect [$block findNet $net]
    estimate_parasitics -placement
    lassign [location $spare] spare_x spare_y
    set length [expr {double(abs($spare_x - $x) + abs($spare_y - $y)) / $dbu}]
    set loads [llength [get_pins -of_objects [get_nets $net] -filter "direction == input"]]
    puts $stream [format "%-9s %-30s %-8s %-24s %-22s %6.1f %7.2f %7s %6.1f %6d %s" \
      outgoing $net $group "[get_full_name $driver_cell] $master" [$spare getName] $length [total_cap $net] \
      $cap_max [worst_slew $net] $loads $carries]
    $iterm disconnect
    $iterm connect $tie
  }
}

foreach {inst_name pin source carries} $returns {
  set load [[$block findInst $inst_name] findITerm $pin]
  set old [$load getNet]
  lassign [location [$load getInst]] x y
  foreach group $groups {
    set spare [free_spare $group OR2x2_ASAP7_75t_L $x $y]
    set input [$spare findITerm A]
    set tie [$input getNet]
    $input disconnect
    $input connect [$block findNet $source]
    set net [odb::dbNet_create $block a1_leg]
    [$spare findITerm Y] connect $net
    $load disconnect
    $load connect $net
    estimate_parasitics -placement
    lassign [location $spare] spare_x spare_y
    set length [expr {double(abs($spare_x - $x) + abs($spare_y - $y)) / $dbu}]
    set cap_max [cap_limit OR2x2_ASAP7_75t_L Y]
    puts $stream [format "%-9s %-30s %-8s %-24s %-22s %6.1f %7.2f %7s %6.1f %6d %s" \
      return [string map {\\ {}} $inst_name]/$pin $group "OR2x2 (spare)" [$spare getName] $length \
      [total_cap a1_leg] $cap_max [worst_slew a1_leg] 1 $carries]
    $load disconnect
    $load connect $old
    [$spare findITerm Y] disconnect
    odb::dbNet_destroy $net
    $input disconnect
    $input connect $tie
  }
}
close $stream
puts "a1_legs: written to $::env(REPORT)"
