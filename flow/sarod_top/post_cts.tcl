# Top timing repair after the clock tree

# Keep the trunk where the tree step legalized it
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^clock_(trunk|north|south|pin|tap)} [$inst getName]]} { $inst setPlacementStatus FIRM }
}

# Time the built tree with propagated clocks, before the constraints are read again
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set_propagated_clock [all_clocks]

# Estimate clock wires as Metal5, on which global routing lays the trees, since the platform's figure is that of Metal2
set_wire_rc -clock -layer Metal5
estimate_parasitics -placement

# Arrival of a rising clock at a pin, {corner seconds}
proc clock_arrival {pin} {
  set found [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise 1]
  if {![dict exists $found clk]} { error "no clk arrival at $pin" }
  return [dict get $found clk]
}

proc partition_arrivals {} {
  set arrivals {}
  foreach index {0 1 2 3} {
    dict for {corner time} [clock_arrival u_channel$index/clk] { dict lappend arrivals $corner $time }
  }
  return $arrivals
}

proc report_arrivals {label} {
  lassign [::clock_arrival::measure clk] name pins means
  dict for {corner times} [partition_arrivals] {
    set spread [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
    puts [format "%s %s: partition clock pins %s ns, spread %.3f ns, top registers at %.3f ns" $label $corner \
      [join [lmap time $times {format %.3f [expr {$time * 1e9}]}] " "] [expr {$spread * 1e9}] [expr {[dict get $means $corner] * 1e9}]]
  }
}

# Take the partition's own clock latency from its slow view. A view written before the partition's tree has
# ideal arcs, which the spread of its clock tree paths shows, and then the partition's planned latency stands in,
# so that the top is balanced for the routed partition that replaces the view.
proc partition_latency {} {
  set view [lsearch -inline -glob $::env(SLOW_LIB_FILES) *sarod_channel_slow.lib]
  if {$view eq ""} { error "no sarod_channel slow view in SLOW_LIB_FILES" }
  set text [read [set file [open $view]]]
  close $file
  foreach side {min max} {
    set pattern [string map [list SIDE $side] {timing_type : SIDE_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}]
    if {![regexp $pattern $text -> value]} {
      error "no ${side}_clock_tree_path on clk in $view"
    }
    set path($side) $value
  }
  if {$path(max) - $path(min) > 1.0} {
    puts "partition view: clock tree paths $path(min) to $path(max) ns, an unbuilt tree, planned latency $::env(TOP_PARTITION_LATENCY) ns"
    set ::ideal_partition_view 1
    return [expr {$::env(TOP_PARTITION_LATENCY) * 1e-9}]
  }
  set latency [expr {($path(min) + $path(max)) / 2.0}]
  puts "partition view: clock tree paths $path(min) to $path(max) ns, latency $latency ns"
  return [expr {$latency * 1e-9}]
}

report_arrivals "trunk"

# Delay the top's tree until its registers meet the partitions' registers at the slow corner
set target [expr {[::tcl::mathop::+ {*}[dict get [partition_arrivals] slow]] / 4.0 + [partition_latency]}]
proc gap {target} {
  lassign [::clock_arrival::measure clk] name pins means
  return [expr {$target - [dict get $means slow]}]
}

# Put a delay cell ahead of a tap, taking the loads of the tap's input that match a pattern
proc add_delay {cell index tap loads} {
  set block [ord::get_db_block]
  set driver [$block findInst $tap]
  set net [[$driver findITerm A] getNet]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] clock_delay$index]
  $inst setLocation {*}[$driver getLocation]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block clock_delay${index}_out]

  # Free the trunk net, which is kept from repair, while its loads move
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || ![regexp $loads [[$iterm getInst] getName]]} continue
    $iterm disconnect
    $iterm connect $output
  }
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $output
  $net setDoNotTouch $kept
  $output setSigType CLOCK
  estimate_parasitics -placement
  return $inst
}
proc remove_delay {inst} {
  set block [ord::get_db_block]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  set kept [$input isDoNotTouch]
  $input setDoNotTouch 0
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  $input setDoNotTouch $kept
  odb::dbNet_destroy $output
  estimate_parasitics -placement
}

