# Clock sink helpers of the ECO rounds

# The port or gate at the root of a clock net, found by tracing buffers and delay cells back
proc ::clock_root {net} {
  while {![llength [$net getBTerms]]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} break
    set net [[$inst findITerm A] getNet]
  }
  return [$net getName]
}
proc ::is_flop {iterm} {
  expr {[$iterm isInputSignal] && [string match sg13g2_*df* [[[$iterm getInst] getMaster] getName]]}
}
proc ::load_count {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { incr loads }
  }
  return $loads
}

# Put a new leaf buffer of a master at a location, fed from a clock net, and hang a clock pin on its output net
proc ::new_leaf {name master location parent clock_pin} {
  set block [ord::get_db_block]
  while {[$block findInst $name] ne "NULL"} { append name _1 }
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $parent
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  $clock_pin disconnect
  $clock_pin connect $net
  return $net
}

# Clock arrival at the top's registers on port paths, held near the mean of the top's registers

# Rising clk arrival at a pin, {corner seconds}, or empty where clk does not reach it upright
proc ::clk_times {pin} {
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $found clk]} { return {} }
  return [dict get $found clk]
}

# The farthest that a set of arrivals stands from the means, over the corners, in seconds
proc ::clk_offset {times means} {
  set offset 0.0
  dict for {corner mean} $means {
    if {![dict exists $times $corner]} { return 1.0 }
    set offset [expr {max($offset, abs([dict get $times $corner] - $mean))}]
  }
  return $offset
}

# The top's registers on port paths, as instances: a data pin that an input port reaches, or a register from which
# an output port is reached. The reset, scan and clock ports are left out, since their paths are no port budgets.
proc ::port_registers {} {
  set inputs [all_inputs -no_clocks]
  foreach name {rst_n scan_en test_mode} {
    set inputs [lsearch -all -inline -not -exact $inputs [get_ports $name]]
  }
  set found {}
  foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] [get_fanin -to [all_outputs] -startpoints_only -flat]] {
    if {[$pin is_top_level_port]} continue
    set inst [sta::sta_to_db_inst [$pin instance]]
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [$inst findITerm CLK] eq "NULL"} continue
    if {[$pin port_name] in {RESET_B SET_B SCD SCE}} continue
    dict set found [$inst getName] $inst
  }
  return [dict values $found]
}

