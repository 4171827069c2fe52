# SRAM input diodes

# Put a diode in front of each SRAM input whose net has none within 30 um of the pin. The SRAM's own wiring, which
# check_antennas does not see, takes up to 41% of the ratio, and the kit's deck without the higher-metal driver
# credit found the luma SRAM's A_REN at 222 on Metal4 against 200. A net that a tie cell drives is left alone,
# since the tie cell's drain joins it on Metal1.
proc ::sram_diodes {block} {
  set diode [[ord::get_db] findMaster sg13g2_antennanp]
  set to_dbu [$block getDbUnitsPerMicron]
  set reach [expr {30 * $to_dbu}]
  set added 0
  set index 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || ![string match RM_IHPSG13_* [$master getName]]} continue
    set outline [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getIoType] ne "INPUT" || [$iterm getSigType] in {POWER GROUND}} continue
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]

      # Skip tied pins and pins with a diode near
      set protected 0
      foreach other [$net getITerms] {
        set cell [[$other getInst] getMaster]
        if {[string match sg13g2_tie* [$cell getName]]} { set protected 1 }
        if {[$cell getName] eq "sg13g2_antennanp"} {
          lassign [[$other getInst] getLocation] diode_x diode_y
          if {abs($diode_x - $x) + abs($diode_y - $y) <= $reach} { set protected 1 }
        }
      }
      if {$protected} continue

      # Place the diode just outside the SRAM, in front of its pin
      if {$y - [$outline yMin] < [$outline yMax] - $y} {
        set y [expr {[$outline yMin] - [$diode getHeight]}]
      } else {
        set y [$outline yMax]
      }
      while {[$block findInst sram_antenna$index] ne "NULL"} { incr index }
      set cell [odb::dbInst_create $block $diode sram_antenna$index]
      $cell setLocation [expr {$x - [$diode getWidth] / 2}] $y
      $cell setPlacementStatus PLACED

      # Free a clock net, which is kept from repair, while its diode joins it
      set kept [$net isDoNotTouch]
      $net setDoNotTouch 0
      [$cell findITerm A] connect $net
      $net setDoNotTouch $kept
      incr added
    }
  }
  return $added
}
