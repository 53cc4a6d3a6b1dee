read_db $::env(RESULTS_DIR)/$::env(IMAGE_STAGE).odb

set options {}
if {[string match 6_* $::env(IMAGE_STAGE)]} {
  # routed: signal and clock wiring on M2 to M6 over the macros, supply left out
  foreach control {Nets/Power Nets/Ground Misc/Instances/Names Layers/M1 Layers/V1} {
    lappend options -display_option [list $control false]
  }
} else {
  # Macros over the placement density map. Drawn cell by cell, a placed
  # level makes a picture of several hundred kilobytes.
  foreach control {Layers/* Nets/* Misc/Instances/Names} {
    lappend options -display_option [list $control false]
  }
  lappend options -display_option [list "Heat Maps/Placement Density" true]
}
save_image -width 420 {*}$options $::env(REPORTS_DIR)/$::env(IMAGE_STAGE)_layout.png
