source [file join [file dirname [info script]] load.tcl]

load_stage $flow_dir/1_floorplan.odb slow

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# the M7 straps take the first free track of a group of three and keep to that step,
# because the remaining track of each group is reserved for the bus over the block
set block [ord::get_db_block]
set core_lx [[$block getCoreArea] xMin]
set track_index 0
foreach x [lsort -integer -unique [[$block findTrackGrid [[ord::get_db_tech] findLayer $reserved_layer]] getGridX]] {
  if {$x > $core_lx && $track_index % $reserved_track_period == 1} {
    set m7_offset [expr {double($x - $core_lx) / [$block getDbUnitsPerMicron]}]
    break
  }
  incr track_index
}

# the M8 and M9 straps stand clear of the core edges, where the straps below them end,
# because a via at a strap's end lacks the enclosure that the rules ask for
proc centred_offset {span strap} {
  global top_strap_margin
  set width [dict get $strap -width]
  set pair [expr {2 * $width + [dict get $strap -spacing]}]
  set pitch [dict get $strap -pitch]
  set periods [expr {floor(($span - 2 * $top_strap_margin - $pair) / $pitch)}]
  return [expr {($span - $periods * $pitch - $pair) / 2.0 + $width / 2.0}]
}
set dbu [$block getDbUnitsPerMicron]
set m8_offset [centred_offset [expr {double([[$block getCoreArea] dy]) / $dbu}] $m8_strap]
set m9_offset [centred_offset [expr {double([[$block getCoreArea] dx]) / $dbu}] $m9_strap]

# core grid from the rails to M9
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 {*}$m5_strap
add_pdn_stripe -grid core -layer M6 {*}$m6_strap
add_pdn_stripe -grid core -layer M7 {*}$m7_strap -offset $m7_offset
add_pdn_stripe -grid core -layer M8 {*}$m8_strap -offset $m8_offset
add_pdn_stripe -grid core -layer M9 {*}$m9_strap -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# macro supply pins on M4 reach the M5 straps
define_pdn_grid -name macros -macro -cells {fakeram_256x128 fakeram7_256x32} -grid_over_boundary
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# reserved tracks for the bus over the block
# pdngen drops straps beside routing obstructions, so the tracks are blocked once the grid stands
set reserved [[ord::get_db_tech] findLayer $reserved_layer]
set track_grid [$block findTrackGrid $reserved]
set half_width [expr {[$reserved getWidth] / 2}]
set die_box [$block getDieArea]
set reserved_count 0
foreach x [lsort -integer -unique [$track_grid getGridX]] {
  if {$reserved_count % $reserved_track_period == 0} {
    odb::dbObstruction_create $block $reserved [expr {$x - $half_width}] [$die_box yMin] \
      [expr {$x + $half_width}] [$die_box yMax]
  }
  incr reserved_count
}

save_stage 2_pdn
