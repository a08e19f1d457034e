set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

proc scan_skipped {name} {
  global scan_skip_patterns
  foreach pattern $scan_skip_patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# odb cannot swap masters with more pins, so each flop is made again under its own name
set swapped 0
set skipped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFFHQNx\d)(_ASAP7_75t_\w+)$} $master_name -> base suffix]} {
    continue
  }
  set name [$inst getName]
  if {[scan_skipped $name]} {
    incr skipped
    continue
  }
  set twin [$db findMaster [dict get $scan_flop_map $base]$suffix]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}
set left {}
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|ASYNC_DFF|DH|DL)} [[$inst getMaster] getName]] && ![scan_skipped [$inst getName]]} {
    lappend left [$inst getName]
  }
}
if {[llength $left] > 0} {
  error "scan: [llength $left] registers have no scan twin and are not synchronizers, such as [lindex $left 0]"
}
puts "scan: $swapped flops swapped to scan twins, $skipped synchronizer flops left off the chains"
