# targets of the specification that the sign-off command does not measure
set slvt_limit 0.35
set target_utilization 0.53
set utilization_tolerance 0.01
set top_signal_layer M7
set reserved_layer M7
set reserved_period 3
set clk_period [expr {[info exists ::env(CLK_PERIOD)] ? double($::env(CLK_PERIOD)) : 1111.0}]
set reg_clk_period 20000.0
set skew_limit [expr {0.05 * $clk_period}]

# the compact derivative starts at 65%
if {[info exists ::env(DERIVATIVE)] && $::env(DERIVATIVE) ne ""} {
  if {$::env(DERIVATIVE) ne "compact"} {
    puts "FAIL load: no targets for the derivative $::env(DERIVATIVE)"
    exit 1
  }
  set target_utilization 0.65
}

set failures 0
proc fail {check message} {
  global failures
  puts "FAIL $check: $message"
  incr failures
}
proc pass {check message} {
  puts "PASS $check: $message"
}

set checks {slvt utilization reserved layers clock gating}
if {[info exists ::env(CHECKS)]} {
  set checks $::env(CHECKS)
}

# the flow's settings give the kit's files alone, read apart so that no name of theirs
# replaces a target above
interp create settings_reader
settings_reader eval [list source $::env(SETTINGS)]
proc setting {name} {
  return [settings_reader eval [list set $name]]
}

read_lef [setting tech_lef]
foreach lef [concat [setting cell_lefs] [setting macro_lefs]] {
  read_lef $lef
}
set final_def $::env(FINAL_DEF)
if {![file readable $final_def]} {
  puts "FAIL load: no layout $final_def"
  exit 1
}
read_def $final_def
set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc physical_only {master} {
  return [expr {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP_PRE ENDCAP_POST} || \
    [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}]
}

# threshold voltage share
if {"slvt" in $checks} {
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [physical_only $master]} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  if {$cells == 0} {
    fail slvt "no standard cells in $final_def"
  } else {
    set message [format "%d of %d cells are SLVT (%.1f%%), limit %.0f%%" $slvt $cells \
      [expr {100.0 * $slvt / $cells}] [expr {100 * $slvt_limit}]]
    if {$slvt > $slvt_limit * $cells} {
      fail slvt $message
    } else {
      pass slvt $message
    }
  }
}

# utilization at the floorplan, standard cells and macros over the core, which is the die
# less the core margin, since rowless channels can leave the rows' extent at the band alone
if {"utilization" in $checks} {
  set floorplan_def $::env(FLOORPLAN_DEF)
  if {[catch {open $floorplan_def} stream]} {
    fail utilization "cannot read $floorplan_def"
  } else {
    set area 0.0
    set components 0
    set unknown {}
    set row_box {}
    set in_components 0
    set margin [expr {round([setting core_margin] * $dbu)}]
    while {[gets $stream line] >= 0} {
      if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> lx ly ux uy]} {
        set row_box [list [expr {$lx + $margin}] [expr {$ly + $margin}] [expr {$ux - $margin}] [expr {$uy - $margin}]]
      } elseif {[regexp {^COMPONENTS } $line]} {
        set in_components 1
      } elseif {[regexp {^END COMPONENTS} $line]} {
        break
      } elseif {$in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name]} {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
          lappend unknown $master_name
          continue
        }
        if {[physical_only $master]} {
          continue
        }
        incr components
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
      }
    }
    close $stream
    if {[llength $unknown] > 0} {
      fail utilization "[llength $unknown] components of $floorplan_def have no cell view, such as [lindex $unknown 0]"
    } elseif {$components == 0 || $row_box eq ""} {
      fail utilization "no components or die area in $floorplan_def"
    } else {
      lassign $row_box lx ly ux uy
      set core_area [expr {double($ux - $lx) * ($uy - $ly) / $dbu / $dbu}]
      set utilization [expr {$area / $core_area}]
      set message [format "%.2f%% at the floorplan (%.0f um2 of cells and macros over a core of %.0f um2), target %.0f%% within %.0f point" \
        [expr {100 * $utilization}] $area $core_area [expr {100 * $target_utilization}] [expr {100 * $utilization_tolerance}]]
      if {abs($utilization - $target_utilization) > $utilization_tolerance} {
        fail utilization $message
      } else {
        pass utilization $message
      }
    }
  }
}

