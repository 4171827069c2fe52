# Top repair on global routing parasitics

source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_1_cts.odb 4_cts.sdc

# Time the built tree with the port budgets counted from it
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

# Route globally as the routing stage will, with the partitions' pins protected and the corridor repeaters placed
set ::repair_stage 1
source $::env(SAROD_ROOT)/flow/sarod_top/pre_route.tcl
global_route {*}$::env(GLOBAL_ROUTE_ARGS) -congestion_report_file $::env(REPORTS_DIR)/congestion_repair.rpt
source $::env(SAROD_ROOT)/flow/sarod_top/post_route.tcl
estimate_parasitics -global_routing
puts "before repair:"
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_check_types -max_slew -max_capacitance -max_fanout

# Let repair size the corridor repeaters, which stay where the preparation put them
set repeaters [lmap inst [concat $::corridor_cells $::margin_cells] {$inst getName}]
if {[llength $repeaters]} {
  unset_dont_touch $repeaters
}

# Repair slew, capacitance and fanout, then setup and hold at both corners, on the routed nets' own layers.
# The trunk's nets are dont_touch and the trees' nets are clock nets, which repair leaves alone.
repair_design_helper
repair_timing_helper -setup
repair_timing_helper -hold

# Take the new buffers that repair dropped over a partition or into the central channel's blockage to the nearest
# edge of that area, since no row lies within the legalizer's reach of a partition's middle (DPL-0036, T30, T31)
set block [ord::get_db_block]
set halo [expr {round($::env(PARTITION_HALO) * [$block getDbUnitsPerMicron])}]
set areas {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sarod_channel"} continue
  set box [$inst getBBox]
  lappend areas [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  lappend areas [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc ::blocked_area {x y areas} {
  foreach area $areas {
    lassign $area x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { return $area }
  }
  return {}
}
set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
  lassign [$inst getLocation] x y
  set area [::blocked_area $x $y $areas]
  if {![llength $area]} continue
  lassign $area x0 y0 x1 y1
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]

  # Leave by the nearest edge that does not lead into another blocked area
  set best {}
  foreach {distance nx ny} [list [expr {$x - $x0}] [expr {$x0 - $width}] $y [expr {$x1 - $x}] $x1 $y \
                             [expr {$y - $y0}] $x [expr {$y0 - $height}] [expr {$y1 - $y}] $x $y1] {
    if {[llength [::blocked_area $nx $ny $areas]]} continue
    if {![llength $best] || $distance < [lindex $best 0]} { set best [list $distance $nx $ny] }
  }
  if {[llength $best]} {
    $inst setLocation [lindex $best 1] [lindex $best 2]
    incr moved
  }
}
puts "repair: $moved new cells moved off the partitions and the channel blockage"

# Legalize with a reach of 960 um across and 800 um up. Repair put buffers into the holes of the central channel's
# blockage, which the trunk's buffers fill, and the nearest free rows lie at the channel's ends, up to 600 um away (T31).
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst isFixed] || [::blocked_area {*}[$inst getLocation] $areas] eq ""} continue
  puts "repair: [$inst getName] still at [lmap value [$inst getLocation] {expr {$value / 1000.0}}] um in a blocked area"
}
detailed_placement -max_displacement {2000 800}
global_connect
check_placement -verbose
puts "after repair, new nets estimated by the resizer:"
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_check_types -max_slew -max_capacitance -max_fanout

# Save the repaired netlist without its routes. The routing stage routes it afresh in a session of its own, since a
# second global route in this session would count the first route's usage again (T27).
orfs_write_db $::env(RESULTS_DIR)/4_cts.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_cts.sdc
