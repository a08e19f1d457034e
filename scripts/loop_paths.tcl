foreach name {LOOP_RUN LOOP_REPORT LOOP_SDC} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
}
set root [file dirname [file dirname [file normalize [info script]]]]
set run [file normalize $::env(LOOP_RUN)]
set report_file [file normalize $::env(LOOP_REPORT)]
set sdc_files $::env(LOOP_SDC)
file delete $report_file

# inputs of the run's timing session
set session_script $run/timing/func/SS/sta.tcl
set channel [open $session_script]
set session {}
foreach line [split [read $channel] \n] {
    if {[regexp {^set ::so::(\w+) \[list ?(.*)\]$} $line -> name words]} {
        dict set session $name $words
    } elseif {[regexp {^set ::so::(\w+) "(.*)"$} $line -> name word]} {
        dict set session $name $word
    }
}
close $channel
foreach name {libs sdc vars root} {
    if {![dict exists $session $name]} { error "$session_script: no ::so::$name" }
}

# the run may come from another clone, so its SDC files are compared by their path in the repository
set run_sdc [lmap file [dict get $session sdc] { string map [list [dict get $session root]/ {}] $file }]
if {$run_sdc ne $sdc_files} { error "the run read the SDC files {$run_sdc}, but LOOP_SDC gives {$sdc_files}" }
foreach file [concat [dict get $session libs] $run/layout/final.odb $run/parasitics/SS.spef \
                  [lmap file $sdc_files { file join $root $file }] /opt/signoff/sdc.tcl $run/timing/func/SS/sta.tsv] {
    if {![file readable $file]} { error "cannot read $file" }
}

# design
suppress_message STA 1212
foreach library [dict get $session libs] { read_liberty $library }
read_db $run/layout/final.odb

# the spef names its own hierarchy divider, and the timer must be set back to / afterwards
# or pin names such as u_macro/clk no longer resolve
proc read_parasitics {file} {
    set channel [open $file]
    while {[gets $channel line] >= 0 && ![regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {}
    close $channel
    if {![info exists divider]} { error "$file: no *DIVIDER line" }
    sta::set_path_divider $divider
    read_spef $file
    sta::set_path_divider /
}
read_parasitics $run/parasitics/SS.spef

# constraints of the functional mode
set ::clock_tree_built 1
foreach {name value} [dict get $session vars] {
    set ::$name $value
    set ::env($name) $value
}
cd $root
foreach file $sdc_files { uplevel #0 [list source $file] }
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1

# the parasitics are read again after the sdc, as in the run's session, because the arrivals that
# the sdc asks for fix each net's reduced model before the port loads are set
read_parasitics $run/parasitics/SS.spef
set_cmd_units -time ns -capacitance fF -resistance kohm

# worst path of each start
set addresses [get_pins {u_bank*.u_meta.u_macro/addr_in*}]
set starts [dict create \
    macro [get_pins {u_bank*.u_meta.u_macro/clk}] \
    probe [get_cells {u_walk.probe_ptr*}]]
foreach kind {macro probe} {
    set from [dict get $starts $kind]
    if {![llength $from] || ![llength $addresses]} { error "no $kind start or no metadata address pin in the layout" }
    set slacks [lmap end [find_timing_paths -path_delay max -from $from -to $addresses] { $end slack }]
    if {![llength $slacks]} { error "no $kind path to a metadata address pin" }
    dict set slack $kind [expr {[tcl::mathfunc::min {*}$slacks] * 1e9}]
}

# agreement with sign-off, on the worst path from any start into the address pins
set slacks [lmap end [find_timing_paths -path_delay max -to $addresses] { $end slack }]
if {![llength $slacks]} { error "no path to a metadata address pin" }
set session_worst [expr {[tcl::mathfunc::min {*}$slacks] * 1e9}]
set signoff_worst ""
set signoff_start ""
set channel [open $run/timing/func/SS/sta.tsv]
while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] ne "slack" || [lindex $fields 1] ne "max"} continue
    if {![regexp {^u_bank\d\.u_meta\.u_macro/addr_in\[\d+\]$} [lindex $fields 5]]} continue
    set value [lindex $fields 4]
    if {$signoff_worst eq "" || $value < $signoff_worst} {
        set signoff_worst $value
        set signoff_start [lindex $fields 6]
    }
}
close $channel
if {$signoff_worst eq ""} { error "$run/timing/func/SS/sta.tsv: no setup slack at a metadata address pin" }
set difference [expr {($session_worst - $signoff_worst) * 1000.0}]
puts [format "macro start: slack %+.3f ps" [expr {[dict get $slack macro] * 1000.0}]]
puts [format "probe pointer start: slack %+.3f ps" [expr {[dict get $slack probe] * 1000.0}]]
puts [format "any start: slack %+.3f ps, sign-off %+.3f ps from %s, %.3f ps apart" \
          [expr {$session_worst * 1000.0}] [expr {$signoff_worst * 1000.0}] $signoff_start [expr {abs($difference)}]]
if {abs($difference) > 0.5} { error "the worst address path is [format %.3f [expr {abs($difference)}]] ps from the sign-off slack, more than 0.5 ps" }

# report
set options {-path_delay max -format full_clock_expanded -fields {slew cap fanout input_pins} -digits 4}
report_checks -from [dict get $starts macro] -to $addresses {*}$options > $report_file
report_checks -from [dict get $starts probe] -to $addresses {*}$options >> $report_file
