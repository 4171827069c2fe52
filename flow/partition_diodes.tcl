# Partition antenna diodes of the top

foreach name {DIODES_DEF DIODES_PARTITION_LEF DIODES_REPORTS} {
  if {![info exists ::env($name)]} { error "partition_diodes: $name is not set" }
}
file mkdir $::env(DIODES_REPORTS)

# Read the flow's technology and cells, the top's SRAM and the partition's annotated abstract
set platform [file join $::env(FLOW_HOME) platforms ihp-sg13g2 lef]
read_lef $platform/sg13g2_tech.lef
read_lef $platform/sg13g2_stdcell.lef
read_lef [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref sg13g2_sram lef RM_IHPSG13_1P_256x32_c2_bm_bist.lef]
read_lef $::env(DIODES_PARTITION_LEF)

# Check the partition's pins carry antenna areas
set partition [[ord::get_db] findMaster sarod_channel]
if {$partition eq "NULL"} { error "partition_diodes: no macro sarod_channel in $::env(DIODES_PARTITION_LEF)" }
set gates 0
foreach mterm [$partition getMTerms] {
  if {[$mterm hasDefaultAntennaModel]} { incr gates }
}
if {!$gates} { error "partition_diodes: the pins of sarod_channel carry no gate area" }
puts "partition_diodes: sarod_channel has gate areas on $gates pins"

# Read the top's routed design
read_def $::env(DIODES_DEF)
set block [ord::get_db_block]
set partitions [llength [lmap inst [$block getInsts] { expr {[$inst getMaster] eq $partition ? $inst : [continue]} }]]
if {$partitions != 4} { error "partition_diodes: $partitions instances of sarod_channel, 4 expected" }
puts "partition_diodes: [$block getName], [llength [$block getInsts]] instances, [llength [$block getNets]] nets"

# Run the check, and collect its violating nets and each one's violating pins from its report
proc check {name} {
  set path [file join $::env(DIODES_REPORTS) $name.rpt]
  set count [check_antennas -report_file $path]
  if {![file isfile $path]} { error "partition_diodes: check_antennas wrote no report $path" }
  set file [open $path]
  set violations {}
  foreach line [split [read $file] "\n"] {
    if {[regexp {^Net: (.+)$} $line -> net]} {
      dict set violations $net {}
    } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
      continue
    } elseif {[string match *VIOLATED* $line] && $pin ni [dict get $violations $net]} {
      dict lappend violations $net $pin
    }
  }
  close $file
  if {[dict size $violations] != $count} {
    error "partition_diodes: check_antennas counted $count nets, its report $path lists [dict size $violations]"
  }
  puts "partition_diodes: $name, $count violating nets"
  dict for {net pins} $violations {
    puts "  $net: [join $pins {, }]"
  }
  return $violations
}

set with_diodes [check with_diodes]

# Remove the diodes beside the partitions' pins, in this session only
set diode_nets {}
foreach inst [$block getInsts] {
  if {![string match partition_antenna* [$inst getName]]} continue
  set net [[$inst findITerm A] getNet]
  lappend diode_nets [expr {$net eq "NULL" ? "" : [$net getName]}]
  odb::dbInst_destroy $inst
}
if {![llength $diode_nets]} { error "partition_diodes: no partition_antenna instance in $::env(DIODES_DEF)" }
puts "partition_diodes: removed [llength $diode_nets] partition_antenna diodes on [llength [lsort -unique $diode_nets]] nets"

set without_diodes [check without_diodes]

# Count the removed diodes whose net then violates
set exposed 0
foreach net $diode_nets {
  if {[dict exists $without_diodes $net]} { incr exposed }
}
set partition_pins 0
set cell_pins 0
dict for {net pins} $without_diodes {
  foreach pin $pins {
    if {[regexp {^u_channel[0-3]/} $pin]} { incr partition_pins } else { incr cell_pins }
  }
}
set new [lmap net [dict keys $without_diodes] { expr {[dict exists $with_diodes $net] ? [continue] : $net} }]
puts "partition_diodes: [dict size $with_diodes] violating nets with the diodes, [dict size $without_diodes] without,\
  [llength $new] of them new; $exposed of [llength $diode_nets] removed diodes sit on a net that then violates"
puts "partition_diodes: without the diodes, $partition_pins violating pins are partition inputs and $cell_pins are top cells' inputs"