# signal wires and vias by layer, and the reserved tracks, from the layout's text
proc shape_overlaps {x_min x_max} {
  global blocked_starts blocked_ends
  set index [lsearch -sorted -integer -bisect $blocked_starts [expr {$x_max - 1}]]
  return [expr {$index >= 0 && [lindex $blocked_ends $index] > $x_min}]
}

proc via_extent {name layer} {
  global tech block via_extents
  if {[dict exists $via_extents $name,$layer]} {
    return [dict get $via_extents $name,$layer]
  }
  set via [$tech findVia $name]
  if {$via eq "NULL"} {
    set via [$block findVia $name]
  }
  if {$via eq "NULL"} {
    dict set via_extents $name,$layer unknown
    return unknown
  }
  set extent {}
  foreach box [$via getBoxes] {
    if {[[$box getTechLayer] getName] eq $layer} {
      set extent [list [$box xMin] [$box xMax]]
    }
  }
  dict set via_extents $name,$layer [list [[$via getTopLayer] getRoutingLevel] $extent]
  return [dict get $via_extents $name,$layer]
}

if {"reserved" in $checks || "layers" in $checks} {
  set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
  set reserved [$tech findLayer $reserved_layer]
  set half_width [expr {[$reserved getWidth] / 2}]
  set die [$block getDieArea]

  # blockages over the whole die height, by track
  set tracks [lsort -integer -unique [[$block findTrackGrid $reserved] getGridX]]
  set blocked_boxes {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $reserved && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
      lappend blocked_boxes [list [$box xMin] [$box xMax]]
    }
  }
  set blocked_boxes [lsort -integer -index 0 $blocked_boxes]
  set blocked_starts [lmap box $blocked_boxes {lindex $box 0}]
  set blocked_ends [lmap box $blocked_boxes {lindex $box 1}]
  set blocked {}
  set index 0
  foreach track $tracks {
    if {[shape_overlaps [expr {$track - $half_width}] [expr {$track + $half_width}]]} {
      lappend blocked $index
    }
    incr index
  }

  set via_extents {}
  set in_nets 0
  set high_segments 0
  set high_vias 0
  set reserved_hits 0
  set unread {}
  set first_high ""
  set first_hit ""
  set net ""
  set stream [open $final_def]
  while {[gets $stream line] >= 0} {
    if {!$in_nets} {
      if {[regexp {^NETS } $line]} {
        set in_nets 1
      }
      continue
    }
    if {[regexp {^END NETS} $line]} {
      break
    }
    if {[regexp {^\s*-\s+(\S+)} $line -> net]} {
      continue
    }
    if {![regexp {^\s*(?:\+\s*ROUTED|NEW)\s+(\S+)\s+(.*)$} $line -> layer_name rest]} {
      continue
    }
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL" || [$layer getRoutingLevel] == 0} {
      lappend unread $line
      continue
    }
    regsub -all {\s+MASK\s+\d+} $rest "" rest
    regsub {\s*;\s*$} $rest "" rest
    regsub -all {\m(TAPER|TAPERRULE\s+\S+|STYLE\s+\d+)\M} $rest "" rest

    # points, an optional patch, an optional via
    set points {}
    set x ""
    set y ""
    set patch ""
    set via ""
    if {[regexp {RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)} $rest -> dx1 dy1 dx2 dy2]} {
      set patch [list $dx1 $dx2]
      regsub {RECT\s*\([^)]*\)} $rest "" rest
    }
    foreach {- px py} [regexp -all -inline {\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)} $rest] {
      set x [expr {$px eq "*" ? $x : $px}]
      set y [expr {$py eq "*" ? $y : $py}]
      lappend points [list $x $y]
    }
    regsub -all {\([^)]*\)} $rest "" leftover
    set leftover [string trim $leftover]
    if {[llength $points] == 0 || [llength $leftover] > 1} {
      lappend unread $line
      continue
    }
    set via $leftover

    if {[$layer getRoutingLevel] > $top_level} {
      incr high_segments
      if {$first_high eq ""} {
        set first_high "$net on $layer_name"
      }
    }
    set x_values [lmap point $points {lindex $point 0}]
    set x_min [tcl::mathfunc::min {*}$x_values]
    set x_max [tcl::mathfunc::max {*}$x_values]
    set shapes {}
    if {$layer_name eq $reserved_layer} {
      if {$patch ne ""} {
        lappend shapes [list [expr {$x_min + [lindex $patch 0]}] [expr {$x_min + [lindex $patch 1]}]]
      } elseif {[llength $points] > 1} {
        lappend shapes [list [expr {$x_min - $half_width}] [expr {$x_max + $half_width}]]
      }
    }
    if {$via ne ""} {
      set found [via_extent $via $reserved_layer]
      if {$found eq "unknown"} {
        lappend unread $line
        continue
      }
      lassign $found via_top extent
      if {$via_top > $top_level} {
        incr high_vias
        if {$first_high eq ""} {
          set first_high "$net by via $via"
        }
      }
      if {$extent ne ""} {
        set via_x [lindex $points end 0]
        lappend shapes [list [expr {$via_x + [lindex $extent 0]}] [expr {$via_x + [lindex $extent 1]}]]
      }
    }
    foreach shape $shapes {
      if {[shape_overlaps {*}$shape]} {
        incr reserved_hits
        if {$first_hit eq ""} {
          set first_hit $net
        }
      }
    }
  }
  close $stream

  # supply straps on the reserved layer
  set supply_hits 0
  foreach supply [$block getNets] {
    if {[$supply getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$supply getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $reserved && [shape_overlaps [$box xMin] [$box xMax]]} {
          incr supply_hits
        }
      }
    }
  }

  if {!$in_nets} {
    fail layers "no NETS section in $final_def"
    fail reserved "no NETS section in $final_def"
  } elseif {[llength $unread] > 0} {
    fail layers "[llength $unread] routing lines not understood, such as: [string trim [lindex $unread 0]]"
    fail reserved "[llength $unread] routing lines not understood"
  } else {
    if {"layers" in $checks} {
      set message "$high_segments signal wires and $high_vias vias above $top_signal_layer"
      if {$high_segments + $high_vias > 0} {
        fail layers "$message, the first on net $first_high"
      } else {
        pass layers "$message, signals route on M1 to $top_signal_layer"
      }
    }
    if {"reserved" in $checks} {
      set steps [lsort -unique -integer [lmap a [lrange $blocked 0 end-1] b [lrange $blocked 1 end] {expr {$b - $a}}]]
      set message [format "%d of %d %s tracks blocked over the die height at steps of %s, %d signal shapes and %d supply straps on them" \
        [llength $blocked] [llength $tracks] $reserved_layer [join $steps ,] $reserved_hits $supply_hits]
      if {[llength $blocked] == 0 || $steps ne $reserved_period || [lindex $blocked 0] >= $reserved_period || \
          [lindex $blocked end] < [llength $tracks] - $reserved_period} {
        fail reserved "$message, expected one track in $reserved_period across the whole width"
      } elseif {$reserved_hits + $supply_hits > 0} {
        fail reserved "$message, the first signal on net $first_hit"
      } else {
        pass reserved $message
      }
    }
  }
}

