foreach name {META_PATHS_RUN META_PATHS_REPORT META_PATHS_SDC} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
}
set root [file dirname [file dirname [file normalize [info script]]]]
set run [file normalize $::env(META_PATHS_RUN)]
set report_file [file normalize $::env(META_PATHS_REPORT)]
set sdc_files $::env(META_PATHS_SDC)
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
if {$run_sdc ne $sdc_files} { error "the run read the SDC files {$run_sdc}, but META_PATHS_SDC gives {$sdc_files}" }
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

set_cmd_units -time ns -capacitance fF -resistance kohm
set reserve_ps 48.0
if {[info exists ::env(META_PATHS_RESERVE)]} { set reserve_ps $::env(META_PATHS_RESERVE) }

# every path launched by the metadata read data, worst by endpoint
set starts [get_pins {u_bank*.u_meta.u_macro/clk}]
if {[llength $starts] != 4} { error "found [llength $starts] metadata macro clock pins, not 4" }
set paths [find_timing_paths -path_delay max -from $starts -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
if {![llength $paths]} { error "no path from the metadata macros" }

# endpoints by kind; the loop's are the metadata macros' own inputs
set kinds {
    loop          {^u_bank\d\.u_meta\.u_macro/}
    probe_ptr     {^u_walk\.probe_ptr}
    probe_valid   {^u_walk\.probe_valid}
    merge_take    {^u_walk\.merge_take}
    poison_flag   {^u_walk\.merge_poison}
    data_gate     {^u_bank\d\.u_data\d_gate\.}
    data_macro    {^u_bank\d\.u_data\d\.u_macro/}
}
set worst {}
set count {}
foreach path $paths {
    set end [get_full_name [$path pin]]
    set kind other
    foreach {name pattern} $kinds {
        if {[regexp $pattern $end]} { set kind $name; break }
    }
    set slack [expr {[$path slack] * 1e12}]
    dict incr count $kind
    if {![dict exists $worst $kind] || $slack < [lindex [dict get $worst $kind] 0]} {
        dict set worst $kind [list $slack $end]
    }
}
foreach name {loop probe_ptr probe_valid merge_take} {
    if {![dict exists $worst $name]} { error "no path from the metadata macros ends at $name" }
}

# table, against the reserve
set lines [list "paths launched by the metadata read data of $::env(META_PATHS_RUN), func mode at SS" \
               "" [format "%-12s %6s %10s  %s" endpoints paths "slack ps" "worst endpoint"]]
set failed 0
foreach name [concat [dict keys $kinds] other] {
    if {![dict exists $worst $name]} continue
    lassign [dict get $worst $name] slack end
    lappend lines [format "%-12s %6d %+10.2f  %s" $name [dict get $count $name] $slack $end]
    if {$slack < $reserve_ps} { set failed 1 }
}
set least [tcl::mathfunc::min {*}[lmap {name entry} $worst { lindex $entry 0 }]]
lappend lines "" [format "least slack %+.2f ps over %d endpoints, reserve %.0f ps: %s" $least [llength $paths] $reserve_ps \
                      [expr {$failed ? "MISSED" : "held"}]]

set channel [open $report_file w]
puts $channel [join $lines \n]
puts $channel ""
foreach name [concat [dict keys $kinds] other] {
    if {![dict exists $worst $name]} continue
    puts $channel "worst path to $name endpoints:"
    close $channel
    report_checks -path_delay max -from $starts -to [get_pins [lindex [dict get $worst $name] 1]] \
        -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $report_file
    set channel [open $report_file a]
}
close $channel
puts [join $lines \n]
if {$failed} { error "a path from the metadata read data keeps less than the $reserve_ps ps reserve" }