# Registers of the east margin's tree and of the strip's
proc tree_mean {registers corner} {
  # Path iterators read the last timing update, which a new delay cell has invalidated
  sta::worst_slack_cmd max
  set times {}
  foreach register $registers {
    set found [::clock_arrival::at_vertex [lindex [[get_pins "[$register getName]/CLK"] vertices] 0] rise 1]
    if {[dict exists $found clk $corner]} { lappend times [dict get $found clk $corner] }
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}
set block [ord::get_db_block]
set margin_x [[[$block findInst u_channel3] getBBox] xMax]
set ::margin_registers {}
set ::strip_registers {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock] || [$inst findITerm CLK] eq "NULL"} continue
  if {![dict exists [::clock_arrival::at_vertex [lindex [[get_pins "[$inst getName]/CLK"] vertices] 0] rise 1] clk]} continue
  lassign [$inst getLocation] x y
  if {$x >= $margin_x} { lappend ::margin_registers $inst } else { lappend ::strip_registers $inst }
}

proc margin_gap {} {
  expr {[tree_mean $::strip_registers slow] - [tree_mean $::margin_registers slow]}
}
proc report_trees {label} {
  puts [format "%s: %d east margin registers %.3f ns slow, %.3f ns fast after the strip's %d" $label \
    [llength $::margin_registers] \
    [expr {([tree_mean $::margin_registers slow] - [tree_mean $::strip_registers slow]) * 1e9}] \
    [expr {([tree_mean $::margin_registers fast] - [tree_mean $::strip_registers fast]) * 1e9}] \
    [llength $::strip_registers]]
}
report_trees "east margin tree"

# Delay the strip's tree until it meets the partitions, then the east margin's tree until it meets the strip's,
# both at the slow corner. The margin's tree is shorter, since its registers stand in one column.
set delays 0
foreach {tap loads measure} [list clock_tap {^clock_tap$} [list gap $target] clock_tap_margin {^clock_tap_margin$} margin_gap] {
  foreach cell {sg13g2_dlygate4sd3_1 sg13g2_buf_2} {
    while {$delays < 40} {
      set before [{*}$measure]
      set inst [add_delay $cell $delays $tap $loads]
      if {abs([{*}$measure]) < abs($before)} {
        incr delays
      } else {
        remove_delay $inst
        break
      }
    }
  }
}
report_trees "east margin tree, delayed"
puts [format "top tree: %d delay cells, %.3f ns from the target of %.3f ns" $delays [expr {[gap $target] * 1e9}] [expr {$target * 1e9}]]

