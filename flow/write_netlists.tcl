# Netlists of a level

read_db $::env(NETLIST_DATABASE)
set block [ord::get_db_block]

# Collect the masters in use
set masters {}
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}

# Find the masters without signal pins (fill and decap), which the netlist without supply pins leaves out
set physical {}
dict for {name master} $masters {
  set signal_pins 0
  foreach pin [$master getMTerms] {
    if {[$pin getSigType] ni {POWER GROUND}} { incr signal_pins }
  }
  if {!$signal_pins} { lappend physical $name }
}

# Read the kit's netlist of the standard cells, subcircuit by subcircuit
set kit [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref]
set cdl_path [file join $kit sg13g2_stdcell cdl sg13g2_stdcell.cdl]
set file [open $cdl_path]
set statements {}
set number 0
foreach line [split [read $file] "\n"] {
  incr number
  set fields [regexp -inline -all {\S+} $line]
  if {![llength $fields] || [string index [lindex $fields 0] 0] eq "*"} continue
  if {[string index [lindex $fields 0] 0] eq "+" && [llength $statements]} {
    lset statements end 1 [concat [lindex $statements end 1] [string range [lindex $fields 0] 1 end] [lrange $fields 1 end]]
  } else {
    lappend statements [list $number $fields]
  }
}
close $file

# Count each subcircuit's devices and the subcircuits that it calls
set devices {}
set calls {}
set subcircuit ""
foreach statement $statements {
  lassign $statement number fields
  set word [string toupper [lindex $fields 0]]
  if {$word eq ".SUBCKT" && $subcircuit eq ""} {
    set subcircuit [lindex $fields 1]
    dict set devices $subcircuit 0
    dict set calls $subcircuit {}
  } elseif {$word eq ".ENDS" && $subcircuit ne ""} {
    set subcircuit ""
  } elseif {$subcircuit ne "" && [string index $word 0] in {M D R C Q}} {
    dict incr devices $subcircuit
  } elseif {$subcircuit ne "" && [string index $word 0] eq "X"} {
    set callee [lindex [lmap field $fields { expr {[string match *=* $field] ? [continue] : $field} }] end]
    dict lappend calls $subcircuit $callee
  } else {
    error "netlists: unparsed line $number of $cdl_path: [join $fields]"
  }
}
if {$subcircuit ne ""} { error "netlists: subcircuit $subcircuit of $cdl_path has no .ENDS" }
if {![dict size $devices]} { error "netlists: no subcircuit in $cdl_path" }

proc holds_devices {name} {
  if {![dict exists $::devices $name]} { error "netlists: subcircuit $name is called but not defined in $::cdl_path" }
  if {[dict get $::devices $name]} { return 1 }
  foreach callee [dict get $::calls $name] {
    if {[holds_devices $callee]} { return 1 }
  }
  return 0
}

# Find the masters that hold no devices, which the netlist with supply pins leaves out. A master outside the kit's
# cell netlist must be an SRAM with the kit's own netlist or a partition of this design, whose netlist the hand-off
# carries.
set partitions {sarod_channel}
set empty {}
dict for {name master} $masters {
  if {[dict exists $devices $name]} {
    if {![holds_devices $name]} { lappend empty $name }
  } elseif {![$master isBlock]} {
    error "netlists: $name is in neither $cdl_path nor a macro's netlist"
  } elseif {$name ni $partitions && ![file isfile [file join $kit sg13g2_sram cdl $name.cdl]]} {
    error "netlists: macro $name has no netlist in the kit and is no partition of this design"
  }
}
puts "netlists: [$block getName], [llength [$block getInsts]] instances of [dict size $masters] masters"

# Write the netlist without supply pins, then with them
write_verilog -remove_cells $physical $::env(NETLIST_STEM).v
puts "netlists: wrote $::env(NETLIST_STEM).v without the masters that have no signal pins, [join $physical {, }]"
write_verilog -include_pwr_gnd -remove_cells $empty $::env(NETLIST_STEM).pg.v
puts "netlists: wrote $::env(NETLIST_STEM).pg.v without the masters that hold no devices, [join $empty {, }]"
