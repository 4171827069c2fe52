# Spare cell groups

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_width [expr {round(0.48 * $dbu)}]
set row_height [expr {round(3.78 * $dbu)}]
set pitch [expr {round($::env(SPARE_PITCH) * $dbu)}]
set reach [expr {$::env(SPARE_REACH) * $dbu}]
set clock_net [[$block findBTerm $::env(SPARE_CLOCK)] getNet]
# A spare flop's scan enable follows scan_en, or is tied low where SPARE_TIED_SHIFT is set. The top's groups are
# spread over the whole die, and one scan_en net to all of them left 17 ns of slew (T26).
if {[info exists ::env(SPARE_TIED_SHIFT)] && $::env(SPARE_TIED_SHIFT)} {
  set shift_net ""
} else {
  set shift_net [[$block findBTerm scan_en] getNet]
}
set gates {sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_2 sg13g2_buf_2 sg13g2_mux2_1 sg13g2_a21oi_1 sg13g2_o21ai_1}

# Find the keep-outs of the macros and their halos, and the hard placement blockages
set keep_outs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set halo [$inst getHalo]
  lappend keep_outs [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
    [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc ::spare_inside {x y keep_outs} {
  foreach box $keep_outs {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return $box }
  }
  return {}
}

# Find the nearest point at which a group's outline clears every keep-out, on rings 5 um apart, and snap it to a
# row and a site. A group takes two rows of 21 um.
set ::spare_width 22000
set ::spare_height [expr {2 * $row_height}]
proc ::spare_fits {x y keep_outs core} {
  if {$x < [$core xMin] || $x + $::spare_width > [$core xMax] || $y < [$core yMin] || $y + $::spare_height > [$core yMax]} {
    return 0
  }
  foreach box $keep_outs {
    lassign $box x0 y0 x1 y1
    if {$x < $x1 && $x + $::spare_width > $x0 && $y < $y1 && $y + $::spare_height > $y0} { return 0 }
  }
  return 1
}
proc ::spare_legal {x y keep_outs core site_width row_height} {
  set snap_x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
  set snap_y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
  for {set ring 0} {$ring <= 80} {incr ring} {
    set reach [expr {$ring * 5000}]
    set best {}
    for {set step -$ring} {$step <= $ring} {incr step} {
      set along [expr {$step * 5000}]
      foreach {dx dy} [list $along -$reach $along $reach -$reach $along $reach $along] {
        set cx [expr {[$core xMin] + (($snap_x + $dx - [$core xMin]) / $site_width) * $site_width}]
        set cy [expr {[$core yMin] + (($snap_y + $dy - [$core yMin]) / $row_height) * $row_height}]
        if {![::spare_fits $cx $cy $keep_outs $core]} continue
        set distance [expr {hypot($cx - $x, $cy - $y)}]
        if {![llength $best] || $distance < [lindex $best 0]} { set best [list $distance $cx $cy] }
      }
    }
    if {[llength $best]} { return [lrange $best 1 2] }
  }
  return [list $snap_x $snap_y]
}

# Build one group: a scan flop on the core clock with tied data and reset, and tied gates beside it
proc ::spare_group {block db index x y clock_net shift_net gates} {
  set low [odb::dbNet_create $block "spare_$index\_low"]
  set high [odb::dbNet_create $block "spare_$index\_high"]
  set flop [odb::dbInst_create $block [$db findMaster sg13g2_sdfrbpq_1] "spare_$index\_flop"]
  set cells [list [odb::dbInst_create $block [$db findMaster sg13g2_tielo] "spare_$index\_tie_low"] \
                  [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] "spare_$index\_tie_high"]]
  [[lindex $cells 0] findITerm L_LO] connect $low
  [[lindex $cells 1] findITerm L_HI] connect $high
  [$flop findITerm D] connect $low
  [$flop findITerm RESET_B] connect $high
  [$flop findITerm CLK] connect $clock_net
  [$flop findITerm SCE] connect [expr {$shift_net eq "" ? $low : $shift_net}]
  [$flop findITerm Q] connect [odb::dbNet_create $block "spare_$index\_q"]
  [$flop findITerm SCD] connect [[$flop findITerm Q] getNet]
  foreach master $gates {
    set gate [odb::dbInst_create $block [$db findMaster $master] "spare_$index\_[regsub {^sg13g2_} $master {}]"]
    foreach iterm [$gate getITerms] {
      if {[$iterm isInputSignal]} { $iterm connect $low }
    }
    lappend cells $gate
  }

  # Place the flop and the ties on one row, and the gates on the row above
  set location $x
  foreach inst [linsert [lrange $cells 0 1] 0 $flop] {
    $inst setLocation $location $y
    $inst setPlacementStatus PLACED
    set location [expr {$location + [[$inst getMaster] getWidth]}]
  }
  set location $x
  foreach inst [lrange $cells 2 end] {
    $inst setLocation $location [expr {$y + $::spare_height / 2}]
    $inst setPlacementStatus PLACED
    set location [expr {$location + [[$inst getMaster] getWidth]}]
  }
  lappend ::spare_kept {*}$cells $low $high
  return $flop
}