# Hang each register on a port path whose clock comes more than TOP_PORT_SKEW_TARGET from the mean of the top's
# registers, at either corner, where its clock comes nearest the mean: on another leaf of clk with room within
# reach, or on a new leaf buffer on a net of its own tree path, one level below its leaf or one or two above it.
# A new buffer's arrival is taken as that of its input net plus the delay of the register's own leaf stage.
# Sign-off holds these registers within 0.5 ns of the mean at every corner. On the strip's tree at the strip's east
# end, u_spine.out_tvalid[2] came 0.66 ns after it (T56), and the east margin's tree left u_spine.out_tdata[60]
# 0.73 ns after it (T50).
# leaves_name and changed_name name the caller's list of {leaf net, root, loads} and its dict of changed clock nets.
proc ::port_register_clocks {leaves_name changed_name} {
  upvar 1 $leaves_name leaves
  upvar 1 $changed_name changed
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {$::env(TOP_CLOCK_SINK_REACH) * $dbu}]
  set target [expr {$::env(TOP_PORT_SKEW_TARGET) * 1e-9}]
  set fanout $::env(TOP_LEAF_FANOUT)

  lassign [::clock_arrival::measure clk] name arrivals means
  if {![dict size $means]} { error "port clocks: clk reaches no register through a built tree" }

  # Read every arrival before the first change, since a change leaves the timing stale
  set registers [::port_registers]
  set late {}
  set worst 0.0
  foreach inst $registers {
    set times [::clk_times [get_pins "[$inst getName]/CLK"]]
    if {![llength $times]} continue
    set offset [::clk_offset $times $means]
    set worst [expr {max($worst, $offset)}]
    if {$offset > $target} { lappend late [list $inst $times $offset] }
  }
  puts [format "port clocks: %d registers on port paths, farthest %.3f ns from the mean, %d over %.3f ns" \
    [llength $registers] [expr {$worst * 1e9}] [llength $late] [expr {$target * 1e9}]]
  if {![llength $late]} { return 0 }

  set leaf_times {}
  foreach leaf $leaves {
    set net [lindex $leaf 0]
    set sums {}
    set count 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set times [::clk_times [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
      if {![llength $times]} continue
      dict for {corner time} $times {
        dict set sums $corner [expr {([dict exists $sums $corner] ? [dict get $sums $corner] : 0.0) + $time}]
      }
      incr count
    }
    if {$count} { dict set leaf_times [$net getName] [dict map {corner sum} $sums { expr {$sum / $count} }] }
  }

  # Choose each register's new clock from the arrivals read above
  set plans {}
  foreach entry $late {
    lassign $entry inst times offset
    set clock_pin [$inst findITerm CLK]
    set leaf_net [$clock_pin getNet]
    set root [::clock_root $leaf_net]
    lassign [$inst getLocation] x y
    set best [list $offset keep]

    foreach leaf $leaves {
      lassign $leaf net leaf_root count
      if {$leaf_root ne $root || $net eq $leaf_net || $count >= $fanout || ![dict exists $leaf_times [$net getName]]} continue
      lassign [[[$net getFirstOutput] getInst] getLocation] leaf_x leaf_y
      if {abs($x - $leaf_x) + abs($y - $leaf_y) > $reach} continue
      set estimate [::clk_offset [dict get $leaf_times [$net getName]] $means]
      if {$estimate < [lindex $best 0]} { set best [list $estimate leaf $net] }
    }

    # The path up the tree: the register's leaf net and the nets above it, each with the pin on the path
    set leaf_driver [$leaf_net getFirstOutput]
    if {$leaf_driver ne "NULL" && [string match sg13g2_buf_* [[[$leaf_driver getInst] getMaster] getName]]} {
      set leaf_cell [$leaf_driver getInst]
      set input_times [::clk_times [get_pins "[$leaf_cell getName]/A"]]
      set stage {}
      dict for {corner time} $times {
        if {[dict exists $input_times $corner]} { dict set stage $corner [expr {$time - [dict get $input_times $corner]}] }
      }
      set path [list [list $leaf_net $times [list $x $y]]]
      set net [[$leaf_cell findITerm A] getNet]
      set below $leaf_cell
      for {set level 1} {$level <= 3 && $net ne "NULL"} {incr level} {
        lappend path [list $net [::clk_times [get_pins "[$below getName]/A"]] [$below getLocation]]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} break
        set below [$driver getInst]
        set net [[$below findITerm A] getNet]
      }
      foreach level {0 2 3} {
        if {$level >= [llength $path] || [dict size $stage] != [dict size $means]} continue
        lassign [lindex $path $level] net input_times location
        if {[$net isDoNotTouch] || [$net getNonDefaultRule] ne "NULL" || [::load_count $net] >= $fanout} continue
        lassign $location new_x new_y
        if {abs($x - $new_x) + abs($y - $new_y) > $reach} continue
        set estimate_times [dict map {corner time} $input_times { expr {$time + [dict get $stage $corner]} }]
        set estimate [::clk_offset $estimate_times $means]
        if {$estimate < [lindex $best 0]} { set best [list $estimate buffer $net $location [$leaf_cell getMaster]] }
      }
    }

    # Move only where the estimate gains 0.05 ns
    if {[lindex $best 1] eq "keep" || [lindex $best 0] > $offset - 5e-11} {
      puts [format "port clocks: %s stays %.3f ns from the mean, no clock within reach comes nearer" [$inst getName] [expr {$offset * 1e9}]]
      continue
    }
    lappend plans [list $inst $offset $best]
  }

  set moved 0
  foreach plan $plans {
    lassign $plan inst offset best
    set clock_pin [$inst findITerm CLK]
    set old [$clock_pin getNet]
    if {[lindex $best 1] eq "leaf"} {
      set net [lindex $best 2]
      set count [lindex [lsearch -inline -index 0 $leaves $net] 2]
      if {$count >= $fanout} {
        puts "port clocks: [$inst getName] stays, since [$net getName] has no room left"
        continue
      }
      $clock_pin disconnect
      $clock_pin connect $net
      puts [format "port clocks: %s moved from %s to leaf %s, %.3f ns from the mean by its flops, was %.3f ns" \
        [$inst getName] [$old getName] [$net getName] [expr {[lindex $best 0] * 1e9}] [expr {$offset * 1e9}]]
    } else {
      lassign $best estimate kind parent location master
      if {[::load_count $parent] >= $fanout} {
        puts "port clocks: [$inst getName] stays, since [$parent getName] has no room left"
        continue
      }
      set net [::new_leaf clock_port$moved $master $location $parent $clock_pin]
      set name [[[$net getFirstOutput] getInst] getName]
      lappend leaves [list $net [::clock_root $parent] 0]
      dict set changed [$parent getName] $parent
      puts [format "port clocks: %s moved from %s to a new leaf %s on %s, %.3f ns from the mean by estimate, was %.3f ns" \
        [$inst getName] [$old getName] $name [$parent getName] [expr {$estimate * 1e9}] [expr {$offset * 1e9}]]
    }
    dict set changed [$old getName] $old
    dict set changed [$net getName] $net
    set leaves [lmap leaf $leaves {
      set leaf_net [lindex $leaf 0]
      if {$leaf_net eq $net} {
        lreplace $leaf 2 2 [expr {[lindex $leaf 2] + 1}]
      } elseif {$leaf_net eq $old} {
        lreplace $leaf 2 2 [expr {[lindex $leaf 2] - 1}]
      } else {
        set leaf
      }
    }]
    incr moved
  }
  return $moved
}
