# Top ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl

# Load the routed database, both corners and the constraints on the built tree
read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(LAYER_PARASITICS_FILE)
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Read the extracted parasitics with the capacitance of each corner scaled as sign-off scales it
set spef_path $::env(RESULTS_DIR)/5_3_fillcell.spef
set file [open $spef_path]
set spef [read $file]
close $file
if {![regexp -line {^\*C_UNIT ([0-9.eE+-]+) (\w+)$} $spef line unit_value unit_name]} {
  error "eco: no *C_UNIT line in $spef_path"
}
foreach {corner factor} {slow 1.12 fast 0.88} {
  set scaled $::env(OBJECTS_DIR)/5_3_fillcell_$corner.spef
  set file [open $scaled w]
  puts -nonewline $file [string map [list $line "*C_UNIT [expr {$unit_value * $factor}] $unit_name"] $spef]
  close $file
  read_spef -corner $corner $scaled
}
unset spef
puts "eco before repair:"
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_check_types -max_slew -max_capacitance -max_fanout

# Remove the fill cells, then record where every cell stands and what it is
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $::env(FILL_CELLS)} { odb::dbInst_destroy $inst }
}
source $::env(SAROD_ROOT)/flow/sarod_top/legalize_repair.tcl
set masters [::cell_masters]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
}

# Repair slew and capacitance, then setup and hold, on the extracted nets. The trunk and the corridor repeaters
# stay dont_touch, and repair leaves the trees' nets alone.
source $::env(FASTROUTE_TCL)
source $::env(SAROD_ROOT)/flow/sarod_top/route_layers.tcl
global_route -start_incremental
repair_design -verbose -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -verbose

# Hold the nets that a partition's output or a dont_touch repeater drives out of hold repair, which cannot put a
# buffer behind such a pin ([ERROR RSZ-3009] insert_buffer failed on drvr_pin 'u_channel1/stat_luma[21]', T36)
set held_nets {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [$net isDoNotTouch]} continue
  set driver_inst [$driver getInst]
  if {[[$driver_inst getMaster] isBlock] || [$driver_inst isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
foreach net $held_nets { $net setDoNotTouch 0 }
::legalize_repair $masters
puts "eco after repair, new nets estimated by the resizer:"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout

# Count the nets that reach a new or moved cell, then drop every net's wires and route the whole top again on
# its guides. Routed again alone, those nets drew the router into the trees' rule-bound nets, one of which it left
# open with narrow TopMetal1 (clock_trunk_5_out, T36), with or without the rules.
set nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [$inst getLocation]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { dict set nets [$net getName] $net }
  }
}
set dropped 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr dropped
}
puts "eco: [dict size $nets] nets changed, the wires of all $dropped routed nets dropped"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# Route the changed nets, then repair the antennas that the new routes break. The trunk's nets stay dont_touch
# unless one of them breaks the ratio, so that antenna repair adds no diode to them (T25). Note that the router still
# took one trunk net up again in T36 and left it open (clock_trunk_5_out).
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
detailed_route {*}$route_args
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
  set freed {}
  foreach net [$block getNets] {
    if {[$net isDoNotTouch] && [check_antennas -net [$net getName]]} {
      $net setDoNotTouch 0
      lappend freed $net
    }
  }
  puts "eco: antenna round $round, [llength $freed] dont_touch nets freed for diodes"
  repair_antennas
  foreach net $freed { $net setDoNotTouch 1 }
  detailed_route {*}$route_args
}

# Fill the rows again
filler_placement $::env(FILL_CELLS)
global_connect
puts "eco: [check_antennas] nets over the antenna ratio after repair"
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