# Lay the groups on a square grid over the core, where a pitch is given
set ::spare_kept {}
set spares {}
set index 0
for {set y [expr {[$core yMin] + $pitch / 2}]} {$pitch > 0 && $y < [$core yMax]} {incr y $pitch} {
  for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
    lassign [::spare_legal $x $y $keep_outs $core $site_width $row_height] lx ly
    lappend spares [::spare_group $block $db $index $lx $ly $clock_net $shift_net $gates]
    incr index
  }
}
puts "spare cells: $index groups on a [expr {$pitch / $dbu}] um grid"

# Add a group at the farthest cell until every cell lies within reach of a spare flop.
# Each cell keeps its distance to the nearest flop so far, which a new group can only shorten.
proc ::spare_distance {x y place} {
  lassign $place px py
  expr {hypot($x - $px - 8400, $y - $py - 1890)}
}
set places {}
foreach flop $spares { lappend places [$flop getLocation] }
set nearest {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isCore] || [string match spare_* [$inst getName]]} continue
  set box [$inst getBBox]
  set centre [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  set distance inf
  foreach place $places { set distance [expr {min($distance, [::spare_distance {*}$centre $place])}] }
  dict set nearest $inst [list $distance $centre]
}
set unreachable 0
while 1 {
  set worst 0
  set worst_inst ""
  dict for {inst entry} $nearest {
    if {[lindex $entry 0] > $worst} { set worst [lindex $entry 0]; set worst_inst $inst }
  }
  if {$worst <= $reach} break
  set box [$worst_inst getBBox]
  lassign [::spare_legal [$box xMin] [$box yMin] $keep_outs $core $site_width $row_height] lx ly

  # Leave out a cell whose nearest legal place for a group already holds one
  if {[list $lx $ly] in $places} {
    dict unset nearest $worst_inst
    incr unreachable
    puts "spare cells: [$worst_inst getName] is out of reach from the nearest place for a group"
    continue
  }
  lappend spares [::spare_group $block $db $index $lx $ly $clock_net $shift_net $gates]
  lappend places [list $lx $ly]
  dict for {inst entry} $nearest {
    lassign $entry distance centre
    set distance [expr {min($distance, [::spare_distance {*}$centre [list $lx $ly]])}]
    dict set nearest $inst [list $distance $centre]
  }
  puts "spare cells: group $index added at [expr {$lx / $dbu}] [expr {$ly / $dbu}] um for [$worst_inst getName]"
  incr index
  if {$index > 400} { error "spare cells: no cover after 400 groups" }
}
puts "spare cells: $index groups, every cell within [format %.1f [expr {$worst / $dbu}]] um of a spare flop, $unreachable left out of reach"

# Connect the supplies, then keep every gate, tie and tie net as it is, leaving the flops to the tree builder
global_connect
foreach object $::spare_kept { $object setDoNotTouch 1 }