# registers by the gate, buffer or port that drives their clock
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [list port [[lindex [$net getBTerms] 0] getName]]
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return {open {}}
    }
    set master_name [[$driver getMaster] getName]
    if {[string match ICG* $master_name]} {
      return [list gate [$driver getName]]
    }
    if {![regexp {^(BUF|INV|HB|CKINV)} $master_name]} {
      return [list other $master_name]
    }
    set net [[$driver findITerm A] getNet]
  }
  return {open {}}
}

if {"gating" in $checks} {
  set flops 0
  set gated 0
  set gates {}
  set strange {}
  foreach inst [$block getInsts] {
    if {![regexp {^(SDFH|SDFL|DFF)} [[$inst getMaster] getName]]} {
      continue
    }
    incr flops
    lassign [clock_source $inst] kind name
    switch $kind {
      gate {
        incr gated
        dict set gates $name 1
      }
      port {}
      default {lappend strange "[$inst getName] ($kind $name)"}
    }
  }
  if {$flops == 0} {
    fail gating "no flops in $final_def"
  } elseif {[llength $strange] > 0} {
    fail gating "[llength $strange] flops have a clock from neither a port nor a clock gate, such as [lindex $strange 0]"
  } else {
    pass gating [format "%d of %d flops (%.1f%%) behind %d clock gates, measured without a target" \
      $gated $flops [expr {100.0 * $gated / $flops}] [dict size $gates]]
  }
}

