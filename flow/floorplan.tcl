source [file join [file dirname [info script]] load.tcl]

read_technology
read_libraries slow
read_verilog $::env(NETLIST)
link_design wpq
read_sdc $::env(SDC)
set_wire_values

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc master_area {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# area with scan twins
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set name [$master getName]
  if {[regexp {^(DFFHQNx\d)(_ASAP7_75t_\w+)$} $name -> base suffix] && [dict exists $scan_flop_map $base]} {
    set master [$db findMaster [dict get $scan_flop_map $base]$suffix]
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
}

# outline
foreach lib [$db getLibs] {
  set site [$lib findSite asap7sc7p5t]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set core_needed [expr {($cell_area + $macro_area) / $target_utilization}]
set width_step [expr {$site_width * 8}]
set height_step [expr {$row_height * 2}]
set core_width [expr {round(sqrt($core_needed / $aspect_ratio) / $width_step) * $width_step}]
set die_height [expr {($core_width + 2 * $core_margin) * $aspect_ratio}]
set core_height [expr {round(($die_height - 2 * $core_margin) / $height_step) * $height_step}]

# the outline is frozen with the rtl, so later netlists keep the die
if {[info exists frozen_core]} {
  lassign $frozen_core core_width core_height
}
set core_lx $core_margin
set core_ly $core_margin
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
set die_ux [expr {$core_ux + $core_margin}]
set die_uy [expr {$core_uy + $core_margin}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, utilization %.3f" \
  $cell_area $macro_area $core_width $core_height \
  [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_ux $die_uy] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $platform_dir/openRoad/make_tracks.tcl

# macros by role
proc find_macro {pattern} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] macros match $pattern, expected exactly one"
  }
  return [lindex $found 0]
}

proc pair_macros {role bank_pair} {
  set macros {}
  foreach bank $bank_pair {
    if {[lindex $role 0] eq "meta"} {
      lappend macros [find_macro "u_bank${bank}\[./\]u_meta\[./\]u_macro$"]
    } else {
      lappend macros [find_macro "u_bank${bank}\[./\]u_data[lindex $role 1]\[./\]u_macro$"]
    }
  }
  return $macros
}

set wide_master [$db findMaster fakeram_256x128]
set macro_width [microns [$wide_master getWidth]]
set macro_height [microns [$wide_master getHeight]]

# pin channels
# the data pairs' channels stay under the least row width, so they get no rows and serve
# routing alone, and the width left over widens the metadata channels
set setback [expr {ceil($tier_setback_min / $site_width) * $site_width}]
if {[info exists channel_plan] && $channel_plan eq "equal"} {
  set data_channel [expr {floor(($core_width - 10 * $macro_width - 2 * $setback) / 5.0 / $site_width) * $site_width}]
  set meta_channel $data_channel
  if {$data_channel >= $least_row_width} {
    error [format "floorplan: %.2f um channels would hold rows without taps" $data_channel]
  }
} else {
  set meta_channel [expr {min($meta_channel_max, ($core_width - 10 * $macro_width - 3 * $data_channel - 2 * $setback) / 2.0)}]
  if {$meta_channel < $meta_channel_min} {
    error [format "floorplan: the tiers need %.2f um more core width" [expr {2 * ($meta_channel_min - $meta_channel)}]]
  }
}
set channels {}
foreach pair $north_tier {
  lappend channels [expr {[lindex $pair 0 0] eq "meta" ? $meta_channel : $data_channel}]
}
set tier_width [expr {10 * $macro_width + [tcl::mathop::+ {*}$channels]}]
set setback [expr {max($setback, floor(($core_width - $tier_width) / 2.0 / $site_width) * $site_width)}]
puts [format "floorplan: tier %.2f um, setback %.2f um, data channel %.2f um, metadata channel %.2f um" \
  $tier_width $setback $data_channel $meta_channel]

