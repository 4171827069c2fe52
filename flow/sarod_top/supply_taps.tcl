# Supply taps

# Five taps per rail in all, three on the south edge and two on the north
set taps_per_edge {south 3 north 2}
set tap_length 20.0

set block [ord::get_db_block]
set to_dbu [$block getDbUnitsPerMicron]
set layer [[ord::get_db_tech] findLayer TopMetal2]
set die [$block getDieArea]

# Find the lowest and highest TopMetal2 lane of a supply net that spans the die
proc edge_lanes {net layer die} {
  set lanes {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire getTechLayer] ne $layer || [$wire isVia]} continue
      if {[$wire getDX] < ([$die dx] / 2)} continue
      lappend lanes [list [$wire yMin] [$wire yMax]]
    }
  }
  if {![llength $lanes]} { error "[$net getName] has no TopMetal2 lane across the die" }
  set lanes [lsort -integer -index 0 $lanes]
  return [list [lindex $lanes 0] [lindex $lanes end]]
}

# Make the taps on those lanes, spread evenly along each edge, as the only supply pins
foreach name {VDD VSS} {
  set net [$block findNet $name]
  foreach bterm [$net getBTerms] { odb::dbBTerm_destroy $bterm }
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  foreach lane [edge_lanes $net $layer $die] edge {south north} {
    lassign $lane y0 y1
    set taps [dict get $taps_per_edge $edge]
    for {set index 0} {$index < $taps} {incr index} {
      set x [expr {[$die xMin] + ($index + 0.5) * [$die dx] / $taps}]
      set half [expr {round($tap_length * $to_dbu / 2)}]
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $layer [expr {round($x) - $half}] $y0 [expr {round($x) + $half}] $y1
      $pin setPlacementStatus FIRM
      puts [format "supply tap %s %s %d: TopMetal2 at (%.2f, %.2f) um" $name $edge $index \
        [expr {$x / $to_dbu}] [expr {($y0 + $y1) / 2.0 / $to_dbu}]]
    }
  }
}
