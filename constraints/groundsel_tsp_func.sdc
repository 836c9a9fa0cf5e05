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
# The SRAMs have a typical view only, so they take 10% in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_*]

# DESIGN RULES
# The design limit is the cells' own 1.5 ns. A tighter limit on the whole design buffered most long nets of
# the 4.4 mm die for slew alone. The SRAM inputs are held to 0.5 ns by the layout's copy of the SRAM views and
# measured on the final layout by the SRAM input check. The kit's views limit the address and mask pins to
# 0.04 ns, which no cell meets, so sign-off holds those pins to this design limit.
set_max_transition 1.5 [current_design]

# PORT DRIVERS AND LOADS
# The serializer lanes are analog and left unconstrained.
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.015 [get_ports {sample*_ready status_* ring_out_* scan_out[*]}]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Sample buses, north edge
set sample_in [get_ports {sample*_valid sample*_data[*] sample*_pixel[*] sample*_bunch[*] sample*_last}]
set_input_delay {*}$core -max 5.6 $sample_in
set_input_delay {*}$core -min 0.0 $sample_in
set_output_delay {*}$core -max 5.0 [get_ports sample*_ready]
set_output_delay {*}$core -min 0.0 [get_ports sample*_ready]

# Bunch-count reset and status, west edge
set_input_delay {*}$core -max 6.2 [get_ports bunch_reset]
set_input_delay {*}$core -min 0.0 [get_ports bunch_reset]
set_output_delay {*}$core -max 5.0 [get_ports status_*]
set_output_delay {*}$core -min 0.0 [get_ports status_*]

# Register ring, west edge
set_input_delay {*}$ring -max 40.0 [get_ports {ring_in_data ring_in_frame}]
set_input_delay {*}$ring -min 0.0 [get_ports {ring_in_data ring_in_frame}]
set_output_delay {*}$ring -max 40.0 [get_ports {ring_out_data ring_out_frame}]
set_output_delay {*}$ring -min 0.0 [get_ports {ring_out_data ring_out_frame}]

# Scan, 40% of the clock at each end of a chain. The odd chains start on ring_clk, and every chain ends on
# clk. scan_en and test_mode go with clk.
set core_scan_in [get_ports {scan_en test_mode scan_in[0] scan_in[2] scan_in[4] scan_in[6] scan_in[8]}]
set_input_delay {*}$core -max 4.99 $core_scan_in
set_input_delay {*}$core -min 0.0 $core_scan_in
set ring_scan_in [get_ports {scan_in[1] scan_in[3] scan_in[5] scan_in[7] scan_in[9]}]
set_input_delay {*}$ring -max 40.0 $ring_scan_in
set_input_delay {*}$ring -min 0.0 $ring_scan_in
set_output_delay {*}$core -max 4.99 [get_ports scan_out[*]]
set_output_delay {*}$core -min 0.0 [get_ports scan_out[*]]

# RESETS
# The raw reset pins carry no budget, so their bound counts from the pin itself and not from the mean
# arrival of the clock tree, which would take a tree's insertion out of the reset's period.
set_input_delay 0.0 -clock clk [get_ports rst_n]
set_input_delay 0.0 -clock ring_clk [get_ports ring_rst_n]
# Both resets are asserted asynchronously and released through two-flop synchronizers in each domain of each
# level, so the raw pins are bounded by one core period with no hold check.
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

# SERIALIZER LOCK
# locked is asynchronous to every clock, and the serializer's view gives it no timing arc. The path to the
# synchronizer's first stage therefore starts unclocked at the macro pin, and is bounded by one core period. It
# has no hold check, which an asynchronous input does not need, since the synchronizer may take either the old
# or the new value.
set_max_delay 12.475 -ignore_clock_latency -from [get_pins u_serializer/locked] -to [get_pins {u_locked_sync.meta$*/D}]
