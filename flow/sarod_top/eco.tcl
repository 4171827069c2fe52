# Top ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl

# Load the routed database, both corners, the constraints on the built tree and the extracted parasitics
read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
read_spef $::env(RESULTS_DIR)/5_3_fillcell.spef
set block [ord::get_db_block]

# Remove the fill cells, then record where every cell stands
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $::env(FILL_CELLS)} { odb::dbInst_destroy $inst }
}
set before {}
set masters {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Repair setup, then hold with a margin that covers sign-off's low RC at the fast corner.
# The flow made no repair between global and detailed routing, so this is the first on routed wires.
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

# Repair hold in shift too, whose constraints replace the clocks and hold scan_en and test_mode at 1.
# The functional constraints hold scan_en at 0, which leaves the chains' paths into the scan inputs untimed there.
read_sdc $::env(SAROD_ROOT)/constraints/sarod_top.shift.sdc
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

# Lock every cell that kept its place and size around legalization, so that only new and resized cells move.
# Left free, legalization moved buffers of the clock trunk, whose rerouted nets came out open (T21).
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
global_connect

# Drop the wires of every net that reaches a new or moved cell, so that the router takes it again
set nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [$inst getLocation]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { dict set nets [$net getName] $net }
  }
}

# Drop the wires of the nets that the detailed router left in a violation too. It left four shorts of two
# neighbouring TopMetal1 runs over the south-west partition (T20).
set file [open $::env(REPORTS_DIR)/5_route_drc.rpt]
foreach {all name} [regexp -all -inline {net:(\S+)} [read $file]] {
  set net [$block findNet $name]
  if {$net ne "NULL"} { dict set nets $name $net }
}
close $file
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco: [dict size $nets] nets to route again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# Route the changed nets, then repair the antennas that the new routes break
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
detailed_route {*}$route_args
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}

# Fill the rows again and report the result on the router's estimate
filler_placement $::env(FILL_CELLS)
global_connect
if {[check_antennas]} {
  error "eco: antenna violations left after repair"
}
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
