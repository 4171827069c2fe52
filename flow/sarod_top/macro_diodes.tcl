# Macro pin diodes

# Report whether a net has a tie cell, or a diode within reach of a point (any diode for a negative reach)
proc ::diode_near {net x y reach} {
  foreach other [$net getITerms] {
    set cell [[$other getInst] getMaster]
    if {[string match sg13g2_tie* [$cell getName]]} { return 1 }
    if {[$cell getName] eq "sg13g2_antennanp"} {
      lassign [[$other getInst] getLocation] diode_x diode_y
      if {$reach < 0 || abs($diode_x - $x) + abs($diode_y - $y) <= $reach} { return 1 }
    }
  }
  return 0
}

# Place a new diode on a net, under the first free name with a prefix
proc ::add_macro_diode {block prefix net x y} {
  set index 0
  while {[$block findInst $prefix$index] ne "NULL"} { incr index }
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_antennanp] $prefix$index]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED

  # Free a kept net while its diode joins it
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$cell findITerm A] connect $net
  $net setDoNotTouch $kept
}

# Put a diode in front of each macro input whose net has none near its pin, and beside each gate that a partition
# output drives, for the nets that repair and the pin buffers make after the routing preparation placed the first
# diodes. check_antennas sees no metal or gate inside a macro. The kit's deck without the higher-metal driver credit
# found the luma SRAM's A_REN at 222 on Metal4 against 200, and a partition input behind a pin buffer, whose net had
# no diode, at 217 (u_channel3/long_tlast). An SRAM's diode must stand within 30 um of its pin. A partition pin on
# the central channel has no site near it, so there any diode on its net counts. A net that a tie cell drives is
# left alone, since the tie cell's drain joins it on Metal1.
proc ::macro_diodes {block} {
  set diode [[ord::get_db] findMaster sg13g2_antennanp]
  set to_dbu [$block getDbUnitsPerMicron]
  set reach [expr {30 * $to_dbu}]
  set added 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set partition [expr {[$master getName] eq "sarod_channel"}]
    set outline [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue

      # Protect the gates that a partition output drives
      if {[$iterm getIoType] eq "OUTPUT" && $partition} {
        foreach sink [$net getITerms] {
          if {![$sink isInputSignal] || [[[$sink getInst] getMaster] isBlock]} continue
          lassign [[$sink getInst] getLocation] x y
          if {[::diode_near $net $x $y $reach]} continue
          ::add_macro_diode $block partition_antenna $net $x $y
          incr added
        }
        continue
      }

      # Protect the inputs
      if {[$iterm getIoType] ne "INPUT"} continue
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[::diode_near $net $x $y [expr {$partition ? -1 : $reach}]]} continue

      # Place an SRAM input's diode just outside the SRAM, in front of its pin
      if {!$partition} {
        if {$y - [$outline yMin] < [$outline yMax] - $y} {
          set y [expr {[$outline yMin] - [$diode getHeight]}]
        } else {
          set y [$outline yMax]
        }
        ::add_macro_diode $block sram_antenna $net [expr {$x - [$diode getWidth] / 2}] $y
        incr added
        continue
      }

      # Place a partition input's diode 12 um outside the nearest edge, in front of its pin
      set gap [expr {12 * $to_dbu}]
      set distances [list [expr {$x - [$outline xMin]}] [expr {[$outline xMax] - $x}] \
                          [expr {$y - [$outline yMin]}] [expr {[$outline yMax] - $y}]]
      switch [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]] {
        0 { set x [expr {[$outline xMin] - $gap}] }
        1 { set x [expr {[$outline xMax] + $gap}] }
        2 { set y [expr {[$outline yMin] - $gap}] }
        3 { set y [expr {[$outline yMax] + $gap}] }
      }
      ::add_macro_diode $block partition_antenna $net $x $y
      incr added
    }
  }
  return $added
}