# clock arrival at the slow corner with extracted parasitics, no derate
if {"clock" in $checks} {
  set spef $::env(SPEF)
  set platform_dir [setting platform_dir]
  set libraries {}
  foreach vt {L R SL} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      lappend libraries {*}[glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib*]
    }
  }
  lappend libraries {*}[setting macro_libs]
  if {[llength $libraries] != 17 || ![file readable $spef]} {
    fail clock "missing input: [llength $libraries] of 17 slow libraries, parasitics [expr {[file readable $spef] ? {found} : {missing}}]"
  } else {
    foreach library $libraries {
      read_liberty $library
    }
    create_clock -name clk -period $clk_period [get_ports clk]
    create_clock -name reg_clk -period $reg_clk_period [get_ports reg_clk]
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
    set_propagated_clock [all_clocks]
    read_spef $spef

    set flop_arrivals {}
    foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
      lappend flop_arrivals [get_property $pin arrival_max_rise]
    }
    set sram_arrivals {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        lappend sram_arrivals [get_property [get_pins [$inst getName]/clk] arrival_max_rise]
      }
    }
    set unknown [llength [lsearch -all -not -regexp [concat $flop_arrivals $sram_arrivals] {^-?[0-9.]+$}]]
    if {[llength $flop_arrivals] == 0 || [llength $sram_arrivals] != 22 || $unknown > 0} {
      fail clock "[llength $flop_arrivals] flop and [llength $sram_arrivals] SRAM clock pins of clk, $unknown without an arrival"
    } else {
      set summary {}
      foreach {group values} [list flops $flop_arrivals SRAMs $sram_arrivals all [concat $flop_arrivals $sram_arrivals]] {
        set low [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        dict set summary $group [list $low $mean $high [expr {$high - $low}] [llength $values]]
        puts [format "clock: clk at %5d %-5s insertion %.1f min, %.1f mean, %.1f max ps, skew %.1f ps" \
          [llength $values] $group $low $mean $high [expr {$high - $low}]]
      }
      lassign [dict get $summary all] low mean high skew
      set message [format "clk skew %.1f ps over flops and SRAM clock pins (flops %.1f, SRAMs %.1f), insertion delay %.1f to %.1f ps, limit %.1f ps (5%% of the period)" \
        $skew [lindex [dict get $summary flops] 3] [lindex [dict get $summary SRAMs] 3] $low $high $skew_limit]
      if {$skew > $skew_limit} {
        fail clock $message
      } else {
        pass clock $message
      }
    }
  }
}

if {$failures > 0} {
  puts "check_targets: $failures targets missed or not measured"
  exit 1
}
puts "check_targets: every target met ([join $checks {, }])"
