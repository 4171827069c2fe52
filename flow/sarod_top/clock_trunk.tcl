# Core clock trunk

set trunk_buffer sg13g2_buf_16
set tap_buffer sg13g2_buf_8
set stage_length 345.0

set block [ord::get_db_block]
set to_dbu [$block getDbUnitsPerMicron]
set trunk_master [[ord::get_db] findMaster $trunk_buffer]
set tap_master [[ord::get_db] findMaster $tap_buffer]

proc center {box to_dbu} {
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $to_dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $to_dbu}]
}

# Find the clock port and each partition's clock pin
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
lassign [center [[lindex [$clock_port getBPins] 0] getBBox] $to_dbu] port_x port_y
set pins {}
foreach index {0 1 2 3} {
  set inst [$block findInst u_channel$index]
  set iterm [$inst findITerm clk]
  if {[$iterm getNet] ne $clock_net} { error "u_channel$index/clk is not on the clk net" }
  dict set pins $index [center [$iterm getBBox] $to_dbu]
  dict set halos $index [expr {[[$inst getHalo] yMin] / double($to_dbu)}]
}

# Take the junctions from the floorplan: J where the central channel meets the strip, K where it meets the row channel
set west [[[$block findInst u_channel2] getBBox] xMax]
set east [[[$block findInst u_channel3] getBBox] xMin]
set junction_x [expr {($west + $east) / 2.0 / $to_dbu}]
set south_top [expr {[[[$block findInst u_channel2] getBBox] yMax] / double($to_dbu)}]
set north_bottom [expr {[[[$block findInst u_channel0] getBBox] yMin] / double($to_dbu)}]
set row_track [expr {($south_top + $north_bottom) / 2.0}]

# Run the strip's part of the trunk out and back on two rows just below the south partitions' halo
set south_bottom [expr {[[[$block findInst u_channel2] getBBox] yMin] / double($to_dbu)}]
set strip_track [expr {$south_bottom - 28.0}]
set return_track [expr {$south_bottom - 42.0}]

# Point at a distance along a polyline
proc along {points distance} {
  foreach {x0 y0} [lrange $points 0 1] break
  foreach {x1 y1} [lrange $points 2 end] {
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$distance <= $length || $length == 0} {
      set fraction [expr {$length == 0 ? 0 : $distance / $length}]
      return [list [expr {$x0 + ($x1 - $x0) * $fraction}] [expr {$y0 + ($y1 - $y0) * $fraction}]]
    }
    set distance [expr {$distance - $length}]
    set x0 $x1
    set y0 $y1
  }
  return [list $x0 $y0]
}

