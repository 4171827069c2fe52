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

# Move a narrow die-wide stripe of one rail away from a lane of the other, with its vias. The grid leaves a 2.5 um
# VSS stripe in the row channel 4.1 um from a VDD lane, and the kit wants 5 um beside a line wider than 5 um over
# more than 50 um (TM2.bR, T25n).
set wide_space [expr {round(5.0 * $to_dbu)}]
set wide_width [expr {round(5.0 * $to_dbu)}]
set stripes {}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $layer || [$wire getDX] < [$die dx] / 2} continue
      lappend stripes [list $name $swire $wire]
    }
  }
}
foreach narrow $stripes {
  lassign $narrow name swire wire
  if {[$wire getDY] >= $wide_width} continue
  set shift 0
  foreach wide $stripes {
    lassign $wide other - lane
    if {$other eq $name || [$lane getDY] < $wide_width} continue
    if {[$lane yMax] <= [$wire yMin] && [$wire yMin] - [$lane yMax] < $wide_space} {
      set shift [expr {$wide_space - ([$wire yMin] - [$lane yMax])}]
    } elseif {[$lane yMin] >= [$wire yMax] && [$lane yMin] - [$wire yMax] < $wide_space} {
      set shift [expr {-($wide_space - ([$lane yMin] - [$wire yMax]))}]
    }
  }
  if {$shift == 0} continue
  set shift [expr {$shift > 0 ? (($shift + 9) / 10) * 10 : -((-$shift + 9) / 10) * 10}]
  set low [$wire yMin]
  set high [$wire yMax]
  set vias 0

  # Move the via stacks' TopMetal1 and Metal5 patches too, since a stack left without its patch has TopMetal1 slivers
  # of 1.26 um (TM1.a, T33)
  set slack [expr {round(0.5 * $to_dbu)}]
  foreach patch [$swire getWires] {
    if {[$patch isVia] || $patch eq $wire || [$patch getTechLayer] eq $layer} continue
    if {[$patch yMin] < $low - $slack || [$patch yMax] > $high + $slack || [$patch getDX] > round(12.0 * $to_dbu)} continue
    odb::dbSBox_create $swire [$patch getTechLayer] [$patch xMin] [expr {[$patch yMin] + $shift}] [$patch xMax] \
      [expr {[$patch yMax] + $shift}] [$patch getWireShapeType]
    odb::dbSBox_destroy $patch
    incr vias
  }
  foreach via [$swire getWires] {
    if {![$via isVia]} continue
    lassign [$via getViaXY] x y
    if {$y < $low || $y > $high} continue
    set block_via [$via getBlockVia]
    if {$block_via ne "NULL"} {
      odb::dbSBox_create $swire $block_via $x [expr {$y + $shift}] [$via getWireShapeType]
    } else {
      odb::dbSBox_create $swire [$via getTechVia] $x [expr {$y + $shift}] [$via getWireShapeType]
    }
    odb::dbSBox_destroy $via
    incr vias
  }
  odb::dbSBox_create $swire $layer [$wire xMin] [expr {$low + $shift}] [$wire xMax] [expr {$high + $shift}] [$wire getWireShapeType]
  odb::dbSBox_destroy $wire
  puts [format "supply stripe %s: TopMetal2 at %.3f um moved %.3f um away from the other rail's lane, with %d vias and patches" \
    $name [expr {$low / double($to_dbu)}] [expr {$shift / double($to_dbu)}] $vias]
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
      # Keep the pin on the kit's 5 nm drawing grid
      set x [expr {round(([$die xMin] + ($index + 0.5) * [$die dx] / $taps) / 5.0) * 5}]
      set half [expr {round($tap_length * $to_dbu / 2)}]
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $layer [expr {round($x) - $half}] $y0 [expr {round($x) + $half}] $y1
      $pin setPlacementStatus FIRM
      puts [format "supply tap %s %s %d: TopMetal2 at (%.2f, %.2f) um" $name $edge $index \
        [expr {$x / double($to_dbu)}] [expr {($y0 + $y1) / 2.0 / $to_dbu}]]
    }
  }
}

# Carry each south tap up to the south partitions on TopMetal1. TopMetal2 runs east to west, and the top's own
# Metal4 straps in the strip cost 217 mV on the way to the south partitions (T20d). So the partition straps of the
# tap's net nearest to it are extended down through the strip to the tap's lane, on their own track and width,
# wherever no other net's TopMetal1 lies in the way.
set risers_per_tap 4
set riser_overlap [expr {round(5.0 * $to_dbu)}]
set top_layer [[ord::get_db_tech] findLayer TopMetal1]
set lane_via ""
foreach via [$block getVias] {
  if {[[$via getBottomLayer] getName] eq "TopMetal1" && [[$via getTopLayer] getName] eq "TopMetal2" && [string match *_10000_10000_* [$via getName]]} {
    set lane_via $via
  }
}
if {$lane_via eq ""} { error "supply taps: no 10 um TopMetal1 to TopMetal2 via in the grid" }

