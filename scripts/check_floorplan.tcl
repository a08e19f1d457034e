# targets of the specification, held against one layout and the flow's settings
set target_utilization 0.53
set utilization_tolerance 0.01
set chain_count 12
set least_channel 14.0
set least_keepout 2.0
set least_keepout_x 1.0
set least_setback 3.0
set signal_layers M2-M7
set supply_layers {M8 M9}
set reserved_layer M7
set reserved_period 3
set tolerance 0.1

# the compact derivative: 65% at rtl freeze, every macro's clock and address pins toward the
# band, and the index pair anywhere below the north tier
set derivative [expr {[info exists ::env(DERIVATIVE)] ? $::env(DERIVATIVE) : ""}]
switch $derivative {
  "" {}
  compact {
    set target_utilization 0.65
  }
  default {
    puts "FAIL load: no targets for the derivative $derivative"
    exit 1
  }
}

set failures 0
proc fail {check message} {
  global failures
  puts "FAIL $check: $message"
  incr failures
}
proc pass {check message} {
  puts "pass $check: $message"
}

# the settings are read apart, so that their names cannot shadow the targets above
interp create settings_reader
foreach settings_file $::env(SETTINGS) {
  settings_reader eval [list source $settings_file]
}
proc setting {name} {
  return [settings_reader eval [list set $name]]
}
set checks $::env(CHECKS)
set def_file $::env(DEF)
foreach check $checks {
  if {$check ni {utilization keepouts pins macros chains layers}} {
    puts "FAIL load: there is no check named $check"
    exit 1
  }
}

read_lef [setting tech_lef]
foreach lef [concat [setting cell_lefs] [setting macro_lefs]] {
  read_lef $lef
}
if {![file exists $def_file]} {
  puts "FAIL load: no layout $def_file"
  exit 1
}
read_def $def_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
# the core as the floorplan drew it, since the database derives it from the rows, which a
# floorplan without rows in its channels leaves at the band alone
set margin [expr {round([setting core_margin] * $dbu)}]
set core [odb::Rect]
$core init [expr {[$die xMin] + $margin}] [expr {[$die yMin] + $margin}] [expr {[$die xMax] - $margin}] [expr {[$die yMax] - $margin}]

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc physical_only {master} {
  return [expr {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP_PRE ENDCAP_POST} || [string match TAPCELL* [$master getName]]}]
}

proc macros_of {master_name} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

# utilization at the floorplan
if {"utilization" in $checks} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![physical_only $master]} {
      set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set utilization [expr {$area / $core_area}]
  set message [format "%.2f%% of the core (%.0f of %.0f um2), target %.0f%% within %.0f points" \
    [expr {100 * $utilization}] $area $core_area [expr {100 * $target_utilization}] [expr {100 * $utilization_tolerance}]]
  if {abs($utilization - $target_utilization) > $utilization_tolerance} {
    fail utilization $message
  } else {
    pass utilization $message
  }
  set ratio [expr {double([$die dy]) / [$die dx]}]
  if {abs($ratio - 1.2) > 0.005} {
    fail utilization [format "the die is %.3f times as tall as wide, not 1.2" $ratio]
  }
  if {[setting target_utilization] != $target_utilization} {
    fail utilization "the floorplan settings aim at [setting target_utilization]"
  }
}

# keep-outs around the macros and rows beside them
if {"keepouts" in $checks} {
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set keepout [expr {round($least_keepout * $dbu)}]
  set keepout_x [expr {round($least_keepout_x * $dbu)}]
  set intruders 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
      set zone [$macro getBBox]
      if {[$box xMin] < [$zone xMax] + $keepout_x && [$box xMax] > [$zone xMin] - $keepout_x && \
          [$box yMin] < [$zone yMax] + $keepout && [$box yMax] > [$zone yMin] - $keepout} {
        if {[incr intruders] <= 5} {
          fail keepouts "[$inst getName] lies within the keep-out of [$macro getName]"
        }
      }
    }
  }
  set short_rows 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[um [$box dx]] >= $least_channel} {
      continue
    }
    foreach macro $macros {
      set zone [$macro getBBox]
      if {[$box yMin] < [$zone yMax] && [$box yMax] > [$zone yMin]} {
        if {[incr short_rows] <= 5} {
          fail keepouts [format "row %s is %.2f um wide beside %s, under %.0f um it has no tap" \
            [$row getName] [um [$box dx]] [$macro getName] $least_channel]
        }
        break
      }
    }
  }
  if {$intruders == 0 && $short_rows == 0} {
    pass keepouts "no cell within $least_keepout_x um beside or $least_keepout um above or below a macro, no row under $least_channel um beside one"
  } elseif {$intruders > 5 || $short_rows > 5} {
    fail keepouts "$intruders cells in keep-outs and $short_rows short rows in all"
  }
}