proc path_length {points} {
  set total 0.0
  for {set i 0} {$i + 3 < [llength $points]} {incr i 2} {
    lassign [lrange $points $i [expr {$i + 3}]] x0 y0 x1 y1
    set total [expr {$total + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  return $total
}

# Add a buffer at a point, driven by a net, and return its output net.
# The net's name differs from the buffer's, since a SPEF reader takes a node of a net that is named like an
# instance for a pin of that instance (STA-1652, T20).
proc add_buffer {block master name x y input to_dbu} {
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($x * $to_dbu)}] [expr {round($y * $to_dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_out]
  [$inst findITerm X] connect $output
  lappend ::clock_trunk_cells $inst
  lappend ::clock_trunk_nets $output
  return $output
}

# Lay buffers every stage length along a polyline and return the last output net
proc lay_segment {block master name points count input to_dbu} {
  set spacing [expr {[path_length $points] / $count}]
  set net $input
  for {set k 0} {$k < $count} {incr k} {
    lassign [along $points [expr {$k * $spacing}]] x y
    set net [add_buffer $block $master ${name}_$k $x $y $net $to_dbu]
  }
  puts [format "clock trunk %-12s %d buffers over %.0f um, %.0f um apart" $name $count [path_length $points] $spacing]
  return $net
}

set ::clock_trunk_cells {}
set ::clock_trunk_nets {}

# Bring the top's registers that the placer left in the row channel down into the strip, so that the top's own
# tree stays in the strip and the east margin. Their inputs come from the north partitions with a whole cycle.
# Registers at the row channel's east end stay in the east margin, whose tap serves them. Taken into the strip they
# stood at its east end on the strip's tree, 0.71 ns after the mean of the port registers (T51, u_spine.out_tdata[11]).
set margin_x [[[$block findInst u_channel3] getBBox] xMax]
set margin_y [[[$block findInst u_channel3] getBBox] yMin]
set moved 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
  lassign [$inst getLocation] x y
  if {$x < $margin_x && $y > $south_top * $to_dbu && $y < $north_bottom * $to_dbu} {
    $inst setLocation $x [expr {round(($strip_track - 12.0) * $to_dbu)}]
    incr moved
  }
}
puts "clock trunk: $moved registers moved from the row channel into the strip"

# Legalize the moved registers. Registers stacked in one column of the row channel land on one point, and the tree
# builder left one of three such sinks without a clock (T50, u_spine.out_tdata[10]).
if {$moved > 0} {
  detailed_placement
}

# Move every sink off the port's net, which then drives the trunk alone
set sinks [$clock_net getITerms]
foreach iterm $sinks { $iterm disconnect }

# Run the common trunk from the port north into the strip and east to J
set port_row [expr {[[$block getCoreArea] yMin] / double($to_dbu) + 4.0}]
set common [list $port_x $port_row $port_x $strip_track $junction_x $strip_track]
set stages [expr {max(1, round([path_length $common] / $stage_length))}]
set trunk [lay_segment $block $trunk_master clock_trunk $common $stages $clock_net $to_dbu]

# Size every branch from J to the length of the farthest, north-east one
lassign [dict get $pins 1] far_x far_y
set pin_row [expr {$far_y - [dict get $halos 1] - 4.0}]
set branch_length [expr {($row_track - $strip_track) + abs($far_x - $junction_x) + abs($pin_row - $row_track)}]
set branch_stages [expr {max(2, round($branch_length / $stage_length))}]

# Run the north branch up the central channel to K, then west and east along the row channel
set rise [list $junction_x $strip_track $junction_x $row_track]
set rise_stages [expr {max(1, round([path_length $rise] / ($branch_length / $branch_stages)))}]

# Check that the floorplan left a hole in the central channel's blockage for each buffer of the rise
set pieces 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMin] <= $junction_x * $to_dbu && [$box xMax] >= $junction_x * $to_dbu} { incr pieces }
}
if {$pieces != $rise_stages} {
  error "the central channel's blockage has [expr {$pieces - 1}] holes for a rise of $rise_stages buffers"
}
set north [lay_segment $block $trunk_master clock_north $rise $rise_stages $trunk $to_dbu]
set branch_nets {}
foreach {index side} {0 west 1 east} {
  lassign [dict get $pins $index] pin_x pin_y
  set pin_row [expr {$pin_y - [dict get $halos $index] - 4.0}]
  set points [list $junction_x $row_track $pin_x $row_track $pin_x $pin_row]
  set net [lay_segment $block $trunk_master clock_north_$side $points [expr {$branch_stages - $rise_stages}] $north $to_dbu]
  dict set branch_nets $index [add_buffer $block $trunk_master clock_pin$index $pin_x $pin_row $net $to_dbu]
}

