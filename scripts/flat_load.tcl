proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# files that a failing session leaves are removed
set ::scratch {}
proc fail {reason} {
    file delete {*}$::scratch
    puts "FAIL $::check: $reason"
    exit 1
}

# a warning of the link, a SPEF or the constraints leaves part of the design untimed, so it fails the session
proc quietly {what command} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $command} message]
    set text [sta::redirect_string_end]
    if {$failed} {
        fail "$what: $message"
    }
    set warnings [regexp -all -inline -line {^(?:Warning|Error).*$} $text]
    if {[llength $warnings]} {
        fail "$what: [llength $warnings] warnings, first: [lindex $warnings 0]"
    }
    return $text
}

proc scope_of {name} {
    foreach partition $::partitions {
        if {[string match $partition/* $name]} {
            return $partition
        }
    }
    return attn_tile
}

proc read_parasitics {files} {
    foreach {path file} $files {
        require_file $file
        if {$path eq ""} {
            quietly "read_spef $file" { read_spef $file }
        } else {
            quietly "read_spef -path $path $file" { read_spef -path $path $file }
        }
    }
}

proc require_file {path} {
    if {![file readable $path]} {
        fail "missing file $path"
    }
    return $path
}

# the self-test passes only if the bad case fails for the expected reason
proc run_self_test {script case expected} {
    set name [file rootname [file tail $script]]
    foreach {key value} [list CHECK_PART_DIR $case/attn_part CHECK_TILE_DIR $case/attn_tile CHECK_SDC_DIR $case \
                             CHECK_ESTIMATE 1 CHECK_MODE func CHECK_CORNER slow] {
        set ::env($key) $value
    }
    unset ::env(CHECK_SELF_TEST)
    catch {exec [info nameofexecutable] -no_init -exit $script 2>@1} output
    regsub {\nchild process exited abnormally$} $output {} output
    set last [lindex [split [string trimright $output] \n] end]
    if {![regexp "^FAIL $name\\S*: (.*)" $last -> reason]} {
        puts "FAIL $name --self-test: the bad case did not fail: $last"
        exit 1
    }
    if {![regexp $expected $reason]} {
        puts "FAIL $name --self-test: the bad case failed for another reason: $reason"
        exit 1
    }
    puts "PASS $name --self-test: the bad case failed on $reason"
    exit 0
}

if {[setting CHECK_SELF_TEST 0]} {
    run_self_test $script {*}$self_test
}

set part_dir [setting CHECK_PART_DIR build/signoff/attn_part]
set tile_dir [setting CHECK_TILE_DIR build/signoff/attn_tile]
set corner [setting CHECK_CORNER slow]
set mode [setting CHECK_MODE func]
set estimate [setting CHECK_ESTIMATE 0]
set partitions {u_part_sw u_part_nw u_part_se u_part_ne}
set label [expr {$estimate ? "estimate" : "final"}]

if {![dict exists {slow SS fast FF} $corner]} {
    fail "unknown corner $corner"
}
set kit_corner [dict get {slow SS fast FF} $corner]

# liberty
if {![info exists ::env(FLOW_HOME)]} {
    fail "FLOW_HOME is not set"
}
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
# the files of the platform's WC and BC lists, for the three flavors that the flow uses
set libs {}
foreach flavor {R L SL} {
    foreach stem {AO_%s_nldm_211120.lib.gz INVBUF_%s_nldm_220122.lib.gz OA_%s_nldm_211120.lib.gz
                  SIMPLE_%s_nldm_211120.lib.gz SEQ_%s_nldm_220123.lib} {
        lappend libs [require_file $lib_dir/asap7sc7p5t_[format $stem ${flavor}VT_$kit_corner]]
    }
}
# timing groups from output ports of a few kit cells, which the timer ignores
suppress_msg 1212
foreach lib $libs {
    read_liberty $lib
}
# the SRAM has a typical view only, so every figure that rests on it is an estimate
read_liberty [require_file $lib_dir/fakeram_256x64.lib]

# netlists
read_verilog [require_file $part_dir/layout/final.v]
read_verilog [require_file $tile_dir/layout/final.v]
quietly "link of attn_tile" { link_design attn_tile }
foreach partition $partitions {
    set cell [get_cells -quiet $partition]
    if {![llength $cell] || [get_property $cell ref_name] ne "attn_part"} {
        fail "$partition is not an attn_part instance in the tile netlist"
    }
    if {![llength [get_cells -quiet $partition/*]]} {
        fail "$partition has no cells, so the partition netlist was not linked into it"
    }
}

# parasitics
# Read under its instance path, a partition's SPEF left every net that
# crosses a partition pin without parasitics on either side: a read data
# output drove 0.6 fF in place of 26 fF inside and 11 fF in the tile. Those
# nets therefore move into the tile's file with both sides.
set part_spef $part_dir/parasitics/$kit_corner.spef
set tile_spef $tile_dir/parasitics/$kit_corner.spef
set present [llength [lmap file [list $part_spef $tile_spef] { if {[file exists $file]} { set file } else continue }]]
set parasitics [expr {$present > 0 || !$estimate}]
set spef_files {}
if {!$parasitics} {
    puts "parasitics: none, wires ideal ($label)"
} else {
    require_file $part_spef
    require_file $tile_spef
    set joined [file join [setting CHECK_LOG_DIR build/checks] joined_${kit_corner}_[pid]]
    file mkdir [file dirname $joined]
    set ::scratch [concat [list $joined.tile.spef] [lmap partition $partitions {set partition $joined.$partition.spef}]]
    if {[catch {exec python3 $here/spef_stitch.py --tile $tile_spef --part $part_spef \
                    --out-tile $joined.tile.spef --out-part $joined --instances {*}$partitions} message]} {
        if {![regexp -line {^FAIL (spef_stitch: .*)$} $message -> reason]} {
            set reason "spef_stitch: $message"
        }
        fail $reason
    }
    puts [lindex [split $message \n] end]
    foreach partition $partitions {
        lappend spef_files $partition $joined.$partition.spef
    }
    lappend spef_files "" $joined.tile.spef
    read_parasitics $spef_files
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set text [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
        || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
        fail "unparsed parasitic annotation report"
    }

    # A driver with a load beyond a partition pin that its network does not reach is counted apart from
    # one that misses a load on its own side. With the joined file both fail.
    set section ""
    set crossing {}
    set gaps {}
    set bare {}
    foreach line [split $text \n] {
        if {[regexp {^Found \d+ (partially )?unannotated} $line -> partly]} {
            set section [expr {$partly eq "" ? "none" : "partial"}]
        } elseif {$section eq "none" && [regexp {^ (\S.*)$} $line -> driver]} {
            lappend bare $driver
        } elseif {$section eq "partial" && [regexp {^ (\S.*)$} $line -> driver]} {
            set driver_scope [scope_of $driver]
        } elseif {$section eq "partial" && [regexp {^  (\S.*)$} $line -> load]} {
            if {[scope_of $load] ne $driver_scope} {
                dict set crossing $driver 1
            } else {
                dict set gaps $driver 1
            }
        }
    }
    set gaps [dict filter $gaps script {driver value} { expr {![dict exists $crossing $driver]} }]
    # A driver whose net has no load has no wire, and no SPEF names it: an unread input port, or an
    # output that nothing reads. Those are counted apart; any other driver without parasitics fails.
    set loadless 0
    set unread {}
    foreach driver $bare {
        set object [get_pins -quiet $driver]
        if {[llength $object]} {
            set net [get_nets -quiet -of_objects $object]
        } elseif {[llength [get_ports -quiet $driver]]} {
            set net [get_nets -quiet $driver]
        } else {
            fail "unparsed parasitic annotation report: no pin or port $driver"
        }
        set loads 0
        if {[llength $net] && $net ne "NULL"} {
            set loads [llength [get_pins -quiet -of_objects $net -filter "direction==input"]]
            incr loads [llength [get_ports -quiet -of_objects $net -filter "direction==output"]]
        }
        if {$loads == 0} {
            incr loadless
        } else {
            lappend unread $driver
        }
    }
    if {$loadless + [llength $unread] != $unannotated} {
        fail "unparsed parasitic annotation report: $unannotated unannotated drivers, [expr {$loadless + [llength $unread]}] listed"
    }
    set bare $unread
    set unannotated [llength $unread]
    puts "parasitics: [expr {[llength $spef_files] / 2}] SPEF files, crossing nets joined, $unannotated drivers unannotated besides\
        $loadless with no load, $partial partially, of which [dict size $crossing] at partition pins ($label)"
    if {[dict size $crossing] + [dict size $gaps] != $partial} {
        fail "unparsed parasitic annotation report: $partial partial drivers, [dict size $crossing] + [dict size $gaps] listed"
    }
    if {$unannotated > 0 || $partial > 0} {
        fail "the SPEF files leave $unannotated drivers unannotated (first [lindex $bare 0]) and $partial partly (first [lindex [dict keys [dict merge $crossing $gaps]] 0])"
    }
}

# constraints of the mode
set ::clock_tree_built [expr {!$estimate}]
set sdc [require_file [setting CHECK_SDC_DIR constraints]/attn_tile_$mode.sdc]
quietly "constraints $sdc" { source $sdc }
# fakeram_256x64 has a typical view only, so its delays are derated by 10% as sign-off does
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]
if {!$estimate} {
    set_propagated_clock [all_clocks]
}
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# the timer keeps the reduced nets from before set_load, so the parasitics are read again after the constraints
if {$parasitics} {
    read_parasitics $spef_files
    file delete {*}$::scratch
}
