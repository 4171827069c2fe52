# Top level, functional mode

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk -period 9.8 [get_ports clk]
set_clock_uncertainty -setup 0.3 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Register port clock, asynchronous to clk
create_clock -name reg_clk -period 20.0 [get_ports reg_clk]
set_clock_uncertainty -setup 0.3 [get_clocks reg_clk]
set_clock_uncertainty -hold 0.05 [get_clocks reg_clk]

# Hold test_mode at 0, which is its only value in function: the reset synchronizers then drive every reset pin
set_case_analysis 0 [get_ports test_mode]

# Hold scan_en at 0, its only value in function. Its change between shift and capture is timed in the shift
# constraints at the 40 ns shift clock. Its tree from the south edge to the far partition took 0.9 ns more than the
# 40% budget of a 9.8 ns cycle (T19), which a change at the 25 MHz shift rate never needs.
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets, counted from the mean clock arrival at the registers
set core_outside [at_mean_arrival clk]
set port_outside [at_mean_arrival reg_clk]

# Sensor streams
set sensor_inputs [get_ports sensor*]
set_input_delay {*}$core_outside -max 3.9 $sensor_inputs
set_input_delay {*}$core_outside -min 0.0 $sensor_inputs

# Merged streams
set merged_outputs [get_ports merged*]
set_output_delay {*}$core_outside -max 5.4 $merged_outputs
set_output_delay {*}$core_outside -min 0.0 $merged_outputs

# Register port
set register_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata* reg_irq}]
set_input_delay {*}$port_outside -max 9.0 $register_inputs
set_input_delay {*}$port_outside -min 0.0 $register_inputs
set_output_delay {*}$port_outside -max 9.0 $register_outputs
set_output_delay {*}$port_outside -min 0.0 $register_outputs

# Scan and test, on the core clock until the chains are stitched
set core_scan_bits {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19 20 21 22 23 24 25 26 27 28 29 30 31 32 33 34 35 36 37 38 39 40 41 42 43 44 45 46 47 49 50 51 52 53 54 55}
set core_scan_in [get_ports [lmap bit $core_scan_bits {string cat "scan_in\[" $bit "\]"}]]
set core_scan_out [get_ports [lmap bit $core_scan_bits {string cat "scan_out\[" $bit "\]"}]]
set test_inputs [concat $core_scan_in [get_ports {scan_en test_mode}]]
set_input_delay {*}$core_outside -max 3.92 $test_inputs
set_input_delay {*}$core_outside -min 0.0 $test_inputs
set_output_delay {*}$core_outside -max 3.92 $core_scan_out
set_output_delay {*}$core_outside -min 0.0 $core_scan_out

# Scan chain 48 holds the reg_clk flops, so its ports count from reg_clk at 40% of its period
set_input_delay {*}$port_outside -max 8.0 [get_ports {scan_in[48]}]
set_input_delay {*}$port_outside -min 0.0 [get_ports {scan_in[48]}]
set_output_delay {*}$port_outside -max 8.0 [get_ports {scan_out[48]}]
set_output_delay {*}$port_outside -min 0.0 [get_ports {scan_out[48]}]

# Start the raw resets at their ports for the bounds below
set_input_delay 0.0 -clock clk [get_ports rst_n]
set_input_delay 0.0 -clock reg_clk [get_ports reg_rst_n]

# Bound the asynchronous core reset to one clk period on its way to the synchronizers, the partitions and the test bypass
set_max_delay 9.8 -ignore_clock_latency -from [get_ports rst_n]

# Drop the hold check of the core reset, which is asynchronous to clk
set_false_path -hold -from [get_ports rst_n]

# Bound the asynchronous register port reset to one clk period on its way to the synchronizer and the test bypass
set_max_delay 9.8 -ignore_clock_latency -from [get_ports reg_rst_n]

# Drop the hold check of the register port reset, which is asynchronous to reg_clk
set_false_path -hold -from [get_ports reg_rst_n]

# Register port crossings. Each is bounded to one period of clk, the faster clock, which keeps a level
# within one cycle of its synchronizer and qualified data ahead of the synchronized level that releases it.
set request_sync [get_pins u_regport.u_request_sync.stage1*/D]
set completion_sync [get_pins u_regport.u_completion_sync.stage1*/D]
set idle_sync [get_pins u_regport.u_idle_sync.stage1*/D]
set irq_sync [get_pins u_regport.u_irq_sync.stage1*/D]
# The held access registers take the names of the access_* outputs that they drive
set held_access [get_cells {u_regport.access_we* u_regport.access_addr* u_regport.access_wdata*}]
set read_hold [get_cells u_regport.read_hold*]

# Bound the request level from reg_clk into its clk synchronizer
set_max_delay 9.8 -ignore_clock_latency -from [get_clocks reg_clk] -to $request_sync

# Drop the hold check of the request level between the asynchronous clocks
set_false_path -hold -from [get_clocks reg_clk] -to $request_sync

# Bound the completion and idle levels from clk into their reg_clk synchronizers
set_max_delay 9.8 -ignore_clock_latency -from [get_clocks clk] -to [concat $completion_sync $idle_sync]

# Drop the hold check of the completion and idle levels between the asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [concat $completion_sync $idle_sync]

# Bound the interrupt level from clk into its reg_clk synchronizer
set_max_delay 9.8 -ignore_clock_latency -from [get_clocks clk] -to $irq_sync

# Drop the hold check of the interrupt level between the asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to $irq_sync

# Bound the held address, write data and write enable from reg_clk into clk, where they are read only while the request level is 1
set_max_delay 9.8 -ignore_clock_latency -from $held_access -to [get_clocks clk]

# Drop the hold check of the held access between the asynchronous clocks
set_false_path -hold -from $held_access -to [get_clocks clk]

# Bound the read data from clk into reg_clk, where it is read only while the completion level is 1
set_max_delay 9.8 -ignore_clock_latency -from $read_hold -to [get_clocks reg_clk]

# Drop the hold check of the read data between the asynchronous clocks
set_false_path -hold -from $read_hold -to [get_clocks reg_clk]
