foreach name {MACRO_CLOCKS_RUN MACRO_CLOCKS_REPORT MACRO_CLOCKS_SDC} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
}
set root [file dirname [file dirname [file normalize [info script]]]]
set run [file normalize $::env(MACRO_CLOCKS_RUN)]
set report_file [file normalize $::env(MACRO_CLOCKS_REPORT)]
set sdc_files $::env(MACRO_CLOCKS_SDC)
set expected_pins 22
file delete $report_file

# inputs of the run's timing session
set session_script $run/timing/func/SS/sta.tcl
if {![file readable $session_script]} { error "cannot read $session_script" }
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
if {$run_sdc ne $sdc_files} { error "the run read the SDC files {$run_sdc}, but MACRO_CLOCKS_SDC gives {$sdc_files}" }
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

# a vertex's path iterator reads the arrivals as they stand, and only a search brings them up to date
sta::worst_slack_cmd max

proc ps {seconds} { expr {$seconds * 1e12} }

# {clocks seconds}: the latest rise at a clock pin, less the time of the clock edge it starts from
proc clock_arrival {pin} {
    set clocks {}
    set latest ""
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] -> clock mark kind]} continue
        if {$kind eq "ideal"} { error "[get_full_name $pin]: clock $clock is ideal, the sdc sets no propagated clock" }
        set time [expr {[$path arrival] - [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]}]
        if {$clock ni $clocks} { lappend clocks $clock }
        if {$latest eq "" || $time > $latest} { set latest $time }
    }
    $paths finish
    list $clocks $latest
}

# the timer applies a library's default_max_transition to output pins only, so it holds no limit for a
# macro clock pin without a max_transition of its own, and the limit is read from the liberty file here
proc liberty_slew_limit {file cell_name pin_name} {
    set channel [open $file]
    if {[string match *.gz $file]} { zlib push gunzip $channel }
    set text [read $channel]
    close $channel
    regsub -all {/\*.*?\*/} $text { } text
    regsub -all {\\\n} $text { } text

    set groups {}
    set unit 1ns
    set default ""
    set limit ""
    set found 0
    foreach statement [regexp -all -inline {[^;{}]*[;{}]} $text] {
        set body [string range $statement 0 end-1]
        switch -- [string index $statement end] {
            "\{" {
                if {![regexp {(\w+)\s*\(([^()]*)\)\s*$} $body -> kind names]} { error "$file: no group name in '[string trim $body]'" }
                lappend groups [list $kind [lmap name [split $names ,] { string trim $name " \t\n\"" }]]
            }
            "\}" {
                if {![llength $groups]} { error "$file: a group closes that never opened" }
                set groups [lrange $groups 0 end-1]
            }
            ";" {
                if {![regexp {(\w+)\s*:\s*("[^"]*"|[^:"]*)$} $body -> name value]} continue
                set value [string trim $value " \t\n\""]
                set kinds [lmap group $groups { lindex $group 0 }]
                if {$kinds eq "library" && $name eq "time_unit"} { set unit $value }
                if {$kinds eq "library" && $name eq "default_max_transition"} { set default $value }
                if {$kinds ne "library cell pin" || [lindex $groups 1 1] ne $cell_name || $pin_name ni [lindex $groups 2 1]} continue
                set found 1
                if {$name eq "max_transition"} { set limit $value }
            }
        }
    }
    if {[llength $groups]} { error "$file: [llength $groups] groups are never closed" }
    if {!$found} { error "$file: no pin $pin_name in cell $cell_name" }
    if {![regexp {^([0-9.]+)\s*(fs|ps|ns|us)$} $unit -> count scale]} { error "$file: time_unit '$unit' not understood" }
    if {$limit eq ""} { set limit $default }
    if {![string is double -strict $limit]} { error "$file: pin $cell_name/$pin_name has no max_transition and the library no default" }
    expr {$limit * $count * [dict get {fs 1e-15 ps 1e-12 ns 1e-9 us 1e-6} $scale]}
}

# macro clock pins
set macro_pins {}
foreach instance [sta::network_leaf_instances] {
    if {![[[sta::sta_to_db_inst $instance] getMaster] isBlock]} continue
    set cell [$instance liberty_cell]
    if {$cell eq "NULL"} { error "macro [get_full_name $instance] has no liberty view" }
    foreach pin [get_pins -of_objects $instance] {
        set port [$pin liberty_port]
        if {$port ne "NULL" && [get_property $port is_register_clock]} { dict set macro_pins [get_full_name $pin] $pin }
    }
}
if {[dict size $macro_pins] != $expected_pins} {
    error "found [dict size $macro_pins] macro clock pins, not $expected_pins: [lsort [dict keys $macro_pins]]"
}

