read_db $::env(RESULTS_DIR)/6_final.odb

# Partitions and the routed clock alone. The signal wiring of the whole
# tile makes a picture of several megabytes.
set options {}
# This OpenROAD has no controls Instances/StdCells, Instances/Physical,
# Nets/Reset and Nets/Tie
# (GUI-0013): the standard cells go with Layers/M1 and Layers/V1.
foreach control {Nets/Signal Nets/Power Nets/Ground Misc/Instances/Names \
    Layers/M1 Layers/V1} {
  lappend options -display_option [list $control false]
}
lappend options -display_option [list Nets/Clock true]
save_image -width 600 {*}$options $::env(REPORTS_DIR)/6_final_clock.png

set size [file size $::env(REPORTS_DIR)/6_final_clock.png]
puts "layout picture: [expr {$size / 1024}] KB"
if {$size > 300 * 1024} {
  utl::error FLW 953 "picture of [expr {$size / 1024}] KB is over 300 KB"
}
