# Top after global routing

# Mark the nets steered onto TopMetal1 as signals again, now that their guides are written
foreach net $::steered_nets { $net setSigType SIGNAL }
puts "south partitions: [llength $::steered_nets] steered nets marked SIGNAL again"

# Take out a repeater that repair put more than 100 um from any row, over a partition or beyond the north
# partitions' edge, where the core has no row. Legalization would move it a millimetre or more, up to 1,340 um
# for two at the north edge (T26), and the net would run out to it and back.
proc near_row {block x y reach} {
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$x >= [$box xMin] - $reach && $x <= [$box xMax] + $reach && $y >= [$box yMin] - $reach && $y <= [$box yMax] + $reach} {
      return 1
    }
  }
  return 0
}

proc remove_stranded {block before} {
  set reach [expr {100 * [$block getDbUnitsPerMicron]}]
  set removed 0
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    if {[near_row $block {*}[$inst getLocation] $reach]} continue
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] eq $inst} continue
      $iterm disconnect
      $iterm connect $input
    }
    foreach port [$output getBTerms] {
      $port disconnect
      $port connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
  }
  return $removed
}

# Repair on the global route's parasitics and route the changed nets again.
# The flow's own repair at this stage is off, since it left the test ports' nets alone, and the ECO on the routed
# database rerouted the clock trunk and left five of its nets open (T21, T25).
proc repair_round {round} {
  set block [ord::get_db_block]
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }
  estimate_parasitics -global_routing
  puts "repair round $round, before:"
  report_worst_slack -max
  report_worst_slack -min
  report_tns -max
  global_route -start_incremental

  # Release scan_en and test_mode for slew and capacitance repair, which passes by the nets that the constraints
  # hold constant, as placement repair does
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_design -verbose
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN) -repair_tns 100 -verbose
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

  # Repair hold in shift too, whose constraints hold scan_en and test_mode at 1 and time the chains.
  # Function holds scan_en at 0, which leaves the chains' paths into the scan inputs untimed there.
  set ::clock_tree_built 1
  read_sdc $::env(SAROD_ROOT)/constraints/sarod_top.shift.sdc
  set_propagated_clock [all_clocks]
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
  read_sdc $::env(TIMING_SDC)
  set_propagated_clock [all_clocks]
  puts "repair round $round: [remove_stranded $block $before] repeaters out of reach of the rows taken out"

  # Legalize the new and resized cells only. Left free, legalization moved buffers of the clock trunk (T21).
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement -max_displacement {300 700}
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement -verbose
  global_connect
  global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_repair$round.rpt
  puts "repair round $round: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added"
}

repair_round 1
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_check_types -max_slew -max_capacitance -violators