# two tiers of five face-to-face pairs
# place_macro moves each macro by up to half an M4 pitch to put its pins on tracks
# metadata macros turn their read data pins to the band, data macros their clock and
# address pins, which keeps every macro clock pin within reach of the band's rows
set north_y [expr {$core_uy - $macro_height}]
set south_y $core_ly
foreach {tier_name tier y} [list north $north_tier $north_y south $south_tier $south_y] {
  set x [expr {$core_lx + $setback}]
  foreach pair $tier channel $channels {
    set role [lindex $pair 0 0]
    lassign [dict get $orientations $tier_name $role] orient_left orient_right
    lassign [pair_macros [lindex $pair 0] [lindex $pair 1]] left right
    place_macro -macro_name [$left getName] -location [list $x $y] -orientation $orient_left
    set x [expr {$x + $macro_width + $channel}]
    place_macro -macro_name [$right getName] -location [list $x $y] -orientation $orient_right
    set x [expr {$x + $macro_width}]
  }
}

# index macros back to back below the north tier, by default below the metadata pairs
if {![info exists index_slot]} {
  set index_slot 1
}
set slot_right [lindex [pair_macros [lindex $north_tier $index_slot 0] [lindex $north_tier $index_slot 1]] 1]
set index_x [microns [[$slot_right getBBox] xMax]]
set index_master [$db findMaster fakeram7_256x32]
set index_width [microns [$index_master getWidth]]
set index_y [expr {$north_y - $macro_halo_y - $index_gap - [microns [$index_master getHeight]]}]
place_macro -macro_name [[find_macro {u_index[./]u_index0[./]u_macro$}] getName] \
  -location [list [expr {$index_x - $index_width}] $index_y] -orientation R0
place_macro -macro_name [[find_macro {u_index[./]u_index1[./]u_macro$}] getName] \
  -location [list $index_x $index_y] -orientation MY

# every macro inside the die and clear of the others
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
    lappend macros $inst
  }
}
set die [$block getDieArea]
foreach macro $macros {
  set box [$macro getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    error "floorplan: macro [$macro getName] leaves the die"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $macro && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && \
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "floorplan: macros [$macro getName] and [$other getName] overlap"
    }
  }
}

# rows and taps
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y -row_min_width $least_row_width

# pins
# host and dram pins stay beside the band, where M4 and M6 both lead straight in
set band [format "%.3f-%.3f" [expr {$south_y + $macro_height + $macro_halo_y}] [expr {$north_y - $macro_halo_y}]]
set_io_pin_constraint -region left:$band -pin_names [get_ports $west_pins]
set_io_pin_constraint -region right:$band -pin_names [get_ports $east_pins]
set south_ports [get_ports $south_pins]
set pin_step [expr {2 * [microns [[[$db getTech] findLayer [lindex $south_layers 0]] getPitch]]}]
set south_width [expr {max($south_span, [llength $south_ports] * $pin_step * 1.25)}]
set middle [expr {$die_ux / 2.0}]
set_io_pin_constraint -region [format "bottom:%.3f-%.3f" [expr {$middle - $south_width / 2}] \
  [expr {$middle + $south_width / 2}]] -pin_names $south_ports

# a drop-in grade takes the pin shapes of the 900 MHz floorplan as they stand
if {[info exists pin_plan_file]} {
  source $pin_plan_file
  if {$pin_plan_units != $dbu} {
    error "floorplan: the pin plan is in $pin_plan_units units a micron, the block in $dbu"
  }
  foreach {name layer_name x1 y1 x2 y2} $pin_plan {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "floorplan: the pin plan names $name, which the netlist does not have"
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [[$db getTech] findLayer $layer_name] $x1 $y1 $x2 $y2
    $bpin setPlacementStatus PLACED
  }
  foreach bterm [$block getBTerms] {
    if {[llength [$bterm getBPins]] == 0} {
      error "floorplan: port [$bterm getName] is not in the pin plan"
    }
  }
} elseif {[info exists pin_order_file]} {
  source [file join [file dirname [info script]] pin_order.tcl]
} else {
  place_pins -hor_layers $side_layers -ver_layers $south_layers
}

source [file join [file dirname [info script]] scan_swap.tcl]

save_stage 1_floorplan
