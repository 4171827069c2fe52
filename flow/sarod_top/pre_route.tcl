# Top routing preparation

# Routing layers and resources of the top
source $::env(SAROD_ROOT)/flow/sarod_top/route_layers.tcl

set block [ord::get_db_block]
set to_dbu [$block getDbUnitsPerMicron]
set west [[[$block findInst u_channel2] getBBox] xMax]
set east [[[$block findInst u_channel3] getBBox] xMin]

# Prepare the database once. The repair stage routes it first, and the routing stage finds the repeaters and
# diodes in place and only steers the nets again.
set ::corridor_cells {}
set ::margin_cells {}
set prepared [expr {[$block findInst partition_antenna0] ne "NULL"}]
if {$prepared} {
  foreach inst [$block getInsts] {
    if {[string match corridor_* [$inst getName]]} { lappend ::corridor_cells $inst }
  }
  puts "partition rows and pins: prepared before, [llength $::corridor_cells] corridor repeaters found"
} else {

  # Move the placer's repeaters in the east margin that only pass a net through it, between the strip, the row
  # channel and the north partitions' pins, to the end of the net where it enters. The margin is the only place with
  # sites on a vertical path beside the east partitions, so each such repeater drew its net up to 1,300 um along the
  # margin, where the output registers, their ports and the east partitions' pins already fill Metal2 and Metal4
  # (T8 to T10). From the end, the net is free to cross the south-east partition on TopMetal1. Taken out instead,
  # the nets were buffered again over the partition, where no site is near (T11a).
  set ::margin_x [[[$block findInst u_channel3] getBBox] xMax]
  proc in_margin {inst} { expr {[lindex [$inst getLocation] 0] >= $::margin_x} }
  set passing {}
  set ::margin_cells {}
  foreach inst [$block getInsts] {
    if {![in_margin $inst] || ![regexp {^(place|wire|rebuffer)[0-9]+$} [$inst getName]]} continue
    set output [[$inst findITerm X] getNet]
    if {$output eq "NULL" || [$output getSigType] ne "SIGNAL" || [llength [$output getBTerms]]} continue
    lappend passing $inst
  }
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst $passing {
      set pins [concat [[[$inst findITerm A] getNet] getITerms] [[[$inst findITerm X] getNet] getITerms]]
      foreach iterm $pins {
        set other [$iterm getInst]
        if {$other ne $inst && [in_margin $other] && $other ni $passing} {
          set passing [lsearch -all -inline -not -exact $passing $inst]
          set changed 1
          break
        }
      }
    }
  }
  set repeater [[ord::get_db] findMaster sg13g2_buf_4]
  foreach inst $passing {
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver ne "NULL" && ![in_margin [$driver getInst]]} {
      set box [$driver getBBox]
    } else {
      foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if {[$iterm isInputSignal]} { set box [$iterm getBBox] }
      }
    }
    $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $inst swapMaster $repeater
    lappend ::margin_cells $inst
  }
  puts "east margin: [llength $passing] passing repeaters moved to the nets' ends"

  # Give each net that crosses a partition's row a repeater where it turns into the strip, the row channel or the
  # north margin, whichever of the two beside that row is nearer to the driver or pin. A partition leaves no horizontal layer over it,
  # so a net from the west edge to an east partition's west side, or from a west partition's east side to the spine,
  # would otherwise overflow across the partition in between.
  set corridor_buffer [[ord::get_db] findMaster sg13g2_buf_4]
  set row_buffer [[ord::get_db] findMaster sg13g2_buf_16]
  # Keep the repeaters off the clock trunk's tracks, 28 um and 42 um below the south partitions and along the row
  # channel's middle. A repeater under the trunk's Metal5 had no straight way up to TopMetal1, and its net went round
  # the die for 9 mm (T32).
  set strip_y [expr {[[[$block findInst u_channel2] getBBox] yMin] / double($to_dbu) - 60.0}]
  set north_y [expr {[[$block getCoreArea] yMax] / double($to_dbu) - 6.0}]
  set row_y [expr {([[[$block findInst u_channel2] getBBox] yMax] + [[[$block findInst u_channel0] getBBox] yMin]) / 2.0 / $to_dbu - 10.0}]
  proc nearer {y low high} { expr {abs($y - $low) < abs($y - $high) ? $low : $high} }
  set channel_x [expr {($west + $east) / 2.0 / $to_dbu}]
  proc corridor {block master name driver_net x y} {
    set to_dbu [$block getDbUnitsPerMicron]
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {round($x * $to_dbu)}] [expr {round($y * $to_dbu)}]
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_out]
    foreach iterm [$driver_net getITerms] {
      if {[$iterm isOutputSignal]} continue
      $iterm disconnect
      $iterm connect $output
    }
    [$inst findITerm A] connect $driver_net
    [$inst findITerm X] connect $output
    lappend ::corridor_cells $inst
  }
  proc corridor_pin {block master name driver_net iterm x y} {
    set to_dbu [$block getDbUnitsPerMicron]
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {round($x * $to_dbu)}] [expr {round($y * $to_dbu)}]
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_out]
    $iterm disconnect
    $iterm connect $output
    [$inst findITerm A] connect $driver_net
    [$inst findITerm X] connect $output
    lappend ::corridor_cells $inst
  }
  set strip_top [[[$block findInst u_channel2] getBBox] yMin]
  set ::corridor_cells {}
  foreach index {0 1 2 3} {
    set inst [$block findInst u_channel$index]
    set box [$inst getBBox]
    set north [expr {$index < 2}]
    set east_side [expr {[$box xMin] > $west}]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} continue
      set pin [$iterm getBBox]

      # Inputs on an east partition's west side, driven from the west edge
      if {$east_side && [$iterm isInputSignal] && [$pin xMin] - [$box xMin] < 1000} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        lassign [[$driver getInst] getLocation] dx dy
        if {$dx > $west} continue
        set y [expr {$north ? [nearer [expr {$dy / double($to_dbu)}] $row_y $north_y] : [nearer [expr {$dy / double($to_dbu)}] $strip_y $row_y]}]
        corridor $block $corridor_buffer "corridor_[$inst getName]_[llength $::corridor_cells]" $net [expr {$dx / double($to_dbu)}] $y
      }

      # Outputs on a west partition's east side, read at the east edge
      if {!$east_side && [$iterm isOutputSignal] && [$box xMax] - [$pin xMax] < 1000} {
        set far 0
        foreach sink [$net getITerms] {
          if {$sink eq $iterm} continue
          if {[lindex [[$sink getInst] getLocation] 0] > $east} { set far 1 }
        }
        if {!$far} continue
        set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $to_dbu}]
        set y [expr {$north ? [nearer $pin_y $row_y $north_y] : [nearer $pin_y $strip_y $row_y]}]
        corridor $block $corridor_buffer "corridor_[$inst getName]_[llength $::corridor_cells]" $net $channel_x $y
      }

      # Collect the south-edge pins of a north partition whose nets cross a south partition to the strip
      if {$north && [$pin yMin] - [$box yMin] < 1000 && ![$net isDoNotTouch]} {
        set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $to_dbu}]
        if {[$iterm isOutputSignal]} {
          foreach sink [$net getITerms] {
            if {$sink ne $iterm && [lindex [[$sink getInst] getLocation] 1] < $strip_top} {
              lappend crossing [list $pin_x $iterm $net]
              break
            }
          }
        } else {
          set driver [$net getFirstOutput]
          if {$driver ne "NULL" && [lindex [[$driver getInst] getLocation] 1] < $strip_top} {
            lappend crossing [list $pin_x $iterm $net]
          }
        }
      }
    }

    # Spread the crossing nets 12 um apart, in the order of their pins, over a window centred on the pin group and
    # kept inside the partition's span. The pins stand in 644 um, where about 130 TopMetal1 tracks lie between the
    # south partition's straps for 104 nets, and the router took many of them round the die on Metal5 (T34e).
    # Each net gets a repeater at the strip's top and one in the row channel under its crossing, so that the run
    # between them, which is steered onto Metal5 and TopMetal1, needs no turn along the row channel, where those
    # layers are full. The row channel's repeater of an output is a strong one, so that the partition's pin drives
    # only the row channel. Driving the whole run to the strip, those pins broke the slew limit wherever the router
    # went round (T33).
    if {$north && [info exists crossing]} {
      set crossing [lsort -real -index 0 $crossing]
      set count [llength $crossing]
      set span [expr {12.0 * $count}]
      set centre [expr {([lindex $crossing 0 0] + [lindex $crossing end 0]) / 2.0}]
      set low [expr {max([$box xMin] / double($to_dbu) + 20.0, $centre - $span / 2.0)}]
      set high [expr {min([$box xMax] / double($to_dbu) - 20.0, $low + $span)}]
      set low [expr {$high - $span}]

      # Take the crossings only on TopMetal1 tracks clear of the south partition's straps by 3 um. Two nets whose
      # crossings fell on a strap went round it to the same track, and detailed routing ended on their shorts (T34).
      set south [$block findInst u_channel[expr {$index + 2}]]
      set south_x [lindex [$south getLocation] 0]
      set straps {}
      foreach mterm [[$south getMaster] getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} continue
        foreach mpin [$mterm getMPins] {
          foreach shape [$mpin getGeometry] {
            if {[[$shape getTechLayer] getName] ne "TopMetal1"} continue
            lappend straps [list [expr {($south_x + [$shape xMin]) / double($to_dbu)}] [expr {($south_x + [$shape xMax]) / double($to_dbu)}]]
          }
        }
      }
      set tracks {}
      for {set track [expr {1.46 + 3.28 * ceil(($low - 1.46) / 3.28)}]} {$track <= $high} {set track [expr {$track + 3.28}]} {
        set clear 1
        foreach strap $straps {
          lassign $strap strap_low strap_high
          if {$track + 0.82 + 3.0 > $strap_low && $track - 0.82 - 3.0 < $strap_high} { set clear 0; break }
        }
        if {$clear} { lappend tracks $track }
      }
      if {[llength $tracks] < $count} {
        error "u_channel$index: [llength $tracks] free TopMetal1 tracks between x $low and $high um for $count crossings"
      }
      set position 0
      foreach entry $crossing {
        lassign $entry pin_x iterm net
        set x [lindex $tracks [expr {int(($position + 0.5) * [llength $tracks] / $count)}]]
        set name "corridor_[$inst getName]_[llength $::corridor_cells]"
        set small_x [expr {$x - [$corridor_buffer getWidth] / 2.0 / $to_dbu}]
        set strong_x [expr {$x - [$row_buffer getWidth] / 2.0 / $to_dbu}]
        if {[$iterm isOutputSignal]} {
          corridor $block $corridor_buffer $name $net $small_x $strip_y
          corridor $block $row_buffer "corridor_[$inst getName]_[llength $::corridor_cells]" $net $strong_x $row_y
        } else {
          corridor_pin $block $corridor_buffer $name $net $iterm $small_x $strip_y
          corridor_pin $block $corridor_buffer "corridor_[$inst getName]_[llength $::corridor_cells]" [$iterm getNet] $iterm $small_x $row_y
        }
        incr position
      }
      puts [format "u_channel%d: %d nets cross to the strip on %d free TopMetal1 tracks between x %.1f and %.1f um" \
        $index $count [llength $tracks] $low $high]
      unset crossing
    }
  }
  puts "partition rows: [llength $::corridor_cells] corridor repeaters"

  # Protect the partitions' pins, whose abstract has no antenna values, so that check_antennas cannot see their nets.
  # Put a diode beside each partition input and beside each gate that a partition output drives.
  set diode [[ord::get_db] findMaster sg13g2_antennanp]
  proc add_diode {block diode net x y} {
    set inst [odb::dbInst_create $block $diode "partition_antenna$::diode_count"]
    incr ::diode_count
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED

    # Free a trunk net, which is kept from repair, while its diode joins it
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    [$inst findITerm A] connect $net
    $net setDoNotTouch $kept
  }
  set ::diode_count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sarod_channel"} continue
    set outline [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue

      # Place an input's diode just outside the partition, in front of its pin
      if {[$iterm isInputSignal]} {
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$x - [$outline xMin] < 1000} {
          set x [expr {[$outline xMin] - 12000}]
        } elseif {[$outline xMax] - $x < 1000} {
          set x [expr {[$outline xMax] + 12000}]
        } elseif {$y - [$outline yMin] < 1000} {
          set y [expr {[$outline yMin] - 12000}]
        } else {
          set y [expr {[$outline yMax] + 12000}]
        }
        add_diode $block $diode $net $x $y
        continue
      }

      # Place an output's diodes at the gates it drives
      foreach sink [$net getITerms] {
        if {$sink eq $iterm || ![$sink isInputSignal]} continue
        set gate [$sink getInst]
        if {[[$gate getMaster] isBlock]} continue
        lassign [$gate getLocation] x y
        add_diode $block $diode $net $x $y
      }
    }
  }
  puts "partition pins: $::diode_count antenna diodes"

  # Protect the SRAMs' inputs
  source $::env(SAROD_ROOT)/flow/sarod_top/macro_diodes.tcl
  puts "SRAM pins: [::macro_diodes $block] antenna diodes"

}

