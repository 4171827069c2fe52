# Netlists of a level

read_db $::env(NETLIST_DATABASE)
set block [ord::get_db_block]

# Find the masters without signal pins (fill and decap), which sign-off's export leaves out of both netlists
set masters {}
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
set physical {}
dict for {name master} $masters {
  set signal_pins 0
  foreach pin [$master getMTerms] {
    if {[$pin getSigType] ni {POWER GROUND}} { incr signal_pins }
  }
  if {!$signal_pins} { lappend physical $name }
}
puts "netlists: [$block getName], [llength [$block getInsts]] instances, leaving out [join $physical {, }]"

# Write the netlist without supply pins, then with them
write_verilog -remove_cells $physical $::env(NETLIST_STEM).v
write_verilog -include_pwr_gnd -remove_cells $physical $::env(NETLIST_STEM).pg.v
puts "netlists: wrote $::env(NETLIST_STEM).v and $::env(NETLIST_STEM).pg.v"
