# Early clock-to-output arcs for one corner's timing view of a hardened level
#
# write_timing_model gives each output one rising_edge arc, from the late
# (setup) path: the latest register behind the port, with the late derates
# (cells 1.05, the SRAM's typical view 1.10). A top that times hold through
# that view takes the latest clock-to-output as the earliest and passes hold
# that flat timing misses: the first routed tile read -25.1 ps of hold at
# the read data ports through the view, and flat timing -72.4 ps on the same
# ports (tile-route-2).
#
# This session reads the partition as generate_abstract does, with the same
# single corner, and finds for each output the early arrival (earliest
# register, early derates) beside the late one, rise and fall apart. It then
# adds to each output of the view a second rising_edge arc whose delay
# tables are the late arc's less that difference. A timer takes the larger
# arc for setup and the smaller for hold, so setup through the view is
# unchanged, and hold reads the early path at the port's load in the SDC.
# The transitions of the second arc are the late arc's.
#
# A timer merges two arcs that have the same pins, type and condition, and
# takes an arc without a condition for a default that case analysis on any
# conditioned arc switches off. Each of the two arcs therefore gets a
# condition that always holds, on a pin of its own: the late arc on the
# first clock, the early arc on the first scalar input that is not a clock. In
# OpenSTA this gave the late value for setup and the early one for hold,
# with and without case analysis on reset or scan enable.
#
# Run with CORNERS set to one corner, after do-generate_abstract for it.

source $::env(SCRIPTS_DIR)/load.tcl
set stem [expr {[info exists ::env(ABSTRACT_SOURCE)] && $::env(ABSTRACT_SOURCE) ne "" ? \
  $::env(ABSTRACT_SOURCE) : "6_final"}]
lassign [find_sdc_file $stem.odb] design_stage sdc_file
load_design $stem.odb [file tail $sdc_file]
if {$design_stage >= 6 && [file exists $::env(RESULTS_DIR)/$stem.spef]} {
  read_spef $::env(RESULTS_DIR)/$stem.spef
} elseif {$design_stage >= 3} {
  estimate_parasitics -placement
}
if {$design_stage >= 4} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  utl::error FLW 960 "part_view_min.tcl needs one corner, not '$corner'"
}
set lib_file $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
if {![file exists $lib_file]} {
  utl::error FLW 961 "no view $lib_file"
}

# pins of the two conditions
set data_inputs [lmap port [all_inputs -no_clocks] {get_full_name $port}]
set clock_pins [lsort [lmap port [all_inputs] {
  set name [get_full_name $port]
  expr {$name in $data_inputs ? [continue] : $name}}]]
set other_pins [lsort [lmap port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  expr {[string first "\[" $name] < 0 ? $name : [continue]}}]]
if {![llength $clock_pins] || ![llength $other_pins]} {
  utl::error FLW 966 "conditions need a clock input and a scalar input: '$clock_pins', '[lindex $other_pins 0]'"
}
set late_condition "[lindex $clock_pins 0] | ![lindex $clock_pins 0]"
set early_condition "[lindex $other_pins 0] | ![lindex $other_pins 0]"
puts "view: conditions '$late_condition' (late) and '$early_condition' (early)"

# arrival of the worst path of one kind at a port, in ps
proc port_arrival {port rf kind} {
  set pin [sta::get_port_pin $port]
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex $rf $kind]
  if {$path eq "NULL"} {
    return {}
  }
  return [expr {[$path arrival] * 1e12}]
}

# late less early arrival, rise and fall, of each clocked output
sta::worst_slack -max
set offsets {}
foreach port [all_outputs] {
  set name [get_full_name $port]
  set values {}
  foreach rf {rise fall} {
    set late [port_arrival $port $rf max]
    set early [port_arrival $port $rf min]
    if {$late eq {} || $early eq {}} {
      set values {}
      break
    }
    if {$early > $late + 0.001} {
      utl::error FLW 962 "$name $rf: early arrival $early ps after late $late ps"
    }
    lappend values [expr {$late - $early}]
  }
  if {[llength $values] == 2} {
    dict set offsets $name $values
  }
}
puts "view: [dict size $offsets] clocked outputs"

