# Top after global placement

# Gather each unit's cells into its part of the floorplan. The global placer pulled the statistics registers that
# take each partition's records to the partition's pins, up to 2 mm from the SRAM logic that follows them in the same
# cycle, and some output registers towards the west partitions (T31). Placement regions for the units stopped the
# global placer (T29).
set block [ord::get_db_block]
set to_dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Strip part of the top's logic, from the register pins' west end to 300 um past the statistics SRAMs
set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_256x32_c2_bm_bist"} { lappend memories [$inst getBBox] }
}
set memory_x0 [tcl::mathfunc::min {*}[lmap box $memories {$box xMin}]]
set memory_x1 [tcl::mathfunc::max {*}[lmap box $memories {$box xMax}]]
set south [[$block findInst u_channel2] getBBox]
set halo [expr {round($::env(PARTITION_HALO) * $to_dbu)}]
set span [expr {round($::env(TOP_STATS_SPAN) * $to_dbu)}]
set register_width [expr {round($::env(TOP_REGISTER_WIDTH) * $to_dbu)}]
set strip_box [list [expr {$memory_x0 - $span - $register_width}] [$core yMin] [expr {$memory_x1 + $span}] [expr {[$south yMin] - $halo}]]

# East margin for the output registers
set east [[$block findInst u_channel3] getBBox]
set margin_box [list [expr {[$east xMax] + $halo}] [$south yMin] [$core xMax] [$core yMax]]

# Label registers by their unit's name, then each gate by the unit that most of its neighbours on small nets have
set units {u_stats strip u_shadow strip u_regfile strip u_regport strip u_core_reset_sync strip u_port_reset_sync strip u_spine margin}
set label {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isCore] || [$inst isFixed]} continue
  lappend cells $inst
  if {[regexp {^(u_[a-z_]+)\.} [$inst getName] -> unit] && [dict exists $units $unit]} {
    dict set label $inst [dict get $units $unit]
  }
}
set named [dict size $label]
for {set pass 0} {$pass < 20} {incr pass} {
  set found {}
  foreach inst $cells {
    if {[dict exists $label $inst]} continue
    set votes {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 16} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {[dict exists $label $neighbour]} { dict incr votes [dict get $label $neighbour] }
      }
    }
    if {[dict size $votes]} {
      dict set found $inst [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    }
  }
  if {![dict size $found]} break
  set label [dict merge $label $found]
}

# Bring every labelled cell outside its area to the nearest point inside, for the legalizer to spread
set moved {strip 0 margin 0}
dict for {inst area} $label {
  lassign [expr {$area eq "strip" ? $strip_box : $margin_box}] x0 y0 x1 y1
  lassign [$inst getLocation] x y
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set nx [expr {min(max($x, $x0), $x1 - $width)}]
  set ny [expr {min(max($y, $y0), $y1 - $height)}]
  if {$nx != $x || $ny != $y} {
    $inst setLocation $nx $ny
    dict incr moved $area
  }
}
puts "top units: $named registers by name and [expr {[dict size $label] - $named}] gates by their neighbours labelled,\
[dict get $moved strip] cells brought into the strip and [dict get $moved margin] into the east margin"

source $::env(SAROD_ROOT)/flow/global_connect.tcl
