# Nets with partial extraction

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(PARTIAL_STAGE).odb 5_route.sdc
read_spef $::env(RESULTS_DIR)/$::env(PARTIAL_STAGE).spef

# List the nets of the drivers that the extraction reaches but whose loads it does not all reach
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set names {}
set listing 0
foreach line [split $annotation "\n"] {
  if {[regexp {^Found \d+ partially unannotated drivers} $line]} {
    set listing 1
  } elseif {[regexp {^Found } $line]} {
    set listing 0
  } elseif {$listing && [regexp {^ (\S+)$} $line -> driver]} {
    if {[catch {get_nets -of_objects [get_pins $driver]} net]} {
      set net [get_nets -of_objects [get_ports $driver]]
    }
    lappend names [get_full_name $net]
  } elseif {$listing && ![regexp {^  \S} $line] && [string trim $line] ne ""} {
    error "partial nets: unexpected line '$line'"
  }
}

set output $::env(RESULTS_DIR)/$::env(PARTIAL_STAGE).partial
set file [open $output w]
foreach name $names {
  puts $file $name
}
close $file
puts "partial nets: [llength $names] in $output: $names"