# pin sides
proc port_groups {} {
  return {
    west {hw_* lk_* rsp_*} {M4 M6}
    east {dw_* dr_*} {M4 M6}
    south {reg_* pwr_fail clk rst_n scan_* test_mode} {M5}
  }
}
if {"pins" in $checks} {
  set misplaced 0
  set counts {west 0 east 0 south 0}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set side ""
    foreach {group patterns layers} [port_groups] {
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          set side $group
          set allowed $layers
        }
      }
    }
    if {$side eq ""} {
      fail pins "port $name belongs to no edge"
      incr misplaced
      continue
    }
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
      fail pins "port $name has no pin"
      incr misplaced
      continue
    }
    foreach pin $pins {
      foreach box [$pin getBoxes] {
        set layer [[$box getTechLayer] getName]
        switch $side {
          west {set on_edge [expr {[$box xMin] == [$die xMin]}]}
          east {set on_edge [expr {[$box xMax] == [$die xMax]}]}
          south {
            set middle [expr {([$box xMin] + [$box xMax]) / 2.0}]
            set on_edge [expr {[$box yMin] == [$die yMin] && \
              $middle > [$die xMin] + 0.25 * [$die dx] && $middle < [$die xMin] + 0.75 * [$die dx]}]
          }
        }
        if {!$on_edge || $layer ni $allowed} {
          if {[incr misplaced] <= 10} {
            fail pins [format "port %s lies at (%.2f, %.2f) on %s, but belongs on the %s edge on %s" $name \
              [um [$box xMin]] [um [$box yMin]] $layer $side [join $allowed " or "]]
          }
        }
      }
    }
    dict incr counts $side
  }
  if {$misplaced == 0} {
    pass pins "[dict get $counts west] ports on the west edge, [dict get $counts east] on the east, [dict get $counts south] in the middle of the south edge"
  }
}

