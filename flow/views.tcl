# Timing views and abstract of a level

source $::env(SCRIPTS_DIR)/util.tcl
set view_corner $::env(CORNERS)
if {[llength $view_corner] != 1} {
  error "views: one corner a session, got '$view_corner'"
}

# Load the routed database and its extracted parasitics at one corner
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# Read the constraints without their driving cell, which write_timing_model would count into every arc
set file [open $::env(TIMING_SDC)]
set constraints [read $file]
close $file
set dropped [regsub -all -line {^set_driving_cell .*$} $constraints {} constraints]
if {$dropped != 1} {
  error "views: expected one set_driving_cell in $::env(TIMING_SDC), found $dropped"
}
set views_sdc $::env(OBJECTS_DIR)/views_$view_corner.sdc
set file [open $views_sdc w]
puts $file $constraints
close $file
set ::clock_tree_built 1
read_sdc $views_sdc
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

# Write the timing model without the source latency, and the abstract
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $view_corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$view_corner.lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
puts "views: $view_corner timing model and abstract written from 6_final.odb"
