# Timing views and abstract of a level

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SAROD_ROOT)/flow/view_inputs.tcl
set view_corner $::env(CORNERS)
if {[llength $view_corner] != 1} {
  error "views: one corner a session, got '$view_corner'"
}
set view_mode $::env(VIEW_MODE)
set design $::env(DESIGN_NAME)
set stem $::env(RESULTS_DIR)/[expr {$view_mode eq "func" ? "${design}_$view_corner" : "${design}_${view_mode}_$view_corner"}]

# Load the routed database at one corner
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# Read the mode's constraints as a view takes them
set sdc $::env(SAROD_ROOT)/constraints/$design.$view_mode.sdc
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc [write_view_constraints $sdc $view_mode $::env(OBJECTS_DIR)/views_${view_mode}_$view_corner.sdc]

# Apply the input transitions that the top holds at the pins, and list each pin's latest edge for its max_transition
set limits [open $stem.transitions w]
source $::env(SAROD_ROOT)/constraints/$design.transitions.tcl
foreach {patterns corners} $port_transitions {
  lassign [dict get $corners $view_corner] earliest latest
  set ports [get_ports $patterns]
  set_input_transition -min $earliest $ports
  set_input_transition -max $latest $ports
  foreach port $ports { puts $limits "[get_full_name $port] $latest" }
}
close $limits

# Read the extraction with the corner's capacitance spread
read_spef [write_scaled_spef $::env(RESULTS_DIR)/6_final.spef $view_corner $::env(OBJECTS_DIR)/views_$view_corner.spef]
set_propagated_clock [all_clocks]

# Write the timing model without the source latency, and the delays for simulation
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $view_corner $stem.lib
if {$::env(VIEW_SDF)} {
  write_sdf -scene $view_corner -no_timestamp $::env(RESULTS_DIR)/${design}_$view_corner.sdf
}
puts "views: $view_mode timing model of the $view_corner corner written from 6_final.odb"

# Write the abstract once
if {$::env(VIEW_LEF)} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$design.lef
  puts "views: abstract written from 6_final.odb"
}
