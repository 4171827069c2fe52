# Channel partition, scan shift

source /opt/signoff/sdc.tcl

# Scan clock
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.3 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Shift holds scan_en and test_mode at 1, which opens every clock gate, bypasses the reset synchronizer and deselects the SRAMs
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# On-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# Drivers and loads, from the wire that the top's floorplan hangs on each port group (the plan's partition port loads)
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_load 0.39 [get_ports out_*]
set_load 0.28 [get_ports {stat_* evt_* scan_out*}]

# Load every input but the clock, so that its driver gives the latest edge that the top holds at a partition pin
# (0.40 ns at the slow corner, the plan's partition port transitions)
set_load 0.25 [get_ports {long_* short_* cfg_* scan_in* scan_en test_mode rst_n}]

# Every port 40% of the period, counted from the mean clock arrival at the registers
set outside [at_mean_arrival clk]
set inputs [get_ports {long_* short_* cfg_* scan_in*}]
set outputs [all_outputs]
set_input_delay {*}$outside -max 16.0 $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max 16.0 $outputs
set_output_delay {*}$outside -min 0.0 $outputs

# Start the raw reset at its port for the bound below
set_input_delay 0.0 -clock clk [get_ports rst_n]

# Bound the asynchronous raw reset to one functional period on its way through the test bypass
set_max_delay 9.8 -ignore_clock_latency -from [get_ports rst_n]

# Drop the hold check of the raw reset, which is asynchronous to clk
set_false_path -hold -from [get_ports rst_n]
