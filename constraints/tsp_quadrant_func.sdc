# CLOCKS
create_clock -name clk -period 12.475 [get_ports clk]
create_clock -name ring_clk -period 100.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.35 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# TEST INPUTS
# In functional mode every flop takes its functional input, and each clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]
# In functional mode the reset synchronizers are in the path.
set_case_analysis 0 [get_ports test_mode]

# VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Sample bus, with the top's 5.6 ns plus 0.8 ns for its port buffer and route
set sample_in [get_ports {sample_valid sample_data[*] sample_pixel[*] sample_bunch[*] sample_last}]
set_input_delay {*}$core -max 6.4 $sample_in
set_input_delay {*}$core -min 0.0 $sample_in
set_output_delay {*}$core -max 5.8 [get_ports sample_ready]
set_output_delay {*}$core -min 0.0 [get_ports sample_ready]

# Hit bus to the merge
set_output_delay {*}$core -max 8.0 [get_ports {hit_valid hit_data[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {hit_valid hit_data[*]}]
set_input_delay {*}$core -max 8.0 [get_ports hit_ready]
set_input_delay {*}$core -min 0.0 [get_ports hit_ready]

# Register ring, 60 ns outside each way
set_input_delay {*}$ring -max 60.0 [get_ports {ring_in_data ring_in_frame}]
set_input_delay {*}$ring -min 0.0 [get_ports {ring_in_data ring_in_frame}]
set_output_delay {*}$ring -max 60.0 [get_ports {ring_out_data ring_out_frame}]
set_output_delay {*}$ring -min 0.0 [get_ports {ring_out_data ring_out_frame}]

# Scan, 40% of the clock at each end of a chain. Chain 1 starts on ring_clk, and both chains end on clk.
set_input_delay {*}$core -max 4.99 [get_ports {scan_en test_mode scan_in[0]}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_en test_mode scan_in[0]}]
set_input_delay {*}$ring -max 40.0 [get_ports scan_in[1]]
set_input_delay {*}$ring -min 0.0 [get_ports scan_in[1]]
set_output_delay {*}$core -max 4.99 [get_ports scan_out[*]]
set_output_delay {*}$core -min 0.0 [get_ports scan_out[*]]

# RESETS
# The raw reset pins carry no budget, so their bound counts from the pin itself and not from the mean
# arrival of the clock tree, which would take a tree's insertion out of the reset's period.
set_input_delay 0.0 -clock clk [get_ports rst_n]
set_input_delay 0.0 -clock ring_clk [get_ports ring_rst_n]
# Both resets are asserted asynchronously and released through two-flop synchronizers, so the raw pins are
# bounded by one core period with no hold check.
set_max_delay 12.475 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# Hold is judged at the synchronizer outputs, not at the raw reset pins.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# RING TO CORE CROSSINGS
# Each ring access reaches the core through a four-phase request and acknowledge handshake with two-flop
# synchronizers, and its address and data are held until the acknowledge returns. Bound every path between
# the two clocks to one core period.
set_max_delay 12.475 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Same handshake, core to ring (acknowledge and read data)
set_max_delay 12.475 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# The clocks are asynchronous, so no hold check applies between them.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# Same, core to ring
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