# macro tiers, pairs and orientation
proc pin_side {inst} {
  return [expr {[$inst getOrient] in {R0 MX} ? "west" : "east"}]
}
proc macro_role {inst} {
  set name [$inst getName]
  if {[regexp {u_bank(\d)[./]u_meta[./]u_macro$} $name -> bank]} {
    return [list meta $bank]
  }
  if {[regexp {u_bank(\d)[./]u_data(\d)[./]u_macro$} $name -> bank quarter]} {
    return [list data $quarter $bank]
  }
  return [list other]
}
if {"macros" in $checks} {
  set failures_before $failures
  set wide [macros_of fakeram_256x128]
  set index [macros_of fakeram7_256x32]
  if {[llength $wide] != 20 || [llength $index] != 2} {
    fail macros "[llength $wide] macros of 256x128 and [llength $index] of 256x32, expected 20 and 2"
  }
  set tiers {north {} south {}}
  foreach inst $wide {
    set box [$inst getBBox]
    if {abs([um [$box yMax]] - [um [$core yMax]]) <= $tolerance} {
      dict lappend tiers north $inst
      set facing_band [expr {[$inst getOrient] in {R0 MY}}]
    } elseif {abs([um [$box yMin]] - [um [$core yMin]]) <= $tolerance} {
      dict lappend tiers south $inst
      set facing_band [expr {[$inst getOrient] in {MX R180}}]
    } else {
      fail macros "[$inst getName] is flush with neither the north nor the south core edge"
      continue
    }
    if {$derivative eq "compact" && $facing_band} {
      fail macros "macro [$inst getName] is [$inst getOrient], its clock and address pins face away from the band"
    } elseif {$derivative eq "" && [lindex [macro_role $inst] 0] eq "meta" && !$facing_band} {
      fail macros "metadata macro [$inst getName] is [$inst getOrient], its read data pins face away from the band"
    }
  }
  set pairs {}
  foreach tier {north south} {
    set row [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} [dict get $tiers $tier]]
    if {[llength $row] != 10} {
      fail macros "the $tier tier holds [llength $row] macros, not 10"
      continue
    }
    set west_setback [um [expr {[[[lindex $row 0] getBBox] xMin] - [$core xMin]}]]
    set east_setback [um [expr {[$core xMax] - [[[lindex $row end] getBBox] xMax]}]]
    if {$west_setback < $least_setback || $east_setback < $least_setback} {
      fail macros [format "the %s tier stands %.2f um from the west and %.2f um from the east core edge, under %.0f um" \
        $tier $west_setback $east_setback $least_setback]
    }
    for {set i 0} {$i < 10} {incr i 2} {
      set left [lindex $row $i]
      set right [lindex $row [expr {$i + 1}]]
      if {[pin_side $left] ne "east" || [pin_side $right] ne "west"} {
        fail macros "[$left getName] and [$right getName] do not face each other across a pin channel"
      }
      set channel [um [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]]
      set rows_inside 0
      foreach row_item [$block getRows] {
        set box [$row_item getBBox]
        if {[$box xMin] >= [[$left getBBox] xMax] && [$box xMax] <= [[$right getBBox] xMin] && \
            [$box yMin] < [[$left getBBox] yMax] && [$box yMax] > [[$left getBBox] yMin]} {
          set rows_inside 1
        }
      }
      if {$rows_inside && $channel < $least_channel} {
        fail macros [format "the channel between %s and %s is %.2f um wide with rows" [$left getName] [$right getName] $channel]
      }
      lappend pairs [list $tier [expr {$i / 2}] $left $right $channel]
      if {$i > 0} {
        set previous [lindex $row [expr {$i - 1}]]
        if {[pin_side $previous] ne "west"} {
          fail macros "[$previous getName] and [$left getName] are not back to back"
        }
      }
    }
  }

  # metadata pairs in the middle of the north tier, data macros grouped by quarter
  set meta_slots {}
  set quarter_places {}
  foreach pair $pairs {
    lassign $pair tier slot left right channel
    set roles [list [macro_role $left] [macro_role $right]]
    set kinds [lsort -unique [list [lindex $roles 0 0] [lindex $roles 1 0]]]
    if {$kinds eq "meta"} {
      if {$tier ne "north"} {
        fail macros "metadata macros [$left getName] and [$right getName] stand in the south tier"
      }
      lappend meta_slots $slot
    } elseif {$kinds eq "data" && [lindex $roles 0 1] == [lindex $roles 1 1]} {
      dict lappend quarter_places [lindex $roles 0 1] [list $tier $slot]
    } else {
      fail macros "[$left getName] and [$right getName] form a pair of unlike roles"
    }
  }
  if {[lsort $meta_slots] ni {{1 2} {2 3}}} {
    fail macros "the metadata pairs stand at slots [lsort $meta_slots] of the north tier, not in its middle"
  }
  dict for {quarter places} $quarter_places {
    lassign [lsort $places] first second
    set together [expr {([lindex $first 0] eq [lindex $second 0] && abs([lindex $first 1] - [lindex $second 1]) == 1) || \
      ([lindex $first 0] ne [lindex $second 0] && [lindex $first 1] == [lindex $second 1])}]
    if {[llength $places] != 2 || !$together} {
      fail macros "the macros of line quarter $quarter stand apart: $places"
    }
  }

  # index macros in the band below the metadata pairs
  set meta_boxes {}
  foreach inst [dict get $tiers north] {
    if {[lindex [macro_role $inst] 0] eq "meta"} {
      lappend meta_boxes [$inst getBBox]
    }
  }
  if {[llength $meta_boxes] == 4} {
    set meta_west [tcl::mathfunc::min {*}[lmap box $meta_boxes {$box xMin}]]
    set meta_east [tcl::mathfunc::max {*}[lmap box $meta_boxes {$box xMax}]]
    set tier_bottom [[lindex $meta_boxes 0] yMin]
    foreach inst $index {
      set box [$inst getBBox]
      if {$derivative eq "compact"} {
        if {[$box yMax] > $tier_bottom || [um [expr {$tier_bottom - [$box yMax]}]] > 20.0} {
          fail macros "index macro [$inst getName] is not in the band just below the north tier"
        }
      } elseif {[$box xMin] < $meta_west || [$box xMax] > $meta_east || [$box yMax] > $tier_bottom || \
          [um [expr {$tier_bottom - [$box yMax]}]] > 20.0} {
        fail macros "index macro [$inst getName] is not in the band just below the metadata pairs"
      }
    }
  } else {
    fail macros "[llength $meta_boxes] metadata macros in the north tier, not 4"
  }
  if {$failures == $failures_before} {
    pass macros "two tiers of five face-to-face pairs, metadata pairs at slots [lsort $meta_slots] of the north tier, index macros below them"
  }
}

