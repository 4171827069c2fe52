# Top timing model for the view comparison

proc stop {message} {
  puts "compare_views: $message"
  exit 1
}

foreach name {COMPARE_VIEWS_MODEL COMPARE_VIEWS_LIB COMPARE_VIEWS_SDC HANDOFF FLOW_HOME PDK_ROOT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { stop "$name is not set" }
}
set model $::env(COMPARE_VIEWS_MODEL)
if {$model ni {view flat}} { stop "COMPARE_VIEWS_MODEL is '$model', expected view or flat" }
set handoff $::env(HANDOFF)
set partitions {u_channel0 u_channel1 u_channel2 u_channel3}

# List the slow libraries as the flow reads them
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set libraries [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                    $sram_dir/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib \
                    $sram_dir/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib]

# Model the partition by its view or by its netlist and parasitics
set top_spef $handoff/sarod_top.spef
set channel_spef $handoff/sarod_channel.spef
if {$model eq "view"} {
  lappend libraries $handoff/sarod_channel_slow.lib
  set netlists [list $handoff/sarod_top.v]
  set parasitics [list $top_spef]
} else {
  set netlists [list $handoff/sarod_channel.v $handoff/sarod_top.v]
  set parasitics [list $top_spef $channel_spef]
}

# Find every input before reading any
set sdc $::env(COMPARE_VIEWS_SDC)
foreach path [concat $libraries $netlists $parasitics [list $sdc]] {
  if {![file isfile $path]} { stop "$path does not exist" }
  puts "compare_views: $model model reads $path"
}
flush stdout

# Read the libraries at the slow corner
define_corners slow
foreach library $libraries { read_liberty -corner slow $library }

# Read the netlists and link the top
foreach netlist $netlists { read_verilog $netlist }
link_design sarod_top
set found [llength [get_cells -quiet $partitions]]
if {$found != [llength $partitions]} { stop "$found of [llength $partitions] partitions in sarod_top" }
puts "compare_views: linked sarod_top, [llength [get_cells -hierarchical *]] instances"

# Drop the driving cell from the constraints, as the views rule does
set file [open $sdc]
set constraints [read $file]
close $file
set dropped [regsub -all -line {^set_driving_cell .*$} $constraints {} constraints]
if {$dropped != 1} { stop "expected one set_driving_cell in $sdc, found $dropped" }
set model_sdc [file rootname $::env(COMPARE_VIEWS_LIB)].sdc
set file [open $model_sdc w]
puts $file $constraints
close $file

# Read the constraints with the tree built
set ::clock_tree_built 1
read_sdc $model_sdc

# Read the top's parasitics, and the partition's into each instance
read_spef $top_spef
if {$model eq "flat"} {
  foreach partition $partitions {
    puts "compare_views: reading $channel_spef into $partition"
    flush stdout
    read_spef -path $partition $channel_spef
  }
}

# Check that every driver with a load has parasitics
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} { stop "no parasitic annotation report" }
set loaded {}
set listed 0
foreach line [split $annotation "\n"] {
  if {![regexp {^ (\S+)$} $line -> name]} continue
  incr listed
  set driver [get_pins -quiet $name]
  set net [expr {$driver eq "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $driver]}]
  if {$net in {"" NULL}} continue
  set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                    [get_ports -quiet -of_objects $net -filter "direction == output"]]
  if {[llength $loads]} { lappend loaded $name }
}
if {$listed != $unannotated} { stop "annotation report lists $listed of $unannotated unannotated drivers" }
if {[llength $loaded]} { stop "[llength $loaded] drivers with a load have no parasitics, [lrange $loaded 0 3]" }
puts "compare_views: parasitics on every loaded net, $unannotated drivers without a load"

# Write the model with propagated clocks and no source latency, and move it into place only once whole
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
puts "compare_views: writing the $model model"
flush stdout
set partial $::env(COMPARE_VIEWS_LIB).partial
write_timing_model -scene slow $partial
file rename -force $partial $::env(COMPARE_VIEWS_LIB)
puts "compare_views: $model model in $::env(COMPARE_VIEWS_LIB)"
