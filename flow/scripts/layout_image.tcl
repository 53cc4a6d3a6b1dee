read_db $::env(RESULTS_DIR)/$::env(IMAGE_STAGE).odb

# Macros over the placement density map. Drawn cell by cell, a placed
# level makes a picture of several hundred kilobytes.
set options {}
foreach control {Layers/* Nets/* Misc/Instances/Names} {
  lappend options -display_option [list $control false]
}
lappend options -display_option [list "Heat Maps/Placement Density" true]
save_image -width 420 {*}$options $::env(REPORTS_DIR)/$::env(IMAGE_STAGE)_layout.png
