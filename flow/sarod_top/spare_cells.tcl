# Top spare cell groups

# The top's tree reaches only the strip and the east margin, and a spare flop hung on a far leaf broke the clock
# slew limit (T27). Every input of a top group is therefore tied low, the clock and the reset too, which also holds
# the flop's output at 0. An ECO that takes a spare flop connects its clock then.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {$::env(TOP_SPARE_REACH) * $dbu}]
set bin_size $reach
set spare_masters {sg13g2_sdfrbpq_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_2 sg13g2_buf_2 sg13g2_mux2_1
  sg13g2_a21oi_1 sg13g2_o21ai_1}

# Find the areas where no group may stand: the partitions with their halos, the hard blockages, and the column
# channel between the south partitions, whose holes hold the trunk's buffers
set halo [expr {round($::env(PARTITION_HALO) * $dbu)}]
set blocked {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] || ([$box xMax] - [$box xMin] < 100 * $dbu && [$box yMax] - [$box yMin] < 100 * $dbu)} {
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set south_west [[$block findInst u_channel2] getBBox]
set south_east [[$block findInst u_channel3] getBBox]
lappend blocked [list [$south_west xMax] [$south_west yMin] [$south_east xMin] [$south_west yMax]]

# Judge every placed cell, and take those that stand outside the blocked areas as candidate places
set points {}
set candidates {}
set seen {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isCore] || [string match spare_* [$inst getName]]} continue
  if {[regexp {^sg13g2_(fill|decap)} [$master getName]]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[dict exists $seen [list $x $y]]} continue
  dict set seen [list $x $y] 1
  lappend points [list $x $y]
  set inside 0
  foreach area $blocked {
    lassign $area x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { set inside 1; break }
  }
  if {!$inside} { lappend candidates [list $x $y] }
}

# Sort the cells and the candidate places into bins of the reach, so that a group's cover is counted from its
# neighbours only
proc ::spare_bins {points bin_size} {
  set bins {}
  foreach point $points {
    lassign $point x y
    dict lappend bins [list [expr {$x / $bin_size}] [expr {$y / $bin_size}]] $point
  }
  return $bins
}
proc ::spare_keys {bins bin_size x y} {
  set keys {}
  set column [expr {$x / $bin_size}]
  set row [expr {$y / $bin_size}]
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set key [list [expr {$column + $dx}] [expr {$row + $dy}]]
      if {[dict exists $bins $key]} { lappend keys $key }
    }
  }
  return $keys
}
proc ::spare_near {bins bin_size x y reach} {
  set found {}
  foreach key [::spare_keys $bins $bin_size $x $y] {
    foreach point [dict get $bins $key] {
      lassign $point px py
      if {hypot($px - $x, $py - $y) <= $reach} { lappend found $point }
    }
  }
  return $found
}
set open [::spare_bins $points $bin_size]
set places [::spare_bins $candidates $bin_size]

# Take the cells that a group covers out of the open bins
proc ::spare_cover {open bin_size x y reach} {
  foreach key [::spare_keys $open $bin_size $x $y] {
    dict set open $key [lmap point [dict get $open $key] {
      lassign $point px py
      expr {hypot($px - $x, $py - $y) <= $reach ? [continue] : $point}
    }]
  }
  return $open
}

