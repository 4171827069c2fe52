# Route the ECO's changed nets among held wiring

# Read the scratch design, in which every other net is special and keeps its wiring
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] { read_lef $lef }
read_def $::env(ECO_HELD_DEF)
set block [ord::get_db_block]

# Route the nets whose old wiring is held again as ordinary nets, so that their held wiring stays as it is and
# their new wiring connects every pin below it
set file [open $::env(ECO_DUPLICATED)]
foreach name [split [read $file] "\n"] {
  if {$name eq "" || [string match "#*" $name]} continue
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "eco route: no net $name" }
  $net clearSpecial
}
close $file
set routed 0
foreach net [$block getNets] {
  if {![$net isSpecial]} { incr routed }
}
puts "eco route: $routed nets to route, the rest held"

# Route them on Metal1 to Metal4 only, so that the upper masks keep their shapes
set_routing_layers -signal $::env(ECO_BOTTOM_LAYER)-$::env(ECO_TOP_LAYER) -clock $::env(ECO_BOTTOM_LAYER)-$::env(ECO_TOP_LAYER)
global_route -guide_file $::env(OBJECTS_DIR)/eco_route.guide -verbose
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
write_db $::env(ECO_ROUTED_ODB)
puts "eco route: wrote $::env(ECO_ROUTED_ODB)"