# slew, arrival and limit of each pin
set rows {}
set limits {}
foreach name [lsort [dict keys $macro_pins]] {
    set pin [dict get $macro_pins $name]
    set instance [$pin instance]
    set cell [$instance liberty_cell]
    set vertex [lindex [$pin vertices] 0]
    set slew [expr {max([$vertex slew rise max], [$vertex slew fall max])}]
    lassign [clock_arrival $pin] clocks arrival
    if {$arrival eq ""} { error "$name has no clock arrival" }
    set file [get_property [$cell liberty_library] filename]
    set key [list $file [$cell name] [[$pin liberty_port] name]]
    if {![dict exists $limits $key]} { dict set limits $key [liberty_slew_limit {*}$key] }
    lappend rows [list $name [get_full_name $instance] [$cell name] [join $clocks ,] $slew $arrival [dict get $limits $key]]
}

# agreement with sign-off, on the slews it wrote for each register clock pin
set signoff_slew {}
set channel [open $run/timing/func/SS/sta.tsv]
while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] ne "register" || ![dict exists $macro_pins [lindex $fields 1]]} continue
    dict set signoff_slew [lindex $fields 1] [expr {max([lindex $fields 6], [lindex $fields 7]) * 1e-9}]
}
close $channel
set worst_difference 0.0
foreach row $rows {
    lassign $row name instance master clocks slew
    if {![dict exists $signoff_slew $name]} { error "$run/timing/func/SS/sta.tsv: no slew for $name" }
    set worst_difference [expr {max($worst_difference, abs([ps $slew] - [ps [dict get $signoff_slew $name]]))}]
}
if {$worst_difference > 0.5} { error "a macro clock pin slew is [format %.3f $worst_difference] ps from the sign-off slew, more than 0.5 ps" }

# registers on the same clocks, for comparison
set macro_clocks [lsort -unique [join [lmap row $rows { split [lindex $row 3] , }]]]
set register_arrivals {}
foreach pin [all_registers -clock_pins] {
    if {[dict exists $macro_pins [get_full_name $pin]]} continue
    lassign [clock_arrival $pin] clocks arrival
    foreach clock $clocks {
        if {$clock in $macro_clocks} { lappend register_arrivals $arrival; break }
    }
}

# the clock gate of each macro, where it has one: the first gate cell up the macro's clock net,
# through the tree's buffers and inverters
proc driver_of {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach candidate [$net getITerms] {
        if {[$candidate getIoType] eq "OUTPUT"} { return $candidate }
    }
    return ""
}
proc clock_gate_of {iterm} {
    set stages {}
    for {set step 0} {$step < 8} {incr step} {
        set driver [driver_of $iterm]
        if {$driver eq ""} { return [list "" $stages] }
        set instance [$driver getInst]
        set master [[$instance getMaster] getName]
        if {[string match ICG* $master]} { return [list $instance $stages] }
        if {![regexp {^(BUF|INV|CKINV|HB)} $master]} { return [list "" $stages] }
        lappend stages [$instance getName]
        set iterm [$instance findITerm A]
        if {$iterm eq "NULL"} { return [list "" $stages] }
    }
    return [list "" $stages]
}
proc microns {dbu} { expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]} }

set gate_rows {}
foreach row $rows {
    lassign $row name instance master clocks slew arrival
    set iterm [sta::sta_to_db_pin [dict get $macro_pins $name]]
    lassign [clock_gate_of $iterm] gate stages
    if {$gate eq ""} continue
    set gate_name [$gate getName]
    set clock_pin [get_pins $gate_name/CLK]
    set output_pin [get_pins $gate_name/GCLK]
    lassign [clock_arrival $clock_pin] gate_clocks gate_arrival
    if {$gate_arrival eq ""} { error "$gate_name/CLK has no clock arrival" }
    set output_vertex [lindex [$output_pin vertices] 0]
    set output_slew [expr {max([$output_vertex slew rise max], [$output_vertex slew fall max])}]
    set clock_vertex [lindex [$clock_pin vertices] 0]
    set input_slew [expr {max([$clock_vertex slew rise max], [$clock_vertex slew fall max])}]
    set gate_cell [[$gate getMaster] getName]
    set gate_file [get_property [[[get_cells $gate_name] liberty_cell] liberty_library] filename]
    foreach pin_name {GCLK CLK} {
        set key [list $gate_file $gate_cell $pin_name]
        if {![dict exists $limits $key]} { dict set limits $key [liberty_slew_limit {*}$key] }
    }
    set gate_box [[$gate findITerm GCLK] getBBox]
    set pin_box [$iterm getBBox]
    set distance [expr {[microns [expr {abs([$gate_box xCenter] - [$pin_box xCenter]) + abs([$gate_box yCenter] - [$pin_box yCenter])}]]}]
    lassign [$gate getLocation] gate_x gate_y
    lappend gate_rows [list $instance $gate_name $gate_cell [microns $gate_x] [microns $gate_y] $distance [llength $stages] \
                           $gate_arrival [expr {$arrival - $gate_arrival}] $input_slew [dict get $limits [list $gate_file $gate_cell CLK]] \
                           $output_slew [dict get $limits [list $gate_file $gate_cell GCLK]]]
}

