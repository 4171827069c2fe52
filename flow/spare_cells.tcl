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
set shift_net [[$block findBTerm scan_en] getNet]
set gates {sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_2 sg13g2_buf_2 sg13g2_mux2_1 sg13g2_a21oi_1 sg13g2_o21ai_1}

# Find the keep-outs of the macros and their halos
set keep_outs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set halo [$inst getHalo]
  lappend keep_outs [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
    [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
}

proc ::spare_inside {x y keep_outs} {
  foreach box $keep_outs {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return $box }
  }
  return {}
}

# Move a point out of any keep-out to its nearest edge, then snap it to a row and a site
proc ::spare_legal {x y keep_outs core site_width row_height} {
  set box [::spare_inside $x $y $keep_outs]
  if {[llength $box]} {
    lassign $box x0 y0 x1 y1
    set best {}
    foreach {distance nx ny} [list [expr {$x - $x0}] [expr {$x0 - 40000}] $y [expr {$x1 - $x}] [expr {$x1 + 2000}] $y \
                               [expr {$y - $y0}] $x [expr {$y0 - 8000}] [expr {$y1 - $y}] $x [expr {$y1 + 2000}]] {
      if {$nx < [$core xMin] || $nx > [$core xMax] - 40000 || $ny < [$core yMin] || $ny > [$core yMax] - 8000} continue
      if {![llength $best] || $distance < [lindex $best 0]} { set best [list $distance $nx $ny] }
    }
    if {[llength $best]} { lassign $best distance x y }
  }
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - 40000)}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - 8000)}]
  set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
  set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
  return [list $x $y]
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
  [$flop findITerm SCE] connect $shift_net
  [$flop findITerm Q] connect [odb::dbNet_create $block "spare_$index\_q"]
  [$flop findITerm SCD] connect [[$flop findITerm Q] getNet]
  foreach master $gates {
    set gate [odb::dbInst_create $block [$db findMaster $master] "spare_$index\_[regsub {^sg13g2_} $master {}]"]
    foreach iterm [$gate getITerms] {
      if {[$iterm isInputSignal]} { $iterm connect $low }
    }
    lappend cells $gate
  }

  # Place the flop, then the gates to its east
  set location $x
  foreach inst [linsert $cells 0 $flop] {
    $inst setLocation $location $y
    $inst setPlacementStatus PLACED
    set location [expr {$location + [[$inst getMaster] getWidth]}]
  }
  lappend ::spare_kept {*}$cells $low $high
  return $flop
}

# Lay the groups on a square grid over the core
set ::spare_kept {}
set spares {}
set index 0
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
  for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
    lassign [::spare_legal $x $y $keep_outs $core $site_width $row_height] lx ly
    lappend spares [::spare_group $block $db $index $lx $ly $clock_net $shift_net $gates]
    incr index
  }
}
puts "spare cells: $index groups on a [expr {$pitch / $dbu}] um grid"

# Add a group at the farthest cell until every cell lies within reach of a spare flop
set places {}
foreach flop $spares { lappend places [$flop getLocation] }
while 1 {
  set worst 0
  set worst_inst ""
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isCore]} continue
    set box [$inst getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set nearest inf
    foreach place $places {
      lassign $place px py
      set nearest [expr {min($nearest, hypot($cx - $px - 8400, $cy - $py - 1890))}]
    }
    if {$nearest > $worst} { set worst $nearest; set worst_inst $inst }
  }
  if {$worst <= $reach} break
  set box [$worst_inst getBBox]
  lassign [::spare_legal [$box xMin] [$box yMin] $keep_outs $core $site_width $row_height] lx ly
  lappend spares [::spare_group $block $db $index $lx $ly $clock_net $shift_net $gates]
  lappend places [list $lx $ly]
  puts "spare cells: group $index added at [expr {$lx / $dbu}] [expr {$ly / $dbu}] um for [$worst_inst getName]"
  incr index
  if {$index > 400} { error "spare cells: no cover after 400 groups" }
}
puts "spare cells: $index groups, every cell within [format %.1f [expr {$worst / $dbu}]] um of a spare flop"

# Connect the supplies, then keep every gate, tie and tie net as it is, leaving the flops to the tree builder
global_connect
foreach object $::spare_kept { $object setDoNotTouch 1 }
