# Partition output buffers

# Buffer every partition output at the top, just outside the partition's halo in front of its pin.
# The partition's slow view drives an output like a small buffer (1.88 ns of transition at 300 fF), and the top's
# nets from these pins ran up to 2 mm to as many as 29 loads. u_channel0/stat_valid took 4.37 ns at 410 fF and
# missed setup by 1.98 ns (T25n). They are added after global placement, since timing-driven placement starts by
# removing every buffer.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_buf_8]
set offset [expr {round(($::env(PARTITION_HALO) + 2.0) * [$block getDbUnitsPerMicron])}]
proc blocked {block x y} {
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && $x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} { return 1 }
  }
  return 0
}
set count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sarod_channel"} continue
  set outline [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue

    # Place the buffer beyond the edge that holds the pin. Pins that face the blocked central channel keep the
    # repeaters that routing preparation adds, since the channel's few holes are left to the trunk and the diodes.
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set edges [list [expr {$x - [$outline xMin]}] [list [expr {[$outline xMin] - $offset - [$master getWidth]}] $y] \
                    [expr {[$outline xMax] - $x}] [list [expr {[$outline xMax] + $offset}] $y] \
                    [expr {$y - [$outline yMin]}] [list $x [expr {[$outline yMin] - $offset - [$master getHeight]}]] \
                    [expr {[$outline yMax] - $y}] [list $x [expr {[$outline yMax] + $offset}]]]
    set best {}
    foreach {distance place} $edges {
      if {![llength $best] || $distance < [lindex $best 0]} { set best [list $distance $place] }
    }
    lassign [lindex $best 1] place_x place_y
    if {[blocked $block $place_x $place_y]} continue

    # Move every load of the pin behind the new buffer
    set name "pin_buffer_[$inst getName]_[regsub -all {[^A-Za-z0-9]+} [[$iterm getMTerm] getName] _]"
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${name}_out]
    foreach load [$net getITerms] {
      if {$load eq $iterm} continue
      $load disconnect
      $load connect $output
    }
    foreach port [$net getBTerms] {
      $port disconnect
      $port connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    $buffer setLocation $place_x $place_y
    $buffer setPlacementStatus PLACED
    incr count
  }
}
source $::env(SAROD_ROOT)/flow/global_connect.tcl
puts "partition outputs: $count pin buffers"
