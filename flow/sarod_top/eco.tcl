# Top ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl

# Load the routed database, both corners and the constraints on the built tree
read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT).odb
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(LAYER_PARASITICS_FILE)
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the extracted parasitics with the capacitance of each corner scaled as sign-off scales it
set spef_path $::env(RESULTS_DIR)/$::env(ECO_INPUT).spef
set file [open $spef_path]
set spef [read $file]
close $file
if {![regexp -line {^\*C_UNIT ([0-9.eE+-]+) (\w+)$} $spef line unit_value unit_name]} {
  error "eco: no *C_UNIT line in $spef_path"
}
foreach {corner factor} {slow 1.12 fast 0.88} {
  set scaled $::env(OBJECTS_DIR)/$::env(ECO_INPUT)_$corner.spef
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

# Free the corridor repeaters whose nets stay off the partitions, so that repair can size them or buffer their
# nets. A west partition's output ran 2 mm along the strip from a buf_4 in the column channel to the spine, with
# 2.8 ns of slew (T36). The nets steered over a partition stay held, since repair put their buffers on detours (T33).
set partitions {}
set margin [expr {20 * [$block getDbUnitsPerMicron]}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sarod_channel"} continue
  set box [$inst getBBox]
  lappend partitions [list [expr {[$box xMin] + $margin}] [expr {[$box yMin] + $margin}] [expr {[$box xMax] - $margin}] [expr {[$box yMax] - $margin}]]
}
set freed_cells {}
foreach inst [$block getInsts] {
  if {![string match corridor_* [$inst getName]] || ![$inst isDoNotTouch]} continue
  set net [[$inst findITerm X] getNet]
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set y1 [tcl::mathfunc::max {*}$ys]
  set crossing 0
  foreach area $partitions {
    lassign $area px0 py0 px1 py1
    if {$x0 < $px1 && $x1 > $px0 && $y0 < $py1 && $y1 > $py0} { set crossing 1 }
  }
  if {$crossing} continue
  $inst setDoNotTouch 0
  lappend freed_cells $inst
}
puts "eco: [llength $freed_cells] corridor repeaters off the partitions freed for repair"

# Put a buffer beside each partition input whose edge is over the partition's limit, so that the last wire before
# the pin is short. Repair stops on such a net where it also feeds a held corridor repeater ([ERROR RSZ-3006] on
# net5540, into u_channel3/cfg_data[4] and corridor_u_channel1_357, on T41's database).
source $::env(SAROD_ROOT)/flow/sarod_top/partition_inputs.tcl
set pin_buffers [::buffer_partition_inputs partition_input]
puts "eco: $pin_buffers buffers put beside partition inputs over their transition limit"

# Put a buf_4 beside each SRAM output whose net reaches more than 100 um from the pin, so that the macro drives a short
# wire. Buffered only when over its 64 fF, a data output of the ghost SRAM came to 64.06 fF in the last round's
# routes, which no round read (T45).
set sram_buffers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq "sarod_channel"} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || [$net isDoNotTouch]} continue
    set box [$iterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set reach 0
    foreach load [$net getITerms] {
      if {[$load getInst] eq $inst} continue
      lassign [[$load getInst] getLocation] x y
      set reach [expr {max($reach, abs($x - $pin_x) + abs($y - $pin_y))}]
    }
    if {$reach <= 100 * $dbu} continue
    set name sram_output$sram_buffers
    while {[$block findInst $name] ne "NULL"} { append name _1 }
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] -buffer_name $name -net_name ${name}_in \
      -location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]]
    incr sram_buffers
  }
}
puts "eco: $sram_buffers buffers put beside SRAM outputs with far loads"

# Let the global router follow the changes from here on
source $::env(FASTROUTE_TCL)
source $::env(SAROD_ROOT)/flow/sarod_top/route_layers.tcl
global_route -start_incremental

# Hang each flop that the tree left on a far net onto the nearest leaf net of the same clock that has room. The
# tree hung u_spine.out_tdata[6], at the strip's east end, on a level-5 net driven from 3 mm to the west (T35).
# A leaf is a net that drives only flops, and its clock is found by tracing buffers back to a port or a gate.
# The moves come after the router's start, since leaf nets made before it got no guides and stayed unrouted (T52,
# clock_leaf0_out and clock_leaf1_out).
source $::env(SAROD_ROOT)/flow/sarod_top/port_clocks.tcl
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} continue
  set loads 0
  set flops 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    incr loads
    if {[::is_flop $iterm]} { incr flops }
  }
  if {$loads == $flops} { lappend leaves [list $net [::clock_root $net] $loads] }
}

