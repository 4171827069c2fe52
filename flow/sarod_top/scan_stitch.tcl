# Top scan chains

set scan_flop_prefix sg13g2_sdfrbpq_
set scan_port_buffer sg13g2_buf_2
set chain_limit 450
set bin_width 100.0
set chains {reg_clk 1 clk 7}
set first_port 48

set block [ord::get_db_block]
set to_dbu [$block getDbUnitsPerMicron]

# Sort the flops by clock domain
set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match ${scan_flop_prefix}* [[$inst getMaster] getName]]} continue
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL" || ![dict exists $chains [$clock_net getName]]} {
    error "scan flop [$inst getName] is clocked by neither clk nor reg_clk"
  }
  dict lappend domains [$clock_net getName] $inst
}

# Keep each synchronizer's first stage in front of its second, so that no chain ends on it
# and its output feeds the next stage alone
proc successor {inst} {
  set q [[$inst findITerm Q] getNet]
  foreach iterm [$q getITerms] {
    if {[$iterm getMTerm] eq "NULL" || [[$iterm getMTerm] getName] ne "D"} continue
    return [$iterm getInst]
  }
  error "synchronizer stage [$inst getName] feeds no flop"
}

proc chain_units {flops} {
  set paired {}
  set units {}
  foreach inst $flops {
    if {[string match *sync.stage1* [$inst getName]]} {
      set next [successor $inst]
      lappend units [list $inst $next]
      lappend paired [$next getName]
    }
  }
  foreach inst $flops {
    if {[string match *sync.stage1* [$inst getName]] || [$inst getName] in $paired} continue
    lappend units [list $inst]
  }
  return $units
}

# Order units along serpentine columns, so that each chain links neighbours
proc serpentine_key {inst bin_width to_dbu} {
  lassign [$inst getLocation] x y
  set column [expr {int($x / $to_dbu / $bin_width)}]
  set height [expr {$column % 2 ? -$y : $y}]
  return [list $column $height]
}

proc order_units {units bin_width to_dbu} {
  set keyed {}
  foreach unit $units {
    lassign [serpentine_key [lindex $unit 0] $bin_width $to_dbu] column height
    lappend keyed [list $column $height $unit]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lappend ordered [lindex $entry 2] }
  return $ordered
}

# Cut an ordered list of units into chains of nearly equal length
proc split_chains {units count} {
  set total 0
  foreach unit $units { incr total [llength $unit] }
  set result {}
  set current {}
  set done 0
  set index 1
  foreach unit $units {
    lappend current {*}$unit
    incr done [llength $unit]
    if {$index < $count && $done >= $total * $index / $count} {
      lappend result $current
      set current {}
      incr index
    }
  }
  lappend result $current
  return $result
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Place a port buffer beside its pin, for legalization with the clock tree
proc add_port_buffer {block master name bterm} {
  set inst [odb::dbInst_create $block $master $name]
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {max([$pin xMin], [$core xMin])}]
  set y [expr {max([$pin yMin], [$core yMin])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

set master [[ord::get_db] findMaster $scan_port_buffer]
set port $first_port
dict for {domain count} $chains {
  set flops [dict get $domains $domain]
  set units [order_units [chain_units $flops] $bin_width $to_dbu]
  foreach chain [split_chains $units $count] {
    if {[llength $chain] > $chain_limit} { error "chain $port has [llength $chain] flops, over $chain_limit" }

    # Drive the head from scan_in through a port buffer
    set in_bterm [$block findBTerm "scan_in\[$port\]"]
    set in_net [port_net $block "scan_in\[$port\]"]
    set head_net [odb::dbNet_create $block "scan_chain$port\_head"]
    set buffer [add_port_buffer $block $master "scan_input$port" $in_bterm]
    [$buffer findITerm A] connect $in_net
    [$buffer findITerm X] connect $head_net

    # Link each flop's shift input to the output of the flop before it
    set previous $head_net
    foreach inst $chain {
      set shift [$inst findITerm SCD]
      $shift disconnect
      $shift connect $previous
      set previous [[$inst findITerm Q] getNet]
    }

    # Replace the tie on scan_out by a port buffer from the tail
    set out_bterm [$block findBTerm "scan_out\[$port\]"]
    set out_net [port_net $block "scan_out\[$port\]"]
    foreach iterm [$out_net getITerms] {
      set tie [$iterm getInst]
      if {![string match sg13g2_tie* [[$tie getMaster] getName]]} {
        error "scan_out\[$port\] is driven by [$tie getName], not a tie cell"
      }
      odb::dbInst_destroy $tie
    }
    set buffer [add_port_buffer $block $master "scan_output$port" $out_bterm]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $out_net

    puts "scan chain $port: $domain, [llength $chain] flops, from [[lindex $chain 0] getName] to [[lindex $chain end] getName]"
    incr port
  }
}
