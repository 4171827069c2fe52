# Layer parasitics of the top

# Start from the platform's figures, which reset every corner
source $::env(PLATFORM_DIR)/setRC.tcl

# Give TopMetal1 its own figures. The platform sets none, so that global-route estimates counted the top's long runs
# over the partitions as wires without resistance or capacitance. The resistance is the extraction rules' figure for
# a 1.64 um wire, and the capacitance the technology LEF's area and edge terms.
set_layer_rc -layer TopMetal1 -resistance 1.0976E-05 -capacitance 1.109E-04

# Scale wire capacitance as sign-off's corners do: 12% over the extraction rules at the slow corner (maximum RC) and
# 12% under at the fast one (minimum RC). Without it, repair met the held register access by 0.05 ns, which sign-off
# then missed by 0.60 ns (T33).
set capacitance_spread {slow 1.12 fast 0.88 typ 1.0}
foreach scene_name [sta::scenes] {
  if {![dict exists $capacitance_spread $scene_name]} {
    error "layer_rc: no capacitance spread for corner $scene_name"
  }
  set scene [sta::find_scene $scene_name]
  set factor [dict get $capacitance_spread $scene_name]
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set resistance [est::layer_resistance $layer $scene]
    set capacitance [est::layer_capacitance $layer $scene]
    est::set_layer_rc_cmd $layer $scene $resistance [expr {$capacitance * $factor}]
  }
}