# table
set lines [list "macro clock pins of $::env(MACRO_CLOCKS_RUN) at SS, times in ps" ""]
set format "%-26s %-16s %-6s %8s %8s %8s %8s"
lappend lines [format $format instance master clock slew arrival limit slack]
foreach row $rows {
    lassign $row name instance master clocks slew arrival limit
    lappend lines [format $format $instance $master $clocks [format %.2f [ps $slew]] [format %.2f [ps $arrival]] \
                       [format %.2f [ps $limit]] [format %+.2f [ps [expr {$limit - $slew}]]]]
}
lappend lines ""

if {[llength $gate_rows]} {
    lappend lines "clock gates of the macros: place of the cell (um), Manhattan distance from its output to the macro's clock pin (um),"
    lappend lines "buffers between them, arrival at the gate's clock pin, delay from there to the macro's pin, and the gate's slews"
    lappend lines "at its clock input and output against its own limits (ps)" ""
    set format "%-26s %-28s %-20s %8s %8s %6s %4s %8s %7s %7s %7s %7s %7s"
    lappend lines [format $format macro gate cell x y dist bufs arrival stage "in" limit out limit]
    foreach row $gate_rows {
        lassign $row instance gate_name gate_cell x y distance buffers gate_arrival stage input_slew input_limit output_slew output_limit
        lappend lines [format $format $instance $gate_name $gate_cell [format %.2f $x] [format %.2f $y] [format %.1f $distance] \
                           $buffers [format %.2f [ps $gate_arrival]] [format %.2f [ps $stage]] [format %.2f [ps $input_slew]] \
                           [format %.0f [ps $input_limit]] [format %.2f [ps $output_slew]] [format %.0f [ps $output_limit]]]
    }
    lappend lines ""
}

# summary
lassign [lindex [lsort -real -decreasing -index 4 $rows] 0] name instance master clocks slew arrival limit
set summary [list [format "worst slew: %.2f ps at %s, limit %.2f ps, slack %+.2f ps, %.3f ps from sign-off at most" \
                       [ps $slew] $instance [ps $limit] [ps [expr {$limit - $slew}]] $worst_difference]]
set groups {}
foreach row $rows { dict lappend groups [lindex $row 2] [lindex $row 5] }
dict set groups registers $register_arrivals
dict for {group arrivals} $groups {
    if {![llength $arrivals]} { error "no $group arrival on the clocks $macro_clocks" }
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    lappend summary [format "arrival of %s (%d): min %.2f ps, max %.2f ps, spread %.2f ps" \
                         $group [llength $arrivals] [ps $low] [ps $high] [ps [expr {$high - $low}]]]
}

if {[llength $gate_rows]} {
    set worst_input [tcl::mathfunc::min {*}[lmap row $gate_rows { expr {[lindex $row 10] - [lindex $row 9]} }]]
    set worst_output [tcl::mathfunc::min {*}[lmap row $gate_rows { expr {[lindex $row 12] - [lindex $row 11]} }]]
    set stages [lmap row $gate_rows { lindex $row 8 }]
    lappend summary [format "macro gates: %d of %d macros, stage delay %.2f to %.2f ps, least slack to the gates' slew limits %+.2f ps in, %+.2f ps out" \
                         [llength $gate_rows] [llength $rows] [ps [tcl::mathfunc::min {*}$stages]] [ps [tcl::mathfunc::max {*}$stages]] \
                         [ps $worst_input] [ps $worst_output]]
    set metadata_stages [lmap row $gate_rows { if {[string match *u_meta* [lindex $row 0]]} { lindex $row 8 } else continue }]
    if {[llength $metadata_stages]} {
        set largest [tcl::mathfunc::max {*}$metadata_stages]
        lappend summary [format "metadata gates on the loop's uncommon clock paths: stage delay up to %.2f ps, so at 5%% on each side up to %.2f ps of OCV a loop path" \
                             [ps $largest] [ps [expr {2 * 0.05 * $largest}]]]
    }
}

# with gates expected, every macro has its own and each gate keeps its slew limits
set gate_failure ""
if {[info exists ::env(MACRO_GATES)] && $::env(MACRO_GATES) ne ""} {
    set gate_names [lsort -unique [lmap row $gate_rows { lindex $row 1 }]]
    if {[llength $gate_names] != $::env(MACRO_GATES) || [llength $gate_rows] != [llength $rows]} {
        set gate_failure "[llength $gate_rows] macros behind [llength $gate_names] gates, not $::env(MACRO_GATES) macros behind a gate of their own"
    } elseif {[llength $gate_rows] && ($worst_input < 0 || $worst_output < 0)} {
        set gate_failure "a gate's slew is over its limit"
    }
    lappend summary [expr {$gate_failure eq "" ? "macro gates: PASS" : "macro gates: FAIL, $gate_failure"}]
}

# report
set channel [open $report_file w]
puts $channel [join [concat $lines $summary] \n]
close $channel
puts [join $summary \n]
if {$gate_failure ne ""} { error $gate_failure }
