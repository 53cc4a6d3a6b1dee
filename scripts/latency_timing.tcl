set check latency_timing
set script [info script]
set here [file dirname [file normalize $script]]
set self_test [list tests/cases/latency_timing_bad {11 stages}]
source $here/flat_load.tcl

set requester [setting CHECK_REQUESTER u_part_sw]
set far_partition [setting CHECK_FAR_PARTITION u_part_ne]
# bank 0 lies in the partition's north-west corner, which the mirrored north-east copy turns to the tile's outer corner
set far_bank [setting CHECK_FAR_BANK 0]
set limit 10

proc require_cells {what cells {registers_only 1}} {
    set found {}
    foreach cell $cells {
        set name [get_full_name $cell]
        if {!$registers_only || [info exists ::register($name)]} {
            dict set found $name $cell
        }
    }
    if {![dict size $found]} {
        fail "no $what in the netlist"
    }
    return $found
}

# scan inputs and clock gate enables are left out, because the read data never passes them
proc next_stage {instances} {
    set outputs [get_pins -of_objects [dict values $instances] -filter "direction == output"]
    set found {}
    foreach pin [get_fanout -from $outputs -endpoints_only -flat -trace_arcs enabled] {
        if {[get_property $pin direction] ne "input"} continue
        set cell [get_cells -of_objects $pin]
        if {[get_property $pin lib_pin_name] in {SI SE} || [string match ICG* [get_property $cell ref_name]]} continue
        set name [get_full_name $cell]
        if {[dict exists $found $name]} {
            dict set found $name [list $cell [concat [lindex [dict get $found $name] 1] [list $pin]]]
        } else {
            dict set found $name [list $cell [list $pin]]
        }
    }
    return $found
}

# stages of the shortest register paths, each a dict of instance name to {instance data_pins}
proc trace {from to} {
    set layers [list [dict map {name cell} $from { list $cell {} }]]
    set seen [dict map {name cell} $from { list }]
    set reached {}
    while {![dict size $reached]} {
        if {[llength $layers] > $::limit + 2} {
            fail "no register path within [expr {$::limit + 2}] stages from [lindex [dict keys $from] 0] to [lindex [dict keys $to] 0]"
        }
        set layer {}
        dict for {name entry} [next_stage [dict map {name entry} [lindex $layers end] { lindex $entry 0 }]] {
            if {[dict exists $to $name]} {
                dict set reached $name $entry
            }
            if {[dict exists $seen $name]} continue
            dict set layer $name $entry
        }
        if {![dict size $layer] && ![dict size $reached]} {
            fail "the register path from [lindex [dict keys $from] 0] ends after [llength $layers] stages"
        }
        set seen [dict merge $seen $layer]
        lappend layers $layer
    }
    lset layers end $reached

    # keep only instances that feed the next stage
    for {set k [expr {[llength $layers] - 2}]} {$k >= 0} {incr k -1} {
        set pins [concat {*}[lmap {name entry} [lindex $layers [expr {$k + 1}]] { lindex $entry 1 }]]
        set feeding {}
        foreach pin [get_fanin -to $pins -startpoints_only -flat -trace_arcs enabled] {
            dict set feeding [get_full_name [get_cells -of_objects $pin]] 1
        }
        lset layers $k [dict filter [lindex $layers $k] script {name entry} { dict exists $feeding $name }]
    }
    return $layers
}

# stage registers, found by name
foreach cell [all_registers -cells] {
    set register([get_full_name $cell]) 1
}
set requests [require_cells "request registers in $requester" \
    [get_cells -quiet $requester/u_walker/req_*]]
set banks [require_cells "SRAMs of bank $far_bank in $far_partition" \
    [get_cells -quiet -filter "ref_name == fakeram_256x64" $far_partition/g_bank\\\[$far_bank\\\]*] 0]
puts "path: $requester request registers ([dict size $requests]) to bank $far_bank of $far_partition ([dict size $banks] SRAMs)"
set out_stages [trace $requests $banks]
set bank_stage [dict map {name entry} [lindex $out_stages end] { lindex $entry 0 }]

# each port back to its own lane operand register
set failing {}
foreach {port pattern} {key u_score/key_op* value u_value/v0_row*} {
    set lanes [require_cells "$port lane operand registers in $requester" [get_cells -quiet $requester/$pattern]]
    set back_stages [trace $bank_stage $lanes]
    set stages [concat $out_stages [lrange $back_stages 1 end]]

    # setup slack into each stage, from every register of the stage before
    for {set k 0} {$k < [llength $stages]} {incr k} {
        set stage [lindex $stages $k]
        set example [lindex [lsort [dict keys $stage]] 0]
        if {$k == 0} {
            puts [format "stage %2d %s: %4d registers, e.g. %s" $k $port [dict size $stage] $example]
            continue
        }
        set sources [lmap {name entry} [lindex $stages [expr {$k - 1}]] { lindex $entry 0 }]
        set sinks [concat {*}[lmap {name entry} $stage { lindex $entry 1 }]]
        set path [lindex [find_timing_paths -from $sources -to $sinks -path_delay max -group_path_count 1 -sort_by_slack] 0]
        if {$path eq ""} {
            fail "no timed path into stage $k of the $port port ($example)"
        }
        set slack [get_property $path slack]
        if {![string is double -strict $slack]} {
            fail "stage $k of the $port port ($example) has no setup slack: $slack"
        }
        # the SRAM has a typical view only, so a stage that starts or ends at it is an estimate
        set kind $label
        foreach cell [concat $sources [lmap {name entry} $stage { lindex $entry 0 }]] {
            if {[get_property $cell ref_name] eq "fakeram_256x64"} {
                set kind estimate
            }
        }
        puts [format "stage %2d %s: %4d registers, e.g. %s, setup slack %.1f ps (%s)" \
            $k $port [dict size $stage] $example $slack $kind]
        if {$slack < 0} {
            lappend failing "$port stage $k setup slack [format %.1f $slack] ps"
        }
    }

    set count [expr {[llength $stages] - 1}]
    puts "stages from request register to $port lane operand register: $count (limit $limit)"
    if {$count > $limit} {
        lappend failing "$count stages to the $port lanes"
    }
}

if {[llength $failing]} {
    fail [join $failing ", "]
}
puts "PASS $check"
exit 0