# Where no leaf with room is in reach, give the flop a leaf buffer of its own beside the nearest leaf's buffer, on
# that buffer's input net. The tree put u_stats.record_luma[5] on a leaf with two flops 950 um to the west, and its
# clock pin saw 177 ps of slew against 150 at the typical corner (T51).
set reach [expr {$::env(TOP_CLOCK_SINK_REACH) * [$block getDbUnitsPerMicron]}]
set clock_changed {}
set new_leaves 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [set driver [$net getFirstOutput]] eq "NULL"} continue
  lassign [[$driver getInst] getLocation] driver_x driver_y
  foreach iterm [$net getITerms] {
    if {![::is_flop $iterm] || [[$iterm getMTerm] getName] ne "CLK"} continue
    lassign [[$iterm getInst] getLocation] x y
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$distance <= $reach} continue
    set root [::clock_root $net]
    set best {}
    set nearest {}
    foreach leaf $leaves {
      lassign $leaf leaf_net leaf_root count
      if {$leaf_root ne $root || $leaf_net eq $net} continue
      set leaf_driver [[$leaf_net getFirstOutput] getInst]
      lassign [$leaf_driver getLocation] leaf_x leaf_y
      set leaf_distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
      if {$count < $::env(TOP_LEAF_FANOUT) && (![llength $best] || $leaf_distance < [lindex $best 0])} {
        set best [list $leaf_distance $leaf]
      }
      set parent [[$leaf_driver findITerm A] getNet]
      if {[string match sg13g2_buf_* [[$leaf_driver getMaster] getName]] && [::load_count $parent] < $::env(TOP_LEAF_FANOUT) &&
          (![llength $nearest] || $leaf_distance < [lindex $nearest 0])} {
        set nearest [list $leaf_distance $leaf_driver $parent]
      }
    }
    if {[llength $best] && [lindex $best 0] <= $reach} {
      lassign [lindex $best 1] leaf_net leaf_root count
      $iterm disconnect
      $iterm connect $leaf_net
      puts [format "eco: %s moved from %s, %.0f um away, to %s, %.0f um away" [[$iterm getInst] getName] [$net getName] \
        [expr {$distance / 1000.0}] [$leaf_net getName] [expr {[lindex $best 0] / 1000.0}]]
    } elseif {[llength $nearest] && [lindex $nearest 0] <= $reach} {
      lassign $nearest leaf_distance leaf_driver parent
      set leaf_net [::new_leaf clock_leaf$new_leaves [$leaf_driver getMaster] [$leaf_driver getLocation] $parent $iterm]
      set name [[[$leaf_net getFirstOutput] getInst] getName]
      lappend leaves [list $leaf_net $root 0]
      dict set clock_changed [$parent getName] $parent
      incr new_leaves
      puts [format "eco: %s moved from %s, %.0f um away, to a new leaf %s beside %s, %.0f um away" \
        [[$iterm getInst] getName] [$net getName] [expr {$distance / 1000.0}] $name [$leaf_driver getName] \
        [expr {$leaf_distance / 1000.0}]]
    } else {
      puts [format "eco: %s stays %.0f um from its clock driver, with no leaf of %s in reach" [[$iterm getInst] getName] [expr {$distance / 1000.0}] $root]
      continue
    }
    dict set clock_changed [$net getName] $net
    dict set clock_changed [$leaf_net getName] $leaf_net
    set leaves [lmap leaf $leaves {expr {[lindex $leaf 0] eq $leaf_net ? [lreplace $leaf 2 2 [expr {[lindex $leaf 2] + 1}]] : $leaf}}]
  }
}
puts "eco: $new_leaves leaf buffers added for far clock sinks"
puts "eco: [::port_register_clocks leaves clock_changed] registers on port paths hung on a clock nearer the mean"

