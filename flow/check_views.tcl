# Hand-off views check

set handoff [file normalize [expr {[info exists ::env(HANDOFF)] ? $::env(HANDOFF) : "build/handoff"}]]
set views {
  manifest.txt sarod_top.gds sarod_top.lef sarod_channel.lef
  sarod_top_slow.lib sarod_top_typ.lib sarod_top_fast.lib sarod_channel_slow.lib sarod_channel_typ.lib sarod_channel_fast.lib
  sarod_top_shift_slow.lib sarod_top_shift_typ.lib sarod_top_shift_fast.lib
  sarod_channel_shift_slow.lib sarod_channel_shift_typ.lib sarod_channel_shift_fast.lib
  sarod_top_slow.sdf sarod_top_fast.sdf sarod_channel_slow.sdf sarod_channel_fast.sdf
  sarod_top.v sarod_top.pg.v sarod_channel.v sarod_channel.pg.v sarod_top.spef sarod_channel.spef
  sarod_top.func.sdc sarod_top.shift.sdc
}

# List each session's level, netlist, corner and mode of its timing views, and the parasitics and constraints that
# it reads after linking
set sessions {
  top_func       {sarod_top     sarod_top.v        slow func  sarod_top.spef     sarod_top.func.sdc}
  top_shift      {sarod_top     sarod_top.v        fast shift sarod_top.spef     sarod_top.shift.sdc}
  top_supply     {sarod_top     sarod_top.pg.v     typ  func  {}                 {}}
  channel        {sarod_channel sarod_channel.v    slow func  sarod_channel.spef {}}
  channel_shift  {sarod_channel sarod_channel.v    typ  shift sarod_channel.spef {}}
  channel_supply {sarod_channel sarod_channel.pg.v typ  func  {}                 {}}
}

# List each delay file with the netlists that it annotates, the partition's first
set delay_sessions {
  channel_delays_slow {sarod_channel slow sarod_channel_slow.sdf {sarod_channel.v}}
  channel_delays_fast {sarod_channel fast sarod_channel_fast.sdf {sarod_channel.v}}
  top_delays_slow     {sarod_top     slow sarod_top_slow.sdf     {sarod_channel.v sarod_top.v}}
  top_delays_fast     {sarod_top     fast sarod_top_fast.sdf     {sarod_channel.v sarod_top.v}}
}

