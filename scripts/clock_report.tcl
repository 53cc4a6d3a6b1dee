set check clock_report
set script [info script]
set here [file dirname [file normalize $script]]
set self_test [list tests/cases/clock_report_bad {insertion .* over 595}]
source $here/flat_load.tcl

set clock_name [setting CHECK_CLOCK clk]
set insertion_limit 595.0
set spread_limit 100.0

# clocks are propagated even on an estimate, so that a database without a tree fails instead of passing on ideal clocks
set_propagated_clock [all_clocks]
sta::worst_slack -max

proc arrival {pin} {
    set time [get_property $pin arrival_max_rise]
    if {![string is double -strict $time]} {
        fail "no clock arrival at [get_full_name $pin]"
    }
    return $time
}

# arrivals at every sink of the clock, flops by level and SRAMs apart
set sinks {}
foreach pin [all_registers -clock [get_clocks $clock_name] -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master]} continue
    set name [get_full_name $cell]
    set level [string map {attn_tile spine} [scope_of $name]]
    set group [expr {$master eq "fakeram_256x64" ? "SRAMs" : "$level flops"}]
    dict lappend sinks $group [list $name [arrival $pin] $pin]
}
if {![dict exists $sinks SRAMs] || [dict size $sinks] != 6} {
    fail "expected flops in the spine and four partitions and SRAMs, found [join [dict keys $sinks] {, }]"
}

set all {}
dict for {group entries} $sinks {
    set times [lmap entry $entries { lindex $entry 1 }]
    lappend all {*}$times
    set early [lindex [lsort -real -index 1 $entries] 0]
    set late [lindex [lsort -real -index 1 $entries] end]
    puts [format "clocks: %s insertion, %s: %d sinks, %.1f ps (%s) to %.1f ps (%s) (%s)" $clock_name $group \
        [llength $entries] [lindex $early 1] [lindex $early 0] [lindex $late 1] [lindex $late 0] $label]
}
set earliest [tcl::mathfunc::min {*}$all]
set latest [tcl::mathfunc::max {*}$all]
set spread [expr {$latest - $earliest}]
puts [format "clocks: %s insertion at most %.1f ps (limit %.0f), spread %.1f ps (limit %.0f) over %d sinks (%s)" \
    $clock_name $latest $insertion_limit $spread $spread_limit [llength $all] $label]

# the other clocks count for insertion alone, since they are asynchronous to clk
foreach other [all_clocks] {
    set other_name [get_property $other name]
    if {$other_name eq $clock_name} continue
    set times [lmap pin [all_registers -clock $other -clock_pins] { arrival $pin }]
    if {![llength $times]} continue
    set other_latest [tcl::mathfunc::max {*}$times]
    puts [format "clocks: %s insertion, %d sinks, %.1f to %.1f ps (limit %.0f) (%s)" $other_name [llength $times] \
        [tcl::mathfunc::min {*}$times] $other_latest $insertion_limit $label]
    set latest [expr {max($latest, $other_latest)}]
}

# SRAM offset from its bank registers, planned 30 to 50 ps early for the SRAM's hold time
foreach entry [dict get $sinks SRAMs] {
    lassign $entry name time pin
    set cell [get_cells -of_objects $pin]
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    set inputs [lmap input $inputs { if {$input eq $pin} continue; set input }]
    set drivers {}
    foreach start [get_fanin -to $inputs -startpoints_only -flat] {
        if {[get_property $start is_register_clock]} {
            lappend drivers [arrival $start]
        }
    }
    if {![llength $drivers]} {
        fail "no register drives $name"
    }
    set mean [expr {[tcl::mathop::+ {*}$drivers] / [llength $drivers]}]
    set offset [expr {$time - $mean}]
    set plan [expr {$offset >= -50.0 && $offset <= -30.0 ? "within" : "outside"}]
    puts [format "clocks: SRAM offset %s: %.1f ps against %d driving registers, %s the plan's 30 to 50 ps early (%s)" \
        $name $offset [llength $drivers] $plan $label]
}

set failing {}
if {$latest > $insertion_limit} {
    lappend failing [format "insertion %.1f ps over %.0f" $latest $insertion_limit]
}
if {$spread > $spread_limit} {
    lappend failing [format "spread %.1f ps over %.0f" $spread $spread_limit]
}
if {[llength $failing]} {
    fail [join $failing ", "]
}
puts "PASS $check"
exit 0