# Repair slew and capacitance, then setup and hold, on the extracted nets. The trunk and the corridor repeaters
# over the partitions stay dont_touch, and repair leaves the trees' nets alone.
# Hold the nets that feed a held cell out of repair, which cannot put a buffer ahead of a dont_touch load
# ([ERROR RSZ-3006] on net5598 into corridor_u_channel1_337, on T41's database with the partition's input limits)
set load_held {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend load_held $net
      break
    }
  }
}
# Skip repair_design in the last round, whose new nets no later round would read extracted. Its wire repeaters of
# T44's third round left a buf_2 driving 729 fF over 2 mm of routed wire, against the Steiner tree that it sized for.
if {$::env(ECO_REPAIR_DESIGN)} {
  repair_design -verbose -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
}
foreach net $load_held { $net setDoNotTouch 0 }
puts "eco: [llength $load_held] nets into held cells kept out of repair_design"

# Size up the drivers of the nets that the extraction still shows over the slew or capacitance limit. Repair judges
# a net by its Steiner tree, which runs straight where the routed net detours, and left the spine's inputs from the
# column channel at 2.8 ns and two nets at 0.7 pF (T37). A buffer becomes a buf_16, and any other driver gets a
# buf_16 behind it. The report is read with scan_en and test_mode free as well, since the function constraints hold
# them at 0 and hide the nets of shift, where sign-off found a scan_en buffer driving 342 fF (fanout5933, T38).
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators
unset_case_analysis [get_ports {scan_en test_mode}]
report_check_types -max_slew -max_capacitance -violators
set_case_analysis 0 [get_ports {scan_en test_mode}]
set violations [sta::redirect_string_end]
set sized {}
foreach line [split $violations \n] {
  if {![regexp {^(\S+)/(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> inst_name pin_name]} continue
  set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
  if {$inst eq "NULL"} { error "eco: no instance $inst_name for the report's line '$line'" }
  set net [[$inst findITerm $pin_name] getNet]
  if {[dict exists $sized $inst_name/$pin_name] || [dict exists $sized [$net getName]]} continue
  dict set sized $inst_name/$pin_name 1
  dict set sized [$net getName] 1
  set driver [$net getFirstOutput]
  set name eco_driver[dict size $sized]
  while {[$block findInst $name] ne "NULL"} { append name _1 }

  # Buffer a net from an input port at the port. test_mode ran 2 mm to the partitions' pin buffers at 3.1 ns (T44),
  # since the function constraints hold it constant and repair_design passed it over.
  if {$driver eq "NULL"} {
    set port [lindex [$net getBTerms] 0]
    if {$port eq "" || [$port getIoType] ne "INPUT" || [$net isDoNotTouch]} {
      puts "eco: $inst_name/$pin_name stays over its limit on [$net getName], which has no driver to size"
      continue
    }
    set box [$port getBBox]
    insert_buffer -buffer_cell sg13g2_buf_16 -net [get_nets [$net getName]] -buffer_name $name -net_name ${name}_in \
      -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    puts "eco: a buf_16 put behind port [$port getName] for $inst_name/$pin_name"
    continue
  }
  set driver_inst [$driver getInst]
  set master [[$driver_inst getMaster] getName]

  # Take the driver's own line as handled too, since a buffer put behind it renames the net
  dict set sized [$driver_inst getName]/[[$driver getMTerm] getName] 1

  # Buffer a net from an SRAM output beside the SRAM's pin, since the macro cannot be sized. Three data outputs of
  # the ghost SRAM drove about 250 um to their loads at up to 71 fF, over the pin's 64 fF (T44).
  if {[[$driver_inst getMaster] isBlock] && $master ne "sarod_channel" && ![$net isDoNotTouch]} {
    set box [$driver getBBox]
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] -buffer_name $name -net_name ${name}_in \
      -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    puts "eco: a buf_4 put beside [$driver_inst getName]/[[$driver getMTerm] getName] for $inst_name/$pin_name"
    continue
  }
  # Split the wire to a far load of a buf_16 with a second buf_16 halfway, since sizing cannot help it further. A
  # buf_16 drove 1.24 pF over 1.55 mm to _6061_/A2 at 2.81 ns (T50).
  set load_pin [$inst findITerm $pin_name]
  if {$master eq "sg13g2_buf_16" && ![$driver_inst isDoNotTouch] && ![$net isDoNotTouch] && $driver ne $load_pin} {
    lassign [$driver_inst getLocation] x0 y0
    lassign [$inst getLocation] x1 y1
    insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [get_pins $inst_name/$pin_name] -buffer_name $name \
      -net_name ${name}_out -location [list [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]]
    puts "eco: a buf_16 put halfway from [$driver_inst getName] to $inst_name/$pin_name"
  } elseif {[[$driver_inst getMaster] isBlock] || [$driver_inst isDoNotTouch] || [$net isDoNotTouch] || $master eq "sg13g2_buf_16"} {
    puts "eco: $inst_name/$pin_name stays over its limit behind [$driver_inst getName] ($master)"
  } elseif {[string match sg13g2_buf_* $master]} {
    $driver_inst swapMaster [[ord::get_db] findMaster sg13g2_buf_16]
    puts "eco: [$driver_inst getName] sized from $master to sg13g2_buf_16 for $inst_name/$pin_name"
  } else {
    lassign [$driver_inst getLocation] x y
    insert_buffer -buffer_cell sg13g2_buf_16 -net [get_nets [$net getName]] -buffer_name $name -net_name ${name}_in \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    puts "eco: a buf_16 put behind [$driver_inst getName] ($master) for $inst_name/$pin_name"
  }
}
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -verbose
foreach inst $freed_cells {
  if {[$block findInst [$inst getName]] ne "NULL"} { $inst setDoNotTouch 1 }
}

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
# Hold repair keeps the setup margin of setup repair. With none, the path from u_stats.op_word[7] into the ghost
# SRAM's A_DIN[26] signed off at -0.045 ns through three of its delay cells (T56).
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
foreach net $held_nets { $net setDoNotTouch 0 }

# Put a delay cell at a data pin unless it takes the pin's setup slack below the setup margin; 1 if it stays
proc ::hold_delay {pin name} {
  insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins $pin -buffer_name $name -net_name ${name}_out
  set setup [get_property $pin slack_max]
  if {![string is double -strict $setup] || $setup >= $::env(ECO_SETUP_MARGIN)} { return 1 }
  # insert_buffer numbers the name that it is given, so the cell is found as the pin's new driver
  set iterm [[sta::sta_to_db_inst [$pin instance]] findITerm [$pin port_name]]
  set inst [[[$iterm getNet] getFirstOutput] getInst]
  if {[[$inst getMaster] getName] ne "sg13g2_dlygate4sd1_1"} { error "eco: no delay cell drives [sta::get_full_name $pin]" }
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  puts "eco: no delay cell at [sta::get_full_name $pin], whose setup slack it took to [format %.3f $setup] ns"
  return 0
}

# Put delay cells at the flops that the held nets reach, until each has the flat margin of hold. Timed flat, the
# partitions' outputs reach the spine 0.11 ns earlier than their views say, and u_spine.out_tdata[33] missed hold
# by 0.008 ns at the fast corner (T38).
set delayed 0
foreach net $held_nets {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    for {set count 0} {$count < 3} {incr count} {
      set slack [get_property $pin slack_min]
      if {![string is double -strict $slack] || $slack >= $::env(ECO_HOLD_FLAT_MARGIN)} break
      set name hold_flat$delayed
      while {[$block findInst $name] ne "NULL"} { append name _1 }
      if {![::hold_delay $pin $name]} break
      incr delayed
    }
  }
}
puts "eco: $delayed delay cells at flops behind partition outputs and held repeaters"

