set check flat_timing
set script [info script]
set here [file dirname [file normalize $script]]
set self_test [list tests/cases/flat_timing_bad {read_spef -path u_part_sw .* not found}]

# one session for each mode and corner, side by side on one thread each
if {![info exists ::env(CHECK_MODE)] && ![info exists ::env(CHECK_SELF_TEST)]} {
    set log_dir [file join [expr {[info exists ::env(CHECK_LOG_DIR)] ? $::env(CHECK_LOG_DIR) : "build/checks"}] flat_timing]
    file mkdir $log_dir
    set sessions {}
    foreach mode {func shift} {
        foreach corner {slow fast} {
            set ::env(CHECK_MODE) $mode
            set ::env(CHECK_CORNER) $corner
            set log $log_dir/${mode}_$corner.log
            file delete $log.status
            exec sh -c {"$0" -no_init -exit "$1" > "$2" 2>&1; echo $? > "$2.status"} \
                [info nameofexecutable] $script $log &
            lappend sessions $mode $corner $log
        }
    }

    set failures {}
    foreach {mode corner log} $sessions {
        while {![file exists $log.status]} {
            after 5000
        }
        set handle [open $log.status]
        set status [string trim [read $handle]]
        close $handle
        set handle [open $log]
        set output [read $handle]
        close $handle
        set last [lindex [split [string trimright $output] \n] end]
        foreach line [split $output \n] {
            if {[regexp {^(setup|hold|parasitics)[ :/]} $line]} {
                puts $line
            }
        }
        if {$status != 0 || ![regexp "^PASS $check/$mode/$corner\$" $last]} {
            if {![regexp {^FAIL \S+: (.*)} $last -> reason]} {
                set reason "the session ended without a verdict, see $log"
            }
            lappend failures "$mode/$corner: $reason"
        }
    }
    puts "note: paths through fakeram_256x64 rest on its typical view and are estimates, worst paths in $log_dir"
    if {[llength $failures]} {
        puts "FAIL $check: [join $failures {; }]"
        exit 1
    }
    puts "PASS $check"
    exit 0
}

source $here/flat_load.tcl
set check $check/$mode/$corner

set failing {}
foreach {kind side} {setup max hold min} {
    set worst [sta::worst_slack -$side]
    set total [sta::total_negative_slack -$side]
    set count [sta::endpoint_violation_count $side]
    if {![string is double -strict $worst] || ![string is double -strict $total]} {
        fail "no $kind slack was measured"
    }
    puts [format "%s/%s/%s: WNS %.1f ps, TNS %.1f ps, %d failing endpoints (%s)" \
        $kind $mode $corner $worst $total $count $label]
    if {$worst < 0} {
        lappend failing "$kind WNS [format %.1f $worst] ps"
    }
}

puts "note: paths through fakeram_256x64 rest on its typical view and are estimates"

# the worst path of each kind, for the log
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -format full_clock_expanded -digits 1

if {[llength $failing]} {
    fail [join $failing ", "]
}
puts "PASS $check"
# a passing session ended with an error of the shell after its last line, and status 1, until it exits here
exit 0
