# Timing views of the block from flat timing

source [file join [file dirname [info script]] view_inputs.tcl]
foreach name {VIEW_CORNER VIEW_MODE VIEW_LIB VIEW_SDF TOP_NETLIST CHANNEL_NETLIST TOP_SPEF CHANNEL_SPEF WORK PDK_ROOT FLOW_HOME} {
  if {![info exists ::env($name)]} { error "block views: $name is not set" }
}
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set work $::env(WORK)
set partitions {u_channel0 u_channel1 u_channel2 u_channel3}
file mkdir $work

# List the corner's cell and SRAM libraries, the cells' from the flow's platform as the flow and sign-off read them.
# The SRAMs have no view at -40 C, so the fast corner takes their -55 C one.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set kit_corners {slow {slow_1p08V_125C slow_1p08V_125C} typ {typ_1p20V_25C typ_1p20V_25C} fast {fast_1p32V_m40C fast_1p32V_m55C}}
lassign [dict get $kit_corners $corner] cell_corner sram_corner
set libraries [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_corner.lib]
foreach sram {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  lappend libraries $kit/sg13g2_sram/lib/${sram}_$sram_corner.lib
}

# Read the libraries, both netlists and the top
define_corners $corner
foreach library $libraries { read_liberty -corner $corner $library }
read_verilog $::env(CHANNEL_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design sarod_top
set found [llength [get_cells -quiet $partitions]]
if {$found != [llength $partitions]} { error "block views: $found of [llength $partitions] partitions in sarod_top" }
puts "block views: linked sarod_top flat, [llength [get_cells -hierarchical *]] instances"

# Read the mode's constraints as a view takes them
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set sdc [file join [file dirname [info script]] .. constraints sarod_top.$mode.sdc]
read_sdc [write_view_constraints $sdc $mode $work/sarod_top_${mode}_$corner.sdc]

# Read each level's extraction with the corner's capacitance spread, the partition's into every instance
read_spef [write_scaled_spef $::env(TOP_SPEF) $corner $work/sarod_top_$corner.spef]
set channel_spef [write_scaled_spef $::env(CHANNEL_SPEF) $corner $work/sarod_channel_$corner.spef]
foreach partition $partitions {
  puts "block views: reading $channel_spef into $partition"
  read_spef -path $partition $channel_spef
}
set missing [unannotated_loaded_drivers]
if {[llength $missing]} { error "block views: [llength $missing] drivers with a load have no parasitics, [lrange $missing 0 3]" }
puts "block views: parasitics on every loaded net"

# Write the timing model without the source latency, and the delays for simulation, each only once whole
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
write_timing_model $::env(VIEW_LIB).partial
file rename -force $::env(VIEW_LIB).partial $::env(VIEW_LIB)
puts "block views: $mode timing model of the $corner corner in $::env(VIEW_LIB)"
if {$::env(VIEW_SDF) ne ""} {
  write_sdf -no_timestamp $::env(VIEW_SDF).partial
  file rename -force $::env(VIEW_SDF).partial $::env(VIEW_SDF)
  puts "block views: delays of the $corner corner in $::env(VIEW_SDF)"
}
