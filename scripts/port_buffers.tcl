# distance of each port buffer from its pin in a placed or routed layout
source $::env(SETTINGS)
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set distances {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  if {[[$inst getMaster] getName] ne $port_buffer} {
    continue
  }
  set side {}
  foreach {name patterns} [list west $west_pins east $east_pins south $south_pins] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        set side $name
      }
    }
  }
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set cell [$inst getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set distance [expr {double(abs($pin_x - ([$cell xMin] + [$cell xMax]) / 2) + abs($pin_y - ([$cell yMin] + [$cell yMax]) / 2)) / $dbu}]
  dict lappend distances $side $distance
}
if {[dict size $distances] == 0} {
  puts "port_buffers: no port buffer ($port_buffer) in $::env(DEF)"
  exit 1
}
puts [format "%-6s %7s %10s %10s %10s" side buffers "median um" "90% um" "max um"]
foreach side [lsort [dict keys $distances]] {
  set sorted [lsort -real [dict get $distances $side]]
  set count [llength $sorted]
  puts [format "%-6s %7d %10.1f %10.1f %10.1f" $side $count [lindex $sorted [expr {$count / 2}]] \
    [lindex $sorted [expr {int(0.9 * ($count - 1))}]] [lindex $sorted end]]
}