# Collect every supply shape on TopMetal1 or TopMetal2, each with its box, and on TopMetal1 the vias that land on it
proc supply_shapes {block layer {vias 0}} {
  set shapes {}
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia]} {
          if {!$vias} continue
          set via [expr {[$wire getTechVia] ne "NULL" ? [$wire getTechVia] : [$wire getBlockVia]}]
          if {$layer ni [list [$via getBottomLayer] [$via getTopLayer]]} continue
        } elseif {[$wire getTechLayer] ne $layer} {
          continue
        }
        lappend shapes [list $name [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax] $wire]
      }
    }
  }
  return $shapes
}
set top_shapes [supply_shapes $block $top_layer 1]
set lane_shapes [supply_shapes $block $layer]

foreach name {VDD VSS} {
  set net [$block findNet $name]
  lassign [lindex [edge_lanes $net $layer $die] 0] lane_y0 lane_y1

  # Find the partition straps of this net, in die coordinates
  set straps {}
  foreach index {2 3} {
    set inst [$block findInst u_channel$index]
    lassign [$inst getLocation] origin_x origin_y
    set iterm [$inst findITerm $name]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne $top_layer} continue
        lappend straps [list [expr {$origin_x + [$box xMin]}] [expr {$origin_y + [$box yMin]}] [expr {$origin_x + [$box xMax]}]]
      }
    }
  }

  # Take the nearest straps to each tap whose riser meets no other net's TopMetal1
  set swire [odb::dbSWire_create $net ROUTED]
  foreach bpin [[$block findBTerm $name] getBPins] {
    set box [lindex [$bpin getBoxes] 0]
    if {[$box yMin] != $lane_y0} continue
    set tap_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set taken 0
    foreach strap [lsort -real -index 0 [lmap strap $straps {list [expr {abs(([lindex $strap 0] + [lindex $strap 2]) / 2 - $tap_x)}] {*}$strap}]] {
      lassign $strap distance x0 strap_y0 x1
      set y0 $lane_y0
      set y1 [expr {$strap_y0 + $riser_overlap}]
      # Take out the via stacks under the riser and beside it, which join the Metal4 straps to their lanes. Each
      # strap keeps its stacks at the other lanes. Beside the riser, the own rail's stacks stood 0.33 um from it,
      # under TopMetal1's 1.64 um spacing (T25n). A wire of the other rail rules the strap out.
      set clear 1
      set stacks {}
      foreach shape $top_shapes {
        lassign $shape other sx0 sy0 sx1 sy1 box
        if {$sx0 >= $x1 + 2000 || $sx1 <= $x0 - 2000 || $sy0 >= $y1 + 2000 || $sy1 <= $y0 - 2000} continue
        if {$other eq $name && (![$box isVia] || ($sx0 >= $x0 && $sx1 <= $x1))} continue
        if {![$box isVia]} { set clear 0; break }
        dict set stacks [list $other [expr {($sx0 + $sx1) / 2}] $sy0 $sy1] 1
      }
      if {!$clear} continue
      # A stack's vias share their x centre and overlap in y, though a stack at a lane's edge is not centred on it.
      # Its short patches of Metal5 and TopMetal1 go with it, or they would be left unconnected (PSM-0038, T28).
      set removed 0
      foreach stack [dict keys $stacks] {
        lassign $stack other center_x stack_y0 stack_y1
        foreach swire_other [[$block findNet $other] getSWires] {
          foreach wire [$swire_other getWires] {
            if {([$wire xMin] + [$wire xMax]) / 2 != $center_x} continue
            if {![$wire isVia] && ([[$wire getTechLayer] getName] ni {Metal5 TopMetal1} || [$wire getDY] > 12000)} continue
            if {[$wire yMax] <= $stack_y0 || [$wire yMin] >= $stack_y1} continue
            odb::dbSBox_destroy $wire
            incr removed
          }
        }
      }
      odb::dbSBox_create $swire $top_layer $x0 $y0 $x1 $y1 STRIPE
      set vias 0
      foreach shape $lane_shapes {
        lassign $shape other sx0 sy0 sx1 sy1
        if {$other ne $name || $sx0 > $x0 || $sx1 < $x1 || $sy0 < $y0 || $sy1 > $y1} continue
        odb::dbSBox_create $swire $lane_via [expr {($x0 + $x1) / 2}] [expr {($sy0 + $sy1) / 2}] STRIPE
        incr vias
      }
      set top_shapes [supply_shapes $block $top_layer 1]
      puts [format "supply riser %s: TopMetal1 %.2f to %.2f um wide at x %.2f, %.2f um up to the partition strap, %d lane vias, %d shapes of via stacks taken out" \
        $name [expr {$x0 / double($to_dbu)}] [expr {$x1 / double($to_dbu)}] [expr {$tap_x / double($to_dbu)}] \
        [expr {($y1 - $y0) / double($to_dbu)}] $vias $removed]
      if {[incr taken] == $risers_per_tap} break
    }
    if {$taken < $risers_per_tap} { error "supply taps: only $taken risers for the $name tap at [expr {$tap_x / double($to_dbu)}] um" }
  }
}