# Clock each statistics SRAM from a leaf of its own, on the branch of the registers that drive its address and
# enables. Delay cells on the macros' own branch matched the registers at one corner and one wire estimate only (T8),
# while a leaf beside the writers' leaves follows them at both corners and after global routing. The address and
# enables come straight from registers and bind hold (T10), while the data pins have about 6 ns of logic ahead.
proc sram_writers {inst pattern} {
  set found {}
  set seen {}
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [regexp $pattern [[$iterm getMTerm] getName]]} { lappend nets [$iterm getNet] }
  }
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set cell [$driver getInst]
    if {[[$cell getMaster] isBlock]} continue
    if {[[$cell getMaster] isSequential]} {
      lappend found $cell
      continue
    }
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
    }
  }
  return $found
}
proc writer_branch {writers} {
  set counts {}
  foreach writer $writers {
    if {![dict exists [::clock_arrival::at_vertex [lindex [[get_pins "[$writer getName]/CLK"] vertices] 0] rise 1] clk]} continue
    set leaf [[[$writer findITerm CLK] getNet] getFirstOutput]
    if {$leaf eq "NULL"} continue
    set input [[[$leaf getInst] findITerm A] getNet]
    if {$input eq "NULL"} continue
    dict incr counts [$input getName]
  }
  set ranked [lsort -stride 2 -index 1 -integer -decreasing $counts]
  return [list [[ord::get_db_block] findNet [lindex $ranked 0]] [lindex $ranked 1]]
}
proc writer_mean {writers corner} {
  set times {}
  foreach writer $writers {
    set found [::clock_arrival::at_vertex [lindex [[get_pins "[$writer getName]/CLK"] vertices] 0] rise 1]
    if {[dict exists $found clk $corner]} { lappend times [dict get $found clk $corner] }
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}
# SRAM leaves
set block [ord::get_db_block]
set sram_index 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_256x32_c2_bm_bist"} continue
  set writers [sram_writers $inst {^A_(ADDR|MEN|WEN|REN)}]
  lassign [writer_branch $writers] branch count
  set clock_pin [$inst findITerm A_CLK]
  set old [$clock_pin getNet]
  set leaf [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] clock_sram_leaf$sram_index]
  $leaf setLocation {*}[[[$old getFirstOutput] getInst] getLocation]
  $leaf setPlacementStatus PLACED
  set output [odb::dbNet_create $block clock_sram_leaf${sram_index}_out]
  $output setSigType CLOCK
  $clock_pin disconnect
  [$leaf findITerm A] connect $branch
  [$leaf findITerm X] connect $output
  $clock_pin connect $output
  incr sram_index
  puts "[$inst getName]/A_CLK: leaf on [$branch getName], the branch of $count of its [llength $writers] address and enable registers"
}

# Remove the macros' branch, which now drives nothing
set removed 0
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    if {![regexp {^clkbuf_.*_clock_top$} [$inst getName]]} continue
    set output [[$inst findITerm X] getNet]
    if {$output ne "NULL" && [llength [$output getITerms]] + [llength [$output getBTerms]] > 1} continue
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} { odb::dbNet_destroy $output }
    incr removed
    set again 1
  }
}
puts "macro branch: $removed buffers removed"
estimate_parasitics -placement

report_arrivals "balanced"

# SRAM clocks against their registers
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_256x32_c2_bm_bist"} continue
  set clock [clock_arrival "[$inst getName]/A_CLK"]
  foreach {label pattern} {"address and enable" {^A_(ADDR|MEN|WEN|REN)} data {^A_(DIN|BM)}} {
    set writers [sram_writers $inst $pattern]
    puts [format "%s/A_CLK: %.3f ns slow, %.3f ns fast after the mean of its %d %s registers" [$inst getName] \
      [expr {([dict get $clock slow] - [writer_mean $writers slow]) * 1e9}] [expr {([dict get $clock fast] - [writer_mean $writers fast]) * 1e9}] \
      [llength $writers] $label]
  }
}

report_trees "east margin tree, balanced"

# Read the constraints again against the balanced tree
read_sdc $::env(TIMING_SDC)
estimate_parasitics -placement

# Leave hold at the partitions' outputs unrepaired while their view lacks the partition's own clock latency,
# since buffers sized against ideal arcs would only cost setup once the routed view adds that latency back
if {[info exists ::ideal_partition_view]} {
  set outputs [get_pins -of_objects [get_cells u_channel*] -filter "direction == output"]
  set_false_path -hold -through $outputs
  puts "partition view is ideal: hold through [llength $outputs] partition outputs left to the routed view"
}

# Repair setup and hold at both corners, then legalize and connect the new cells
repair_timing_helper
detailed_placement
global_connect
estimate_parasitics -placement
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^clock_(delay|sram_leaf)} [$inst getName]]} { $inst setPlacementStatus FIRM }
}
report_arrivals "repaired"
report_worst_slack -max
report_worst_slack -min
report_tns -max
