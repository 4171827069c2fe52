# Top after placement repair

# Hold the test ports at 0 again, as function does
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Release the nets into partition inputs
foreach net $::partition_input_nets { $net setDoNotTouch 0 }

source $::env(SAROD_ROOT)/flow/global_connect.tcl