# Put delay cells at the flops that the input ports reach, until each has the hold margin against the register that
# sign-off and the flat timing check take as the reference. This session takes the register nearest the mean arrival
# of the top's registers over both corners, sign-off the one nearest it at each corner alone, and flat timing the one
# nearest the mean of every register, most of them in the partitions. At the fast corner sign-off's register was
# clocked 0.137 ns earlier, and scan_in[54] missed hold by 0.011 ns there where this session read +0.125 ns. Flat
# timing's register was clocked 0.70 ns before the flop at the slow corner, and the path missed by 0.135 ns (T44).
proc ::view_latency {corner} {
  set view [lsearch -inline -glob $::env([string toupper $corner]_LIB_FILES) *sarod_channel_$corner.lib]
  if {$view eq ""} { error "eco: no sarod_channel $corner view in [string toupper $corner]_LIB_FILES" }
  set text [read [set file [open $view]]]
  close $file
  set sum 0.0
  foreach side {min max} {
    set pattern [string map [list SIDE $side] {timing_type : SIDE_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}]
    if {![regexp $pattern $text -> value]} { error "eco: no ${side}_clock_tree_path on clk in $view" }
    set sum [expr {$sum + $value}]
  }
  return [expr {$sum / 2.0 * 1e-9}]
}
set hold_targets {}
foreach clock_name {clk reg_clk} {
  lassign [::clock_arrival::measure $clock_name] name arrivals means
  set reference $::clock_arrival::chosen([lindex [array names ::clock_arrival::chosen $clock_name,*] 0])
  set reference_times [dict get [::clock_arrival::at_vertex [lindex [$reference vertices] 0] rise 1] $clock_name]
  dict for {corner mean} $means {
    set nearest {}
    dict for {pin times} $arrivals {
      if {![dict exists $times $corner]} continue
      set offset [expr {abs([dict get $times $corner] - $mean)}]
      if {![llength $nearest] || $offset < [lindex $nearest 0]} { set nearest [list $offset [dict get $times $corner]] }
    }
    set shift [expr {max(0.0, [dict get $reference_times $corner] - [lindex $nearest 1])}]
    if {$clock_name eq "clk"} {
      set flat [::view_latency $corner]
      foreach index {0 1 2 3} {
        set flat [expr {$flat + [dict get [::clock_arrival::at_vertex [lindex [[get_pins u_channel$index/clk] vertices] 0] rise 1] clk $corner] / 4.0}]
      }
      set shift [expr {max($shift, [dict get $reference_times $corner] - $flat)}]
    }
    set shift [sta::time_sta_ui $shift]
    dict set hold_targets $clock_name $corner [expr {$::env(HOLD_SLACK_MARGIN) + $shift}]
    puts "eco: $clock_name's input reference at the $corner corner is [format %.3f $shift] ns later than sign-off's or flat timing's"
  }
}