# Steer the nets that pass a south partition between the row channel and the strip onto TopMetal1 over it.
# The router ran 18 such nets past the south-east partition, with no pin in the east margin, down the margin's full
# length on Metal2 and Metal4, although TopMetal1 over the partition was shorter and at most 17 of about 55 tracks in
# 200 um were used (T11). Capacity taken from the margin only moved them into the central channel (T12). Past the
# south-west partition, the north-west partition's scan and configuration inputs went east along the strip, up the
# east margin and back along the row channel, up to 8 mm for 1.6 mm (T20). The router gives a net marked CLOCK that
# drives no register clock pin the clock layers, Metal5 and TopMetal1, so the hook after global routing marks them
# SIGNAL again.
set ::steered_nets {}
foreach index {2 3} {
  set box [[$block findInst u_channel$index] getBBox]
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] || [$net isSpecial]} continue
    set above 0
    set below 0
    set beside 0
    foreach iterm [$net getITerms] {
      set pin [$iterm getBBox]
      set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
      if {$x < [$box xMin] || $x > [$box xMax]} { set beside 1; break }
      if {$y >= [$box yMax]} { set above 1 }
      if {$y <= [$box yMin]} { set below 1 }
    }
    if {$beside || !$above || !$below} continue
    $net setSigType CLOCK
    lappend ::steered_nets $net
    incr count
  }
  puts "u_channel$index: $count nets between the row channel and the strip steered onto TopMetal1"
}

# Connect the new cells' supplies and legalize them beside their pins, then keep repair off the repeaters
global_connect
detailed_placement
check_placement -verbose
set_dont_touch [lmap inst [concat $::corridor_cells $::margin_cells] {$inst getName}]

# Free the trunk's nets in the routing stage, whose antenna repair adds diodes to them and stops on a dont_touch net
# (ODB-0373, T32). That stage repairs no timing, and the hook after it keeps the nets from repair again.
set ::freed_nets {}
if {![info exists ::repair_stage]} {
  foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend ::freed_nets $net
    }
  }
  puts "routing stage: [llength $::freed_nets] dont_touch nets freed for antenna repair"
}
