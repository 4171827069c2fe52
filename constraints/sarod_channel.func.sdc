# Channel partition, functional mode

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk -period 9.8 [get_ports clk]
set_clock_uncertainty -setup 0.3 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Hold test_mode at 0, which is its only value in function: the reset synchronizers then drive every reset pin and the SRAMs are selected
set_case_analysis 0 [get_ports test_mode]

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

# Port budgets, counted from the mean clock arrival at the registers. The partition's own budgets
# give the top this share of each cycle:
#   sensor inputs 6.0 ns, the top port's 3.9 ns and up to 2 ns of wire to an east partition
#   merged outputs 6.0 ns, about 2.5 mm of wire from a west partition to u_spine near the east edge
#   configuration inputs 6.0 ns, from the shadow registers in the south strip, up to 1.4 mm away
#   record and event outputs 6.0 ns, the same distance back to u_stats and u_regfile
#   scan and test ports 6.0 ns, the top port's 40% of the period and up to 2 ns of wire from the south edge
set outside [at_mean_arrival clk]

# Sensor streams
set sensor_inputs [get_ports {long_* short_*}]
set_input_delay {*}$outside -max 6.0 $sensor_inputs
set_input_delay {*}$outside -min 0.0 $sensor_inputs

# Merged stream
set merged_outputs [get_ports out_*]
set_output_delay {*}$outside -max 6.0 $merged_outputs
set_output_delay {*}$outside -min 0.0 $merged_outputs

# Configuration from the shadow loader
set config_inputs [get_ports cfg_*]
set_input_delay {*}$outside -max 6.0 $config_inputs
set_input_delay {*}$outside -min 0.0 $config_inputs

# Zone records and events
set record_outputs [get_ports {stat_* evt_*}]
set_output_delay {*}$outside -max 6.0 $record_outputs
set_output_delay {*}$outside -min 0.0 $record_outputs

# Scan and test
set test_inputs [get_ports {scan_in* scan_en test_mode}]
set_input_delay {*}$outside -max 6.0 $test_inputs
set_input_delay {*}$outside -min 0.0 $test_inputs
set_output_delay {*}$outside -max 6.0 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# Start the raw reset at its port for the bound below
set_input_delay 0.0 -clock clk [get_ports rst_n]

# Bound the asynchronous raw reset to one period on its way to the synchronizer's clear pins and the test bypass
set_max_delay 9.8 -ignore_clock_latency -from [get_ports rst_n]

# Drop the hold check of the raw reset, which is asynchronous to clk
set_false_path -hold -from [get_ports rst_n]
