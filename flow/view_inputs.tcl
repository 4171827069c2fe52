# Constraints and parasitics of a timing view

# Write a mode's constraints for a timing view. The driving cell goes, since write_timing_model would count it into
# every arc. In shift, scan_en and test_mode are freed from case analysis and timed from clk, so that the view carries
# their arcs for both shift and capture.
proc write_view_constraints {sdc mode out} {
  set file [open $sdc]
  set text [read $file]
  close $file

  # Drop the driving cell
  set dropped [regsub -all -line {^set_driving_cell .*$} $text {} text]
  if {$dropped != 1} {
    error "views: expected one set_driving_cell in $sdc, found $dropped"
  }

  # Free and time the test controls in shift
  if {$mode eq "shift"} {
    foreach port {scan_en test_mode} {
      set freed [regsub -all -line "^set_case_analysis \[01\] \\\[get_ports $port\\\]\$" $text {} text]
      if {$freed > 1} {
        error "views: $freed case analysis lines on $port in $sdc"
      }
      if {![regexp -line "^set_input_delay .*\\\[get_ports $port\\\]\$" $text]} {
        append text "\nset_input_delay {*}\[at_mean_arrival clk\] -max 16.0 \[get_ports $port\]"
        append text "\nset_input_delay {*}\[at_mean_arrival clk\] -min 0.0 \[get_ports $port\]\n"
      }
    }
  } elseif {$mode ne "func"} {
    error "views: unknown mode '$mode'"
  }

  set file [open $out w]
  puts $file $text
  close $file
  return $out
}

# Capacitance spread of each corner, as sign-off scales the nominal extraction
set ::capacitance_scale {slow 1.12 typ 1.0 fast 0.88}

# Write a copy of an extraction with its capacitance scaled for a corner
proc write_scaled_spef {spef corner out} {
  if {![dict exists $::capacitance_scale $corner]} {
    error "views: no capacitance scale for corner '$corner'"
  }
  set file [open $spef]
  set text [read $file]
  close $file
  if {![regexp -line {^\*C_UNIT ([0-9.eE+-]+) (\w+)$} $text line value unit]} {
    error "views: no *C_UNIT line in $spef"
  }
  set scaled "*C_UNIT [expr {$value * [dict get $::capacitance_scale $corner]}] $unit"
  set file [open $out w]
  puts -nonewline $file [string map [list $line $scaled] $text]
  close $file
  return $out
}

# Count the drivers that have a load but no parasitics, which would leave a view with wire-free delays
proc unannotated_loaded_drivers {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    error "views: no parasitic annotation report"
  }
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
  if {$listed != $unannotated} {
    error "views: annotation report lists $listed of $unannotated unannotated drivers"
  }
  return $loaded
}