# scan chains
# buffers and inverters: one signal in, one signal out
proc passes_through {master} {
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    switch [$mterm getIoType] {
      INPUT {incr inputs}
      OUTPUT {incr outputs}
    }
  }
  return [expr {$inputs == 1 && $outputs == 1 && ![$master isBlock]}]
}
proc scan_loads {net} {
  set found {}
  set seen {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[passes_through [$inst getMaster]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } elseif {$pin eq "SI" || ($pin eq "D" && [string match DLL* [[$inst getMaster] getName]])} {
        lappend found [list cell $inst]
      }
    }
  }
  return $found
}
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [expr {[$driver findITerm CLK] ne "NULL" ? [$driver findITerm CLK] : [$driver findITerm A]}]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}
proc synchronizer {name} {
  foreach pattern [setting scan_skip_patterns] {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}
if {"chains" in $checks} {
  set failures_before $failures
  if {[setting scan_chains] != $chain_count} {
    fail chains "the scan settings ask for [setting scan_chains] chains"
  }
  set scan_flops {}
  set scan_enable [[$block findBTerm scan_en] getNet]
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match SDFH* $master_name]} {
      dict set scan_flops [$inst getName] 0
      if {[synchronizer [$inst getName]]} {
        fail chains "synchronizer flop [$inst getName] is a scan flop"
      }
      set enable [[$inst findITerm SE] getNet]
      set hops 0
      while {$enable ne "NULL" && $enable ne $scan_enable && $hops < 32} {
        set driver "NULL"
        foreach iterm [$enable getITerms] {
          if {[$iterm isOutputSignal] && [passes_through [[$iterm getInst] getMaster]]} {
            set driver [$iterm getInst]
          }
        }
        set enable [expr {$driver eq "NULL" ? "NULL" : [[$driver findITerm A] getNet]}]
        incr hops
      }
      if {$enable ne $scan_enable} {
        fail chains "the scan enable of [$inst getName] does not come from scan_en"
      }
    } elseif {[regexp {^(DFF|ASYNC_DFF|DH)} $master_name] && ![synchronizer [$inst getName]]} {
      fail chains "register [$inst getName] ($master_name) is neither a scan flop nor a synchronizer"
    }
  }
  set lengths {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      fail chains "scan_in\[$chain\] drives nothing"
      continue
    }
    set net [$port getNet]
    set length 0
    set previous ""
    set last "scan_in\[$chain\]"
    set ended 0
    while {!$ended} {
      set loads [scan_loads $net]
      if {[llength $loads] != 1} {
        fail chains "chain $chain forks or stops after $length flops at $last ([llength $loads] scan loads)"
        break
      }
      lassign [lindex $loads 0] kind item
      if {$kind eq "port"} {
        if {$item ne "scan_out\[$chain\]"} {
          fail chains "chain $chain ends at $item"
        }
        set ended 1
        break
      }
      set name [$item getName]
      if {[string match DLL* [[$item getMaster] getName]]} {
        set net [[$item findITerm Q] getNet]
        set previous "lockup"
        continue
      }
      if {![dict exists $scan_flops $name]} {
        fail chains "chain $chain passes $name, which is no scan flop"
        break
      }
      if {[dict get $scan_flops $name]} {
        fail chains "$name is on more than one chain"
        break
      }
      dict set scan_flops $name 1
      set root [clock_root $item]
      if {$previous ne "" && $previous ne "lockup" && $root ne $previous} {
        fail chains "chain $chain passes from $previous to $root at $name without a lockup latch"
      }
      set previous $root
      set last $name
      incr length
      set net [[$item findITerm QN] getNet]
    }
    lappend lengths $length
  }
  set unchained [llength [lsearch -all -exact [dict values $scan_flops] 0]]
  if {$unchained > 0} {
    fail chains "$unchained scan flops are on no chain"
  }
  if {[llength $lengths] == $chain_count} {
    set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
    if {$spread > 1} {
      fail chains "chain lengths $lengths differ by $spread flops"
    }
  }
  if {$failures == $failures_before} {
    pass chains "$chain_count chains of $lengths flops, synchronizers off the chains, scan_en on every scan enable"
  }
}