# Pair the kit's cell and SRAM corners. The SRAMs have no view at -40 C, so the fast corner takes their -55 C one.
set kit_corners {
  slow {slow_1p08V_125C slow_1p08V_125C}
  typ  {typ_1p20V_25C typ_1p20V_25C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
}
set srams {sarod_top RM_IHPSG13_1P_256x32_c2_bm_bist sarod_channel RM_IHPSG13_1P_1024x64_c2_bm_bist}

proc fail {view message} {
  puts "FAIL  $view: $message"
  exit 1
}

proc pass {view detail} {
  puts "PASS  $view: $detail"
  flush stdout
}

proc view_path {view} {
  set path [file join $::handoff $view]
  if {![file isfile $path]} { fail $view "missing from $::handoff" }
  if {[file size $path] == 0} { fail $view "empty" }
  return $path
}

# Run one reader on a view, and stop on its first error
proc load {view command} {
  set path [view_path $view]
  if {[catch {{*}$command $path} message]} { fail $view "$command: [lindex [split [string trim $message] "\n"] 0]" }
}

proc load_kit {path command} {
  if {![file isfile $path]} { fail [file tail $path] "missing from the kit at $path" }
  if {[catch {{*}$command $path} message]} { fail [file tail $path] $message }
}

proc signal_names {objects} {
  set names {}
  foreach object $objects {
    if {[$object getSigType] in {POWER GROUND}} continue
    lappend names [$object getName]
  }
  return [lsort $names]
}

# List a Liberty cell's pins bit by bit, without its bus names and the supply pins that it declares as inputs
proc liberty_pins {cell} {
  set names [lmap pin [get_lib_pins -quiet [get_full_name $cell]/*] { get_name $pin }]
  set bits {}
  foreach name $names {
    if {$name in {VDD VSS} || [lsearch -glob $names "$name\\\[*"] >= 0} continue
    lappend bits $name
  }
  return [lsort $bits]
}

proc compare_pins {view expected found what} {
  if {$expected eq $found} return
  set extra [lmap name $found { expr {$name in $expected ? [continue] : $name} }]
  set absent [lmap name $expected { expr {$name in $found ? [continue] : $name} }]
  fail $view "[llength $found] signal pins against [llength $expected] in $what; not there: [lrange $absent 0 3], extra: [lrange $extra 0 3]"
}

# Read one netlist with its abstracts, Liberty views, parasitics and constraints, in a session of its own
if {[info exists ::env(CHECK_VIEWS_SESSION)]} {
  lassign [dict get $sessions $::env(CHECK_VIEWS_SESSION)] level netlist corner mode parasitics constraints
  set suffix [expr {$mode eq "func" ? $corner : "${mode}_$corner"}]
  lassign [dict get $kit_corners $corner] cell_corner sram_corner
  if {![info exists ::env(PDK_ROOT)]} { fail kit "PDK_ROOT is not set" }
  set kit [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref]
  set sram [dict get $srams $level]
  puts "session $::env(CHECK_VIEWS_SESSION): $netlist at the $corner corner"

  # Read the kit's tech, cell and SRAM abstracts
  load_kit $kit/sg13g2_stdcell/lef/sg13g2_tech.lef read_lef
  load_kit $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef read_lef
  load_kit $kit/sg13g2_sram/lef/$sram.lef read_lef

  # Read the hand-off abstracts
  set abstracts [expr {$level eq "sarod_top" ? {sarod_channel sarod_top} : {sarod_channel}}]
  foreach name $abstracts {
    load $name.lef read_lef
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} { fail $name.lef "no macro $name" }
    set macro_pins($name) [signal_names [$master getMTerms]]
    pass $name.lef [format "macro %s, %.2f x %.2f um, %d signal pins" $name \
      [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}] [llength $macro_pins($name)]]
  }

  # Read the kit's Liberty views and the hand-off's at this corner
  load_kit $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_corner.lib read_liberty
  load_kit $kit/sg13g2_sram/lib/${sram}_$sram_corner.lib read_liberty
  foreach name $abstracts {
    set view ${name}_$suffix.lib
    load $view read_liberty
    set cell [lindex [get_lib_cells -quiet */$name] end]
    if {$cell eq ""} { fail $view "no cell $name" }
    compare_pins $view $macro_pins($name) [liberty_pins $cell] $name.lef
    set library [get_name [get_property $cell library]]
    if {$library ne "${name}_$suffix"} { fail $view "library $library, expected ${name}_$suffix" }

    # Check the supply pin groups, every signal pin's supplies, and the partition's input transition limits
    set file [open [view_path $view]]
    set text [read $file]
    close $file
    if {[regexp -all {pg_pin\("(VDD|VSS)"\)} $text] != 2} { fail $view "no supply pin groups VDD and VSS" }
    set pins [regexp -all {\n\s*pin\("} $text]
    set related [regexp -all {related_power_pin : "VDD";\n\s*related_ground_pin : "VSS";} $text]
    if {$related != $pins} { fail $view "$related of $pins signal pins related to VDD and VSS" }
    set limited [regexp -all {direction : input;\n\s*related_power_pin : "VDD";\n\s*related_ground_pin : "VSS";\n\s*max_transition : [0-9.]+;} $text]
    set inputs [regexp -all {\n\s*pin\("[^"]+"\) \{\n\s*direction : input;} $text]
    if {$name eq "sarod_channel" && $limited != $inputs} { fail $view "$limited of $inputs input pins with a transition limit" }
    pass $view "cell $name in library $library, pins as in $name.lef, supplies on all $pins signal pins[expr {$name eq "sarod_channel" ? ", transition limits on all $inputs inputs" : ""}]"
  }

  # Read the netlist and link it against the abstracts
  load $netlist read_verilog
  if {[catch {link_design $level} message]} { fail $netlist $message }
  set block [ord::get_db_block]
  set ports [signal_names [$block getBTerms]]
  set ports [lmap name $ports { expr {$name in {VDD VSS} ? [continue] : $name} }]
  set instances [llength [$block getInsts]]
  set unbound [llength [lmap inst [get_cells *] { expr {[get_property $inst liberty_cell] ne "" ? [continue] : $inst} }]]
  if {$unbound} { fail $netlist "$unbound instances without a Liberty cell" }
  if {$level in $abstracts} {
    compare_pins $netlist $macro_pins($level) $ports "$level.lef"
  }
  if {[string match *.pg.v $netlist] && ([$block findBTerm VDD] eq "NULL" || [$block findBTerm VSS] eq "NULL")} {
    fail $netlist "no supply ports VDD and VSS"
  }
  pass $netlist "linked $level, $instances instances, [llength $ports] signal ports"
  if {$level eq "sarod_top"} {
    set partitions [llength [get_cells -quiet -filter "ref_name == sarod_channel" *]]
    if {$partitions != 4} { fail $netlist "$partitions instances of sarod_channel, 4 expected" }
  }

  # Read the parasitics, which must cover every net with a load
  if {$parasitics ne ""} {
    load $parasitics read_spef
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    if {![regexp {Found \d+ unannotated drivers} $annotation]} { fail $parasitics "no annotation report" }

    # Pass by the drivers without a load (dummy clock loads, unread inputs), which need no parasitics
    set loaded {}
    set unloaded 0
    foreach line [split $annotation "\n"] {
      if {![regexp {^ (\S+)$} $line -> name]} continue
      set driver [get_pins -quiet $name]
      set net [expr {$driver eq "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $driver]}]
      if {$net in {"" NULL}} {
        incr unloaded
        continue
      }
      set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                        [get_ports -quiet -of_objects $net -filter "direction == output"]]
      if {![llength $loads]} { incr unloaded } else { lappend loaded $name }
    }
    if {[llength $loaded]} { fail $parasitics "[llength $loaded] loaded drivers without parasitics, [lrange $loaded 0 3]" }
    pass $parasitics "every loaded net annotated, $unloaded drivers without a load passed by"
  }

  # Read the constraints with the tree built, so that port budgets follow the mean clock arrival
  if {$constraints ne ""} {
    set ::clock_tree_built 1
    set path [view_path $constraints]
    sta::redirect_string_begin
    set code [catch {read_sdc $path} message]
    set output [sta::redirect_string_end]
    if {$code} { fail $constraints [lindex [split [string trim $message] "\n"] 0] }

    # Stop on a warning, which names an object of the constraints that the netlist lacks
    set warnings [regexp -all -inline -line {^\[WARNING.*$} $output]
    if {[llength $warnings]} { fail $constraints "[llength $warnings] warnings, [lindex $warnings 0]" }
    set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
    if {$clocks ne {clk reg_clk}} { fail $constraints "clocks '$clocks', expected clk and reg_clk" }
    set_propagated_clock [all_clocks]
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    pass $constraints [format "clocks %s; worst setup %.3f ns and hold %.3f ns at %s, for information" \
      [join $clocks " and "] $setup $hold $corner]
  }
  puts "session complete"
  exit 0
}

# Annotate one netlist with its delay file, in a session of its own
if {[info exists ::env(CHECK_VIEWS_DELAYS)]} {
  lassign [dict get $delay_sessions $::env(CHECK_VIEWS_DELAYS)] level corner delays netlists
  lassign [dict get $kit_corners $corner] cell_corner sram_corner
  if {![info exists ::env(PDK_ROOT)]} { fail kit "PDK_ROOT is not set" }
  set kit [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref]
  puts "session $::env(CHECK_VIEWS_DELAYS): $delays on [join $netlists { and }] at the $corner corner"

  # Read the kit's libraries, the netlists and the level
  load_kit $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_corner.lib read_liberty
  foreach sram {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
    load_kit $kit/sg13g2_sram/lib/${sram}_$sram_corner.lib read_liberty
  }
  foreach netlist $netlists { load $netlist read_verilog }
  if {[catch {link_design $level} message]} { fail [lindex $netlists end] $message }

  # Read the delays. The writer gives each conditional arc of a cell an IOPATH of its own under COND, which the
  # reader cannot match to the Liberty arc, so a not-found IOPATH passes only where its line follows a COND.
  set path [view_path $delays]
  sta::redirect_string_begin
  set code [catch {read_sdf $path} message]
  set output [sta::redirect_string_end]
  if {$code} { fail $delays [lindex [split [string trim $message] "\n"] 0] }
  set file [open $path]
  set lines [split [read $file] "\n"]
  close $file
  set conditional 0
  foreach line [split $output "\n"] {
    if {[string trim $line] eq ""} continue
    if {[regexp {^Warning 191: .* line (\d+), cell \S+ IOPATH \S+ -> \S+ not found\.$} $line -> number] &&
        [string match "*(COND *" [lindex $lines [expr {$number - 2}]]]} {
      incr conditional
      continue
    }
    fail $delays "reader: $line"
  }

  # Every cell and net arc must take a delay from the file
  sta::redirect_string_begin
  report_annotated_delay
  set annotation [sta::redirect_string_end]
  if {![regexp -line {^\s+(\d+)\s+(\d+)\s+(\d+)$} $annotation -> total annotated missing]} { fail $delays "no annotation total" }
  if {$missing != 0 || $annotated != $total} { fail $delays "$missing of $total arcs without a delay" }
  pass $delays "all $total cell and net arcs of $level annotated, $conditional conditional arcs passed by"
  puts "session complete"
  exit 0
}

puts "views check of $handoff"

# Find every view before any session reads one
set missing [lmap view $views { expr {[file isfile [file join $handoff $view]] && [file size [file join $handoff $view]] ? [continue] : $view} }]
if {[llength $missing]} {
  puts "FAIL  [join $missing {, }]: missing or empty in $handoff"
  puts "0 passed, [llength $missing] failed"
  exit 1
}

# Check the manifest names every view
set file [open [file join $handoff manifest.txt]]
set manifest [read $file]
close $file
set unlisted [lmap view $views { expr {[regexp -line "^[string map {. \\.} $view]\\s" $manifest] || $view eq "manifest.txt" ? [continue] : $view} }]
set passed 0
set failed {}
if {[llength $unlisted]} {
  puts "FAIL  manifest.txt: does not list [join $unlisted {, }]"
  lappend failed manifest.txt
} else {
  puts "PASS  manifest.txt: lists [expr {[llength $views] - 1}] views"
  incr passed
}

# Check the GDS stream opens with its header and ends with its library's end
set file [open [file join $handoff sarod_top.gds] rb]
set head [read $file 4]
seek $file -4 end
set tail [read $file 4]
close $file
if {$head eq "\x00\x06\x00\x02" && $tail eq "\x00\x04\x04\x00"} {
  puts "PASS  sarod_top.gds: stream header and end of library, [file size [file join $handoff sarod_top.gds]] bytes"
  incr passed
} else {
  puts "FAIL  sarod_top.gds: not a whole GDS stream (header or end of library missing)"
  lappend failed sarod_top.gds
}

# Read the other views back, one session each
set runs {}
foreach name [dict keys $sessions] { lappend runs CHECK_VIEWS_SESSION $name }
foreach name [dict keys $delay_sessions] { lappend runs CHECK_VIEWS_DELAYS $name }
foreach {variable session} $runs {
  puts "session $session"
  flush stdout
  set ::env($variable) $session
  set reader [expr {$variable eq "CHECK_VIEWS_DELAYS" ? {sta -no_splash} : {openroad -no_init -no_splash}}]
  set code [catch {exec {*}$reader -threads 4 -exit [info script] 2>@1} output]
  unset ::env($variable)
  set complete 0
  set stopped 0
  foreach line [split $output "\n"] {
    if {[regexp {^PASS  } $line]} {
      puts $line
      incr passed
    } elseif {[regexp {^FAIL  ([^:]+):} $line -> view]} {
      puts $line
      lappend failed $view
      set stopped 1
    } elseif {[regexp {^(\[ERROR|Error)} $line]} {
      puts "  $line"
    } elseif {$line eq "session complete"} {
      set complete 1
    }
  }
  if {($code || !$complete) && !$stopped} {
    puts "FAIL  session $session: stopped before its end: [lindex [split [string trim $output] "\n"] end]"
    lappend failed "session $session"
  }
}

puts "$passed passed, [llength $failed] failed"
if {[llength $failed]} {
  puts "views that failed: [join [lsort -unique $failed] {, }]"
  exit 1
}