# the view's text, one output pin at a time
set channel [open $lib_file]
set text [read $channel]
close $channel
if {[string first "early clock-to-output" $text] >= 0} {
  utl::error FLW 963 "$lib_file already has the early arcs"
}

# shift each number in a values("...") list by -offset
proc shifted_values {block kind offset} {
  set pattern [string map [list KIND $kind] {(KIND\([^)]*\)\s*\{[^\}]*?values\(")([^"]*)("\))}]
  if {![regexp -indices $pattern $block -> head numbers tail]} {
    utl::error FLW 964 "no $kind table in an output arc"
  }
  set numbers_text [string range $block {*}$numbers]
  set shifted [lmap value [split $numbers_text ,] {format %.5f [expr {[string trim $value] - $offset}]}]
  return [string replace $block {*}$numbers [join $shifted ", "]]
}

set out {}
set position 0
set added 0
set largest 0.0
set largest_port {}
while {[regexp -indices -start $position {pin\("([^"]+)"\)\s*\{} $text whole name_range]} {
  set name [string range $text {*}$name_range]
  set pin_start [lindex $whole 0]
  # end of the pin group by brace depth
  set depth 0
  set index [lindex $whole 1]
  set length [string length $text]
  for {} {$index < $length} {incr index} {
    set char [string index $text $index]
    if {$char eq "\{"} {
      incr depth
    } elseif {$char eq "\}"} {
      incr depth -1
      if {$depth == 0} {
        break
      }
    }
  }
  set pin_end $index
  append out [string range $text $position [expr {$pin_start - 1}]]
  set pin_text [string range $text $pin_start $pin_end]
  if {[dict exists $offsets $name] && [regexp -indices {\n(\s*)timing\(\)\s*\{} $pin_text arc_whole indent_range]} {
    set arc_start [lindex $arc_whole 0]
    # the arc group by brace depth
    set depth 0
    set arc_end -1
    for {set i [lindex $arc_whole 1]} {$i < [string length $pin_text]} {incr i} {
      set char [string index $pin_text $i]
      if {$char eq "\{"} {
        incr depth
      } elseif {$char eq "\}"} {
        incr depth -1
        if {$depth == 0} {
          set arc_end $i
          break
        }
      }
    }
    set arc [string range $pin_text $arc_start $arc_end]
    if {$arc_end > 0 && [regexp {timing_type\s*:\s*rising_edge\s*;} $arc]} {
      lassign [dict get $offsets $name] rise fall
      set indent [string range $pin_text {*}$indent_range]
      regexp -indices {timing\(\)\s*\{} $arc open_range
      set after [expr {[lindex $open_range 1] + 1}]
      set early_arc [shifted_values $arc cell_rise $rise]
      set early_arc [shifted_values $early_arc cell_fall $fall]
      set early_arc "[string range $early_arc 0 [expr {$after - 1}]]\n$indent  when : \"$early_condition\";[string range $early_arc $after end]"
      set late_arc "[string range $arc 0 [expr {$after - 1}]]\n$indent  when : \"$late_condition\";[string range $arc $after end]"
      if {[string first "when :" $arc] >= 0} {
        utl::error FLW 967 "the arc of $name has a condition already"
      }
      set note "\n${indent}/* early clock-to-output: late arc less [format %.2f $rise] ps rise, [format %.2f $fall] ps fall (part_view_min.tcl) */"
      set pin_text "[string range $pin_text 0 [expr {$arc_start - 1}]]$late_arc$note$early_arc[string range $pin_text [expr {$arc_end + 1}] end]"
      incr added
      if {max($rise, $fall) > $largest} {
        set largest [expr {max($rise, $fall)}]
        set largest_port $name
      }
    }
  }
  append out $pin_text
  set position [expr {$pin_end + 1}]
}
append out [string range $text $position end]

if {$added != [dict size $offsets]} {
  utl::error FLW 965 "$added early arcs written for [dict size $offsets] clocked outputs"
}
set channel [open $lib_file w]
puts -nonewline $channel $out
close $channel
puts [format "view: %d early arcs in %s, largest difference %.1f ps at %s" \
  $added [file tail $lib_file] $largest $largest_port]
