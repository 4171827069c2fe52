# Top timing model for the view comparison

proc stop {message} {
  puts "compare_views: $message"
  exit 1
}

# Take the session's settings from the environment
foreach name {COMPARE_VIEWS_MODEL COMPARE_VIEWS_MODE COMPARE_VIEWS_CORNER COMPARE_VIEWS_LIB COMPARE_VIEWS_SDC
              COMPARE_VIEWS_TOP_OUT COMPARE_VIEWS_CHANNEL_OUT HANDOFF FLOW_HOME PDK_ROOT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { stop "$name is not set" }
}
set model $::env(COMPARE_VIEWS_MODEL)
set mode $::env(COMPARE_VIEWS_MODE)
set corner $::env(COMPARE_VIEWS_CORNER)
if {$model ni {flat hierarchical}} { stop "COMPARE_VIEWS_MODEL is '$model', expected flat or hierarchical" }
if {$mode ni {func shift}} { stop "COMPARE_VIEWS_MODE is '$mode', expected func or shift" }
set handoff $::env(HANDOFF)
set output $::env(COMPARE_VIEWS_LIB)
set partitions {u_channel0 u_channel1 u_channel2 u_channel3}
set session "$model model, $mode, $corner"

# Name the corner's libraries and the capacitance scale that sign-off gives it
switch -- $corner {
  slow { lassign {slow_1p08V_125C slow_1p08V_125C 1.12} cell_corner sram_corner scale }
  typ  { lassign {typ_1p20V_25C typ_1p20V_25C 1.0} cell_corner sram_corner scale }
  fast { lassign {fast_1p32V_m40C fast_1p32V_m55C 0.88} cell_corner sram_corner scale }
  default { stop "COMPARE_VIEWS_CORNER is '$corner', expected slow, typ or fast" }
}
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set libraries [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_corner.lib \
                    $sram_dir/RM_IHPSG13_1P_1024x64_c2_bm_bist_$sram_corner.lib \
                    $sram_dir/RM_IHPSG13_1P_256x32_c2_bm_bist_$sram_corner.lib]

# Model the partitions by the partition's view, or flat as sign-off extracted both levels
set top_out $::env(COMPARE_VIEWS_TOP_OUT)
set channel_out $::env(COMPARE_VIEWS_CHANNEL_OUT)
if {$model eq "hierarchical"} {
  lappend libraries $handoff/[expr {$mode eq "func" ? "sarod_channel_$corner.lib" : "sarod_channel_shift_$corner.lib"}]
  set netlists [list $handoff/sarod_top.v]
  set nominal_spef $handoff/sarod_top.spef
  set top_spef [file rootname $output].spef
  set parasitics [list $nominal_spef]
} else {
  set netlists [list $channel_out/layout/final.v $top_out/layout/final.v]
  set top_spef $top_out/parasitics/$cell_corner.spef
  set channel_spef $channel_out/parasitics/$cell_corner.spef
  set parasitics [list $top_spef $channel_spef]
}

# Find every input before reading any
set sdc $::env(COMPARE_VIEWS_SDC)
foreach path [concat $libraries $netlists $parasitics [list $sdc]] {
  if {![file isfile $path]} { stop "$path does not exist" }
  puts "compare_views: $session reads $path"
}
flush stdout

# Scale the top's nominal parasitics for the corner, as sign-off does
if {$model eq "hierarchical"} {
  set file [open $nominal_spef]
  set text [read $file]
  close $file
  if {![regexp -line {^\*C_UNIT (\S+) (\S+)$} $text -> unit_value unit_name]} {
    stop "no *C_UNIT line in $nominal_spef"
  }
  set scaled_unit [format "%.6g" [expr {$unit_value * $scale}]]
  regsub -line {^\*C_UNIT .*$} $text "*C_UNIT $scaled_unit $unit_name" text
  set file [open $top_spef w]
  puts -nonewline $file $text
  close $file
  unset text
  puts "compare_views: $top_spef has *C_UNIT $scaled_unit $unit_name, $scale times $nominal_spef"
}

# Read the libraries at the corner
define_corners $corner
foreach library $libraries { read_liberty -corner $corner $library }

# Read the netlists and link the top
foreach netlist $netlists { read_verilog $netlist }
link_design sarod_top
set found [llength [get_cells -quiet $partitions]]
if {$found != [llength $partitions]} { stop "$found of [llength $partitions] partitions in sarod_top" }
puts "compare_views: linked sarod_top, [llength [get_cells -hierarchical *]] instances"

# Drop the driving cell, and in shift the case analysis on scan_en and test_mode, which the views leave free
set file [open $sdc]
set constraints [read $file]
close $file
set dropped [regsub -all -line {^set_driving_cell .*$} $constraints {} constraints]
if {$dropped != 1} { stop "expected one set_driving_cell in $sdc, found $dropped" }
if {$mode eq "shift"} {
  set freed [regsub -all -line {^set_case_analysis .*\[get_ports (scan_en|test_mode)\]\s*$} $constraints {} constraints]
  if {$freed < 1} { stop "no set_case_analysis on scan_en or test_mode in $sdc" }
  puts "compare_views: $freed set_case_analysis lines on scan_en and test_mode dropped"
}
set model_sdc [file rootname $output].sdc
set file [open $model_sdc w]
puts $file $constraints
close $file

# Read the constraints with the tree built
source /opt/signoff/sdc.tcl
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

# Write the model with propagated clocks and no source latency
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
puts "compare_views: writing the $session"
flush stdout
set partial $output.partial
write_timing_model -scene $corner $partial

# Report the clock latency to the partitions' registers through the view's clock tree paths. The model's own clock
# tree paths carry no derate, so the report is made without derates. Its network latencies are checked against the
# model's clock tree paths. The report without the view's paths is not used for that, since at the slow corner it gave
# u_channel0/clk's 1.899 ns as the least, where u_channel2/clk arrives at 1.890 ns, the model's figure (T51).
if {$model eq "hierarchical"} {
  unset_timing_derate
  set latency [file rootname $output].latency
  puts "compare_views: clock latency with the partition view's clock tree paths"
  report_clock_latency -include_internal_latency -digits 5
  report_clock_latency -include_internal_latency -digits 5 > $latency.partial
  file rename -force $latency.partial $latency
  puts "compare_views: clock latency in $latency"
}

# Move the model into place only once whole
file rename -force $partial $output
puts "compare_views: $session in $output"
