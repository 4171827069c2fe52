# Top before placement repair

# Release the test ports for repair. Function holds scan_en and test_mode at 0 and shift holds them at 1, so repair
# would otherwise pass both nets by and leave scan_en unbuffered on its port with 1,193 pins (T24).
unset_case_analysis [get_ports {scan_en test_mode}]

# Hold the nets into partition inputs out of placement repair
source $::env(SAROD_ROOT)/flow/sarod_top/partition_inputs.tcl
set ::partition_input_nets [::hold_partition_input_nets]
puts "placement repair: [llength $::partition_input_nets] nets into partition inputs held"
