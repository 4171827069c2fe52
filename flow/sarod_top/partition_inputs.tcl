# Partition inputs of the top: placement repair's hold on their nets, and buffers beside pins over their limit

# Hold the nets that feed partition inputs, and need no fanout repair, out of placement repair. Each partition pin
# carries the partition's input transition limit (0.40 ns at the slow corner), and placement repair met it on 225
# nets by buffering them along straight lines over the partitions, where no row lies. Legalization then took 266
# buffers to the partitions' edges, the routing preparation no longer found the crossings that it gives repeaters,
# and global routing overflowed by 10,196 against 1,589 before the limit (T42). The corridor repeaters of the routing
# preparation and the pin buffers below serve these nets instead: with the hold, placement repair buffered 36 nets and
# global routing overflowed by 1,570 (T43). The clock and scan_en, whose nets need fanout repair, stay free.
proc ::hold_partition_input_nets {} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "sarod_channel"} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isDoNotTouch]} continue
      set loads 0
      foreach load [$net getITerms] { if {[$load isInputSignal]} { incr loads } }
      if {$loads > 8} continue
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  return $held
}

# Put a buf_4 beside each partition input whose edge is over the partition's limit, so that the last wire before the
# pin is short, and return their count. The report is read with scan_en and test_mode free, since the function
# constraints hold them at 0 and would hide their nets. The buffers stand on the pin, on the partition's edge, for
# the caller's legalization to take out to the nearest row.
proc ::buffer_partition_inputs {prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  sta::redirect_string_begin
  unset_case_analysis [get_ports {scan_en test_mode}]
  report_check_types -max_slew -violators
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  set violations [sta::redirect_string_end]
  set count 0
  foreach line [split $violations \n] {
    if {![regexp {^(u_channel\d)/(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> partition pin_name]} continue
    set iterm [[$block findInst $partition] findITerm $pin_name]
    if {$iterm eq "NULL" || ![$iterm isInputSignal]} continue
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set name $prefix$count
    set pin [get_pins $partition/$pin_name]
    if {[llength $pin] != 1} { error "partition inputs: no single pin $partition/$pin_name for the report's line '$line'" }
    set net [$iterm getNet]
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin -buffer_name $name -net_name ${name}_out -location [list $x $y]
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match $name* [[$driver getInst] getName]]} {
      error "partition inputs: no buffer put before $partition/$pin_name"
    }
    $net setDoNotTouch $held
    incr count
  }
  return $count
}
