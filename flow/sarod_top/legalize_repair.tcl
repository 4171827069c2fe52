# Legalization of the cells that a repair adds

# Record each cell's master, so that legalization can tell the cells that repair leaves as they are
proc ::cell_masters {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

proc ::blocked_area {x y areas} {
  foreach area $areas {
    lassign $area x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { return $area }
  }
  return {}
}

proc ::legalize_repair {masters} {
  set block [ord::get_db_block]

  # Take the new buffers that repair dropped over a partition or into the central channel's blockage to the nearest
  # edge of that area, since no row lies within the legalizer's reach of a partition's middle (DPL-0036, T30, T31)
  set halo [expr {round($::env(PARTITION_HALO) * [$block getDbUnitsPerMicron])}]
  set areas {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sarod_channel"} continue
    set box [$inst getBBox]
    lappend areas [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend areas [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set moved 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
    lassign [$inst getLocation] x y
    set area [::blocked_area $x $y $areas]
    if {![llength $area]} continue
    lassign $area x0 y0 x1 y1
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]

    # Leave by the nearest edge that does not lead into another blocked area
    set best {}
    foreach {distance nx ny} [list [expr {$x - $x0}] [expr {$x0 - $width}] $y [expr {$x1 - $x}] $x1 $y \
                               [expr {$y - $y0}] $x [expr {$y0 - $height}] [expr {$y1 - $y}] $x $y1] {
      if {[llength [::blocked_area $nx $ny $areas]]} continue
      if {![llength $best] || $distance < [lindex $best 0]} { set best [list $distance $nx $ny] }
    }
    if {[llength $best]} {
      $inst setLocation [lindex $best 1] [lindex $best 2]
      incr moved
    }
  }
  puts "legalize: $moved new cells moved off the partitions and the channel blockage"
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst isFixed] || [::blocked_area {*}[$inst getLocation] $areas] eq ""} continue
    puts "legalize: [$inst getName] still at [lmap value [$inst getLocation] {expr {$value / 1000.0}}] um in a blocked area"
  }

  # Hold every placed cell that repair neither added nor resized, so that only those move and the registers stay at
  # the leaves that the tree was built for
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  puts "legalize: [llength $held] unchanged cells held"

  # Legalize with a reach of 2000 um across and 800 um up. Repair put buffers into the holes of the central channel's
  # blockage, which the trunk's buffers fill, and the nearest free rows lie at the channel's ends, up to 600 um away (T31).
  detailed_placement -max_displacement {2000 800}
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  global_connect
}