# Run each south branch out along the strip and back to its pin, as long as a north branch
foreach {index direction} {2 -1 3 1} {
  lassign [dict get $pins $index] pin_x pin_y
  set pin_row [expr {$pin_y - [dict get $halos $index] - 4.0}]
  set rise [expr {abs($pin_row - $return_track) + ($strip_track - $return_track)}]
  set turn_x [expr {$direction > 0 ? ($branch_length - $rise + $junction_x + $pin_x) / 2.0 : ($junction_x + $pin_x - $branch_length + $rise) / 2.0}]
  set points [list $junction_x $strip_track $turn_x $strip_track $turn_x $return_track $pin_x $return_track $pin_x $pin_row]
  set net [lay_segment $block $trunk_master clock_south_$index $points $branch_stages $trunk $to_dbu]
  dict set branch_nets $index [add_buffer $block $trunk_master clock_pin$index $pin_x $pin_row $net $to_dbu]
}

# Hand each partition's clock pin to its branch, and the top's own sinks to taps for the tree builder
proc add_tap {block master name x y input to_dbu} {
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($x * $to_dbu)}] [expr {round($y * $to_dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  return $inst
}
set tap_cell [add_tap $block $tap_master clock_tap [expr {$junction_x + 20.0}] [expr {$strip_track - 20.0}] $trunk $to_dbu]
set tap [odb::dbNet_create $block clock_top]
[$tap_cell findITerm X] connect $tap

# Give every register east of the partitions a tap of their own, those at the strip's east end below the margin
# too. On the strip's tree, whose tap stands at J, u_spine.out_tvalid[2] at x 4,040 um in the strip came 0.66 ns
# after the mean of the top's registers (T56). On one tree with the strip's registers,
# the north channels' output registers up to y 1,935 um put the tree's upper buffers into the row channel, and
# the statistics SRAMs' leaves came out 0.67 ns behind their registers (T11). Feed the tap by trunk buffers from J
# to the middle of the margin's column: its own tree is short, and hung on J by one wire it loaded the trunk (T13).
set margin_feed_x [expr {($margin_x + [[$block getCoreArea] xMax]) / 2.0 / $to_dbu}]
set margin_feed_y [expr {($margin_y / double($to_dbu) + $north_bottom) / 2.0}]
set points [list $junction_x $strip_track $margin_feed_x $strip_track $margin_feed_x $margin_feed_y]
set margin_feed [lay_segment $block $trunk_master clock_margin_feed $points [expr {round([path_length $points] / $stage_length)}] $trunk $to_dbu]
set margin_cell [add_tap $block $tap_master clock_tap_margin $margin_feed_x $margin_feed_y $margin_feed $to_dbu]
set margin_tap [odb::dbNet_create $block clock_margin]
[$margin_cell findITerm X] connect $margin_tap

set margin_sinks 0
foreach iterm $sinks {
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  if {[[$inst getMaster] getName] eq "sarod_channel"} {
    regexp {u_channel(\d)} [$inst getName] -> index
    $iterm connect [dict get $branch_nets $index]
  } elseif {$x >= $margin_x} {
    $iterm connect $margin_tap
    incr margin_sinks
  } else {
    $iterm connect $tap
  }
}
puts "clock trunk: $margin_sinks east margin registers on tap net clock_margin"

# Route the trunk at double width and spacing on Metal5 and TopMetal1, and keep repair off it
set tech [ord::get_db_tech]
set widths {}
set spacings {}
foreach layer {Metal5 TopMetal1} {
  set tech_layer [$tech findLayer $layer]
  lappend widths $layer [expr {2.0 * [$tech_layer getWidth] / $to_dbu}]
  lappend spacings $layer [expr {2.0 * [$tech_layer getSpacing] / $to_dbu}]
}
create_ndr -name clock_trunk -width $widths -spacing $spacings
set rule [$block findNonDefaultRule clock_trunk]
foreach net $::clock_trunk_nets {
  $net setNonDefaultRule $rule
  $net setSigType CLOCK
}
$clock_net setNonDefaultRule $rule
global_connect
set_dont_touch [concat [lmap net $::clock_trunk_nets {$net getName}] clk]
set_dont_touch [lmap inst $::clock_trunk_cells {$inst getName}]
puts "clock trunk: [llength $::clock_trunk_cells] buffers, [llength $sinks] sinks moved, tap net clock_top"
