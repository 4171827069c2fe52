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

# Record each cell's master, so that legalization holds the cells that repair leaves as they are
source $::env(SAROD_ROOT)/flow/sarod_top/legalize_repair.tcl
set masters [::cell_masters]

# Put a buffer beside each partition input over its limit on the global route, ahead of repair, which would buffer
# such a net along a straight line over the partitions (T42)
source $::env(SAROD_ROOT)/flow/sarod_top/partition_inputs.tcl
puts "repair: [::buffer_partition_inputs partition_edge] buffers put beside partition inputs over their transition limit"

# Repair slew, capacitance and fanout, then setup and hold at both corners, on the routed nets' own layers.
# The trunk's nets are dont_touch and the trees' nets are clock nets, which repair leaves alone. The nets steered
# over the south partitions are held out of slew and setup repair. No site lies on their line between the row
# channel and the strip, and repair put their buffers on the router's detours instead, up to 3 mm off (T34e).
foreach net $::steered_nets { $net setDoNotTouch 1 }
repair_design_helper

# Repair the held register access against 8.8 ns instead of its 9.8 ns bound. Its decode spreads over the register
# file on small gates and long nets, which the fresh route after repair read 0.50 ns slower than the route in this
# session (T34e), and sign-off 0.65 ns slower than the flow (T33).
set held_access [get_cells {u_regport.access_we* u_regport.access_addr* u_regport.access_wdata*}]
report_checks -from $held_access -to [get_clocks clk] -path_delay max -format end -corner slow
set_max_delay 8.8 -ignore_clock_latency -from $held_access -to [get_clocks clk]
repair_timing_helper -setup
set_max_delay 9.8 -ignore_clock_latency -from $held_access -to [get_clocks clk]
foreach net $::steered_nets { $net setDoNotTouch 0 }
repair_timing_helper -hold

# Give the nets that the pin buffers and repair made at macro pins their diodes
source $::env(SAROD_ROOT)/flow/sarod_top/macro_diodes.tcl
puts "repair: [::macro_diodes [ord::get_db_block]] diodes put at macro inputs and at gates that partitions drive"

# Legalize the new and resized cells outside the partitions and the channel blockage
::legalize_repair $masters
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