# Time the hold of a pin from the input ports at one corner
proc ::port_hold_slack {pin corner} {
  set path [lindex [find_timing_paths -path_delay min -corner $corner -from [all_inputs -no_clocks] -to $pin] 0]
  if {$path eq ""} { return "" }
  return [list [get_property [get_property $path startpoint_clock] full_name] [get_property $path slack]]
}

# Find the endpoints first, since an inserted cell invalidates the paths found
set endpoints {}
foreach corner [dict keys [dict get $hold_targets clk]] {
  set worst [tcl::mathfunc::max [dict get $hold_targets clk $corner] [dict get $hold_targets reg_clk $corner]]
  foreach path [find_timing_paths -path_delay min -corner $corner -from [all_inputs -no_clocks] -group_path_count 1000 \
                  -endpoint_path_count 1 -slack_max $worst] {
    set pin [get_property $path endpoint]
    if {[$pin is_top_level_port] || $pin in $endpoints} continue
    lappend endpoints $pin
  }
}
set port_delays 0
foreach pin $endpoints {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[[$inst getMaster] isBlock] || [$inst isDoNotTouch]} continue
  for {set count 0} {$count < 4} {incr count} {
    set short 0
    foreach corner [dict keys [dict get $hold_targets clk]] {
      set found [::port_hold_slack $pin $corner]
      if {![llength $found] || ![dict exists $hold_targets [lindex $found 0]]} continue
      if {[lindex $found 1] < [dict get $hold_targets [lindex $found 0] $corner]} { set short 1 }
    }
    if {!$short} break
    set name hold_port$port_delays
    while {[$block findInst $name] ne "NULL"} { append name _1 }
    if {![::hold_delay $pin $name]} break
    incr port_delays
  }
}
puts "eco: $port_delays delay cells at flops that input ports reach"

# Put a diode beside each gate that an input port's net reaches more than 30 um from the port, unless one stands
# within 10 um. The port brings no diffusion of its own, and the kit's antenna deck without its diode credit found
# scan_in[47] into the hold buffer hold6135 at a ratio of 202.6 against 200 (T41), with the net's only diode far away.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set port_diodes 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
  set box [$bterm getBBox]
  set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set port_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set diodes {}
  set gates {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} continue
    if {[$master getName] eq "sg13g2_antennanp"} {
      lappend diodes [[$iterm getInst] getLocation]
    } elseif {[$iterm isInputSignal]} {
      lappend gates $iterm
    }
  }
  foreach iterm $gates {
    lassign [[$iterm getInst] getLocation] x y
    if {abs($x - $port_x) + abs($y - $port_y) <= 30 * $dbu} continue
    set near 0
    foreach diode $diodes {
      lassign $diode diode_x diode_y
      if {abs($x - $diode_x) + abs($y - $diode_y) <= 10 * $dbu} { set near 1 }
    }
    if {$near} continue
    set name port_antenna$port_diodes
    while {[$block findInst $name] ne "NULL"} { append name _1 }
    set diode [odb::dbInst_create $block $diode_master $name]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    lappend diodes [list $x $y]
    incr port_diodes
  }
}
puts "eco: $port_diodes diodes put beside gates far from their input ports"

