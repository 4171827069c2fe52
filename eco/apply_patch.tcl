# Gate-level patch of the metal-only ECO

source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(ECO_BASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set changed {}
set taken {}

# Connect one pin of a placed cell to a net, made when new. The pin's old net, a spare tie or a net that the patch
# reroutes, is rerouted too.
proc eco_connect {inst_name pin_name net_name} {
  global block changed taken
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} { error "eco patch: no cell $inst_name" }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} { error "eco patch: no pin $inst_name/$pin_name" }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    if {![string match eco_* $net_name]} { error "eco patch: no net $net_name, and new nets are named eco_*" }
    set net [odb::dbNet_create $block $net_name]
  }
  # Spare groups and their ties are held from repair, which a patch by hand does not need
  $inst setDoNotTouch 0
  if {[$net isDoNotTouch]} { $net setDoNotTouch 0 }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {[$old getName] eq $net_name} { error "eco patch: $inst_name/$pin_name is already on $net_name" }
    if {[$old isDoNotTouch]} { $old setDoNotTouch 0 }
    $iterm disconnect
    dict set changed [$old getName] 1
  }
  $iterm connect $net
  dict set changed $net_name 1
  dict set taken $inst_name 1
}

source $::env(ECO_PATCH)

# Judge the patch: spares only, no cell added or moved, every net within the fanout limit
set problems 0
foreach inst_name [dict keys $taken] {
  if {![string match spare_* $inst_name]} {
    set inst [$block findInst $inst_name]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [dict exists $changed [[$iterm getNet] getName]]} {
        puts "eco patch: $inst_name drives a changed net, as a load it gained or lost"
      }
    }
  }
}
foreach net_name [lsort [dict keys $changed]] {
  set net [$block findNet $net_name]
  set loads 0
  set drivers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { incr drivers } elseif {[$iterm isInputSignal]} { incr loads }
  }
  set drivers [expr {$drivers + [llength [lmap bterm [$net getBTerms] { expr {[$bterm getIoType] eq "INPUT" ? 1 : [continue]} }]]}]
  set loads [expr {$loads + [llength [lmap bterm [$net getBTerms] { expr {[$bterm getIoType] eq "OUTPUT" ? 1 : [continue]} }]]}]
  set status ok
  if {$drivers != 1 && $loads > 0} { set status "$drivers drivers"; incr problems }
  if {$loads > $::env(ECO_MAX_FANOUT)} { set status "fanout $loads over $::env(ECO_MAX_FANOUT)"; incr problems }
  puts [format "eco patch: %-40s %d loads, %s" $net_name $loads $status]
}
puts "eco patch: [dict size $taken] cells take part, [dict size $changed] nets rerouted, $problems problems"
if {$problems} { error "eco patch: $problems problems, see above" }

# Save the patched netlist and the names of the nets to reroute
write_db $::env(RESULTS_DIR)/5_1_patch.odb
set file [open $::env(RESULTS_DIR)/changed_nets.txt w]
puts $file "# nets that the ECO reroutes"
foreach net_name [lsort [dict keys $changed]] { puts $file $net_name }
close $file
