foreach word $argv {
    if {![regexp {^(\w+)=(.*)$} $word -> key value]} {
        error "synth.tcl takes key=value words, not '$word'"
    }
    set $key $value
}
foreach key {out_dir file_list mirror_depth platform threads sdc} {
    if {![info exists $key]} { error "synth.tcl needs $key=..." }
}
set_thread_count $threads

# slow corner
set lib_dir $platform/lib/NLDM
foreach vt {LVT RVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}
read_liberty $lib_dir/fakeram_256x128.lib $lib_dir/fakeram7_256x32.lib

# wires of the process
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef $platform/lef/fakeram7_256x32.lef
flow_source $platform/setRC.tcl

# cells the flow must not use
# every flop needs a scan twin (DFFHQN becomes SDFH), and scan cells and clock gates come
# only from the scan step and the rtl, because a gate inferred here would tie its test enable low
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQNx1* DHL* DLL*}

# flops in LVT only
set_dont_use {DFFHQN*_ASAP7_75t_R DFFHQN*_ASAP7_75t_SL}

# registers stay as written, under their own names
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set sources {}
set list [open $file_list]
foreach line [split [read $list] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} { lappend sources $line }
}
close $list
read_rtl -top wpq -parameter MIRROR_DEPTH=$mirror_depth $sources

read_sdc -read_dir /opt/signoff $sdc

# five percent of late derate beyond the sign-off one, for what placement loses
set_timing_derate -late 1.10 -cell_delay
set_timing_derate -late 1.10 -net_delay

# a revision is built like the base: like=FILE names the base's operator choices, so that
# unchanged logic keeps its form and the routed base can be proved against the new netlist
set like_args {}
if {[info exists like] && $like ne ""} {
    set like_args [list -like $like]
}
synthesize -effort high -stages $out_dir/stages {*}$like_args
report_choices > $out_dir/choices.txt
write_netlist $out_dir/wpq.v
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt

# threshold voltage share, with SLVT held to 35% of the cells
set counts [dict create LVT 0 RVT 0 SLVT 0]
set netlist [open $out_dir/wpq.v]
foreach line [split [read $netlist] \n] {
    if {[regexp {^\s+\S+_ASAP7_75t_(L|R|SL)\s} $line -> suffix]} {
        dict incr counts [dict get {L LVT R RVT SL SLVT} $suffix]
    }
}
close $netlist
set total 0
dict for {vt count} $counts { incr total $count }
set share [open $out_dir/vt_share.txt w]
puts $share "cells $total"
dict for {vt count} $counts {
    puts $share [format "%-5s %7d %6.1f%%" $vt $count [expr {100.0 * $count / $total}]]
}
close $share
if {[dict get $counts SLVT] > 0.35 * $total} {
    error "SLVT cells are [dict get $counts SLVT] of $total, over 35%"
}