# Give a macro input, or a gate that a partition drives, a diode again where repair has put a new net there
source $::env(SAROD_ROOT)/flow/sarod_top/macro_diodes.tcl
puts "eco: [::macro_diodes $block] diodes put at macro inputs and at gates that partitions drive"

# Take each new or resized cell that stands over a partition to the edge nearest the pins that it connects. Taken
# to the nearest edge instead, hold buffers on nets from the strip stood in the row channel and drove 1.4 mm back
# to the strip (hold6187, 749 fF, T35).
set to_edge 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isBlock] || ([dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName])} continue
  lassign [$inst getLocation] x y
  foreach area $partitions {
    lassign $area x0 y0 x1 y1
    if {$x <= $x0 - $margin || $x >= $x1 + $margin || $y <= $y0 - $margin || $y >= $y1 + $margin} continue
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst} continue
        set box [$other getBBox]
        lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
    set halo [expr {round($::env(PARTITION_HALO) * [$block getDbUnitsPerMicron])}]
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set best {}
    foreach {nx ny} [list [expr {$x0 - $margin - $halo - $width}] $y [expr {$x1 + $margin + $halo}] $y \
                          $x [expr {$y0 - $margin - $halo - $height}] $x [expr {$y1 + $margin + $halo}]] {
      set length 0
      foreach pin $pins {
        lassign $pin px py
        set length [expr {$length + abs($px - $nx) + abs($py - $ny)}]
      }
      if {![llength $best] || $length < [lindex $best 0]} { set best [list $length $nx $ny] }
    }
    $inst setLocation [lindex $best 1] [lindex $best 2]
    incr to_edge
  }
}
puts "eco: $to_edge new cells taken off the partitions toward their pins"

# Add the spare cell groups, which repair must not touch
source $::env(SAROD_ROOT)/flow/sarod_top/spare_cells.tcl
::legalize_repair $masters
puts "eco after repair, new nets estimated by the resizer:"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout

# Count the nets that reach a new or moved cell, then drop every net's wires and route the whole top again on
# its guides. Routed again alone, those nets drew the router into the trees' rule-bound nets, one of which it left
# open with narrow TopMetal1 (clock_trunk_5_out, T36), with or without the rules.
# The global route keeps the overflow that the routing stage allowed, as that stage does: without -allow_congestion
# it stopped T43's first round ([ERROR GRT-0232]), and with it detailed routing ended with no violation.
set nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [$inst getLocation]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { dict set nets [$net getName] $net }
  }
}
# Count the clock nets whose flops changed, whose old wires would otherwise stay at the flops' pins
dict for {name net} $clock_changed { dict set nets $name $net }

# The last stage routes only the changed nets, so that the wiring that the rounds before have read stays as it is.
set dropped 0
if {$::env(ECO_ROUTE_ALL)} {
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr dropped
  }
  puts "eco: [dict size $nets] nets changed, the wires of all $dropped routed nets dropped"
} else {
  # Take the trunk's nets in as well, so that the router lays each of them whole. Left with their wires, three were
  # rerouted in part near the changed nets and cut, and clock_trunk_4_out lost its TopMetal1 run from
  # (1293.78, 165.48) to (1293.78, 216.30) um (T53).
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} { dict set nets [$net getName] $net }
  }
  dict for {name net} $nets {
    if {[$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr dropped
  }
  puts "eco: [dict size $nets] nets changed, the wires of $dropped of them dropped"
}
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_$::env(ECO_OUTPUT).rpt

# Route the changed nets, then repair the antennas that the new routes break. The trunk's nets stay dont_touch
# unless one of them breaks the ratio, so that antenna repair adds no diode to them (T25). Note that the router still
# took one trunk net up again in T36 and left it open (clock_trunk_5_out).
# Antenna repair routes globally again, and keeps the overflow allowed as well: without it, the detailed route after
# it stopped T43's first round ([ERROR DRT-0352] Input route guides are congested).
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
  repair_antennas -allow_congestion
  foreach net $freed { $net setDoNotTouch 1 }
  detailed_route {*}$route_args
}

# Fill the rows again
filler_placement $::env(FILL_CELLS)
global_connect
puts "eco: [check_antennas] nets over the antenna ratio after repair"
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