# routing layers, the reserved M7 tracks and the supply layers
if {"layers" in $checks} {
  set failures_before $failures
  if {[setting signal_layers] ne $signal_layers} {
    fail layers "signals route on [setting signal_layers], not $signal_layers"
  }
  if {[setting supply_layers] ne $supply_layers || [setting reserved_layer] ne $reserved_layer || \
      [setting reserved_track_period] != $reserved_period} {
    fail layers "the settings reserve [setting reserved_layer] tracks 1 in [setting reserved_track_period] and supply on [setting supply_layers]"
  }
  set top_level [[[ord::get_db_tech] findLayer [lindex [split $signal_layers -] 1]] getRoutingLevel]

  # signal wires, read from the layout's text since the database keeps them encoded
  set in_nets 0
  set high_wires 0
  set stream [open $def_file]
  while {[gets $stream line] >= 0} {
    if {[regexp {^NETS } $line]} {
      set in_nets 1
    } elseif {[regexp {^END NETS} $line]} {
      set in_nets 0
    } elseif {$in_nets && [regexp {(?:ROUTED|NEW) (M\d+)} $line -> layer]} {
      if {[[[ord::get_db_tech] findLayer $layer] getRoutingLevel] > $top_level} {
        incr high_wires
      }
    }
  }
  close $stream
  if {$high_wires > 0} {
    fail layers "$high_wires signal wires above [lindex [split $signal_layers -] 1]"
  }

  set reserved [[ord::get_db_tech] findLayer $reserved_layer]
  set tracks [lsort -integer -unique [[$block findTrackGrid $reserved] getGridX]]
  set half [expr {[$reserved getWidth] / 2}]
  set covered {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $reserved && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
      for {set x [expr {[$box xMin] + $half}]} {$x <= [$box xMax] - $half} {incr x} {
        set index [lsearch -sorted -integer $tracks $x]
        if {$index >= 0} {
          dict set covered $index 1
        }
      }
    }
  }
  set blocked [lsort -integer [dict keys $covered]]
  set gaps [lsort -unique [lmap a [lrange $blocked 0 end-1] b [lrange $blocked 1 end] {expr {$b - $a}}]]
  if {[llength $blocked] == 0 || $gaps ne $reserved_period || [lindex $blocked 0] >= $reserved_period || \
      [lindex $blocked end] < [llength $tracks] - $reserved_period} {
    fail layers "[llength $blocked] of [llength $tracks] $reserved_layer tracks are blocked over the die, steps $gaps"
  }
  set supply_hits 0
  set supply_seen {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          continue
        }
        set layer [[$box getTechLayer] getName]
        dict set supply_seen $layer 1
        if {$layer eq $reserved_layer} {
          foreach index $blocked {
            set x [lindex $tracks $index]
            if {[$box xMin] < $x + $half && [$box xMax] > $x - $half} {
              incr supply_hits
            }
          }
        }
      }
    }
  }
  if {$supply_hits > 0} {
    fail layers "$supply_hits supply wires lie on reserved $reserved_layer tracks"
  }
  foreach layer $supply_layers {
    if {![dict exists $supply_seen $layer]} {
      fail layers "no supply straps on $layer"
    }
  }
  if {$failures == $failures_before} {
    pass layers "signals within $signal_layers, [llength $blocked] of [llength $tracks] $reserved_layer tracks reserved, supplies on [lsort [dict keys $supply_seen]]"
  }
}

if {$failures > 0} {
  puts "check_floorplan: $failures faults in $def_file"
  exit 1
}
puts "check_floorplan: $def_file meets the floorplan and scan targets ([join $checks {, }])"