# Count the cells that existing groups cover, so that a second pass adds nothing
foreach inst [$block getInsts] {
  if {![string match spare_*_flop [$inst getName]]} continue
  set box [$inst getBBox]
  set open [::spare_cover $open $bin_size [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $reach]
}

# Build a group with its flop centred on a place: the scan flop and the gates, every input tied low, with a new tie
# cell for each eight inputs to meet the library's fanout limit
set index 0
set created 0
proc ::spare_group {block db masters index x y} {
  while {[$block findInst spare_${index}_flop] ne "NULL"} { incr index }
  set location [expr {$x - [[$db findMaster sg13g2_sdfrbpq_1] getWidth] / 2}]
  set ties 0
  set loads 8
  foreach master $masters {
    set name [expr {$master eq "sg13g2_sdfrbpq_1" ? "flop" : [regsub {^sg13g2_} $master {}]}]
    set cells [list [odb::dbInst_create $block [$db findMaster $master] spare_${index}_$name]]
    foreach iterm [[lindex $cells 0] getITerms] {
      if {![$iterm isInputSignal]} continue
      if {$loads == 8} {
        set low [odb::dbNet_create $block spare_${index}_low$ties]
        set tie [odb::dbInst_create $block [$db findMaster sg13g2_tielo] spare_${index}_tie$ties]
        [$tie findITerm L_LO] connect $low
        lappend ::spare_nets $low
        lappend cells $tie
        incr ties
        set loads 0
      }
      $iterm connect $low
      incr loads
    }
    foreach inst $cells {
      $inst setLocation $location $y
      $inst setPlacementStatus PLACED
      lappend ::spare_cells $inst
      set location [expr {$location + [[$inst getMaster] getWidth]}]
    }
  }
  return $index
}
set ::spare_nets {}
set ::spare_cells {}

# Sweep the cells from west to east. For each one still open, put a group at the place within its reach that
# covers the most open cells.
proc ::spare_sweep {targets} {
  upvar open open places places bin_size bin_size reach reach block block db db spare_masters spare_masters index index dbu dbu created created
  set beyond {}
  foreach point [lsort -integer -index 0 $targets] {
    lassign $point target_x target_y
    if {[lsearch -exact [::spare_near $open $bin_size $target_x $target_y 0] $point] < 0} continue
    set near [::spare_near $places $bin_size $target_x $target_y $reach]
    if {![llength $near]} {
      lappend beyond $point
      continue
    }
    set best {}
    set best_count 0
    set step [expr {max(1, [llength $near] / 60)}]
    for {set position 0} {$position < [llength $near]} {incr position $step} {
      lassign [lindex $near $position] x y
      set count [llength [::spare_near $open $bin_size $x $y $reach]]
      if {$count > $best_count} {
        set best_count $count
        set best [list $x $y]
      }
    }
    lassign $best x y
    set open [::spare_cover $open $bin_size $x $y $reach]
    set index [::spare_group $block $db $spare_masters $index $x $y]
    puts [format "spare cells: group %d at %.1f %.1f um covers %d more cells" $index [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $best_count]
    incr index
    incr created
  }
  return $beyond
}
set beyond [::spare_sweep $points]

# Open three rows above each hole of the central channel's blockage that holds a cell beyond reach, and put a group
# there. No other place lies within reach of the trunk's buffers and the partitions' diodes in the holes, which
# leave no room for a group themselves.
if {[llength $beyond]} {
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set opened {}
  foreach point $beyond {
    lassign $point x y
    set above {}
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      if {[$blockage isSoft] || $x < [$box xMin] || $x > [$box xMax] || [$box yMin] < $y} continue
      if {![llength $above] || [$box yMin] < [[$above getBBox] yMin]} { set above $blockage }
    }
    if {![llength $above] || [lsearch -exact $opened $above] >= 0} continue
    lappend opened $above
  }
  foreach blockage $opened {
    set box [$blockage getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    odb::dbBlockage_destroy $blockage
    odb::dbBlockage_create $block $x0 [expr {$y0 + 3 * $row_height}] $x1 $y1
    lappend places_added [list [expr {($x0 + $x1) / 2}] [expr {$y0 + $row_height}]]
    puts [format "spare cells: three rows opened above the central channel's hole at %.1f um" [expr {$y0 / double($dbu)}]]
  }
  if {[info exists places_added]} {
    set places [::spare_bins $places_added $bin_size]
    set beyond [::spare_sweep $beyond]
  }
}
# Connect the supplies before the groups become dont_touch, since global_connect skips dont_touch cells
# ([WARNING ODB-0383]), which left 1,364 supply pins of T40's groups on no net
global_connect
foreach inst $::spare_cells { $inst setDoNotTouch 1 }
foreach net $::spare_nets { $net setDoNotTouch 1 }
puts "spare cells: $created groups added, [expr {[llength $points] - [llength $beyond]}] of [llength $points] cells within [expr {$reach / $dbu}] um of a spare flop"
if {[llength $beyond]} {
  puts "spare cells: [llength $beyond] cells have no place for a group within reach, first at [lmap value [lindex $beyond 0] {expr {$value / double($dbu)}}] um"
}
