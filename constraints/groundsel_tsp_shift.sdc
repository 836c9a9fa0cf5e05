# CLOCKS
# The tester drives clk and ring_clk with one 20 MHz waveform, their rising edges within 2 ns of each other,
# so every path between the two clocks is timed as a path of one clock with that skew.
create_clock -name clk -period 50.0 [get_ports clk]
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.35 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
# Tester skew between the two clock pins, on top of the uncertainty
set_clock_uncertainty -setup 2.35 -from [get_clocks clk] -to [get_clocks ring_clk]
set_clock_uncertainty -hold 2.05 -from [get_clocks clk] -to [get_clocks ring_clk]
set_clock_uncertainty -setup 2.35 -from [get_clocks ring_clk] -to [get_clocks clk]
set_clock_uncertainty -hold 2.05 -from [get_clocks ring_clk] -to [get_clocks clk]

# TEST MODE
# In shift every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# In shift the reset synchronizers are bypassed, and the tester drives the resets.
set_case_analysis 1 [get_ports test_mode]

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
# Every port has 40% of the 50 ns period outside, against the clock of the registers behind it. The odd
# chains start on ring_clk, and every chain ends on clk.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

set core_in [get_ports {rst_n sample*_valid sample*_data[*] sample*_pixel[*] sample*_bunch[*] sample*_last
    bunch_reset scan_en test_mode scan_in[0] scan_in[2] scan_in[4] scan_in[6] scan_in[8]}]
set_input_delay {*}$core -max 20.0 $core_in
set_input_delay {*}$core -min 0.0 $core_in
set core_out [get_ports {sample*_ready status_* scan_out[*]}]
set_output_delay {*}$core -max 20.0 $core_out
set_output_delay {*}$core -min 0.0 $core_out

set ring_in [get_ports {ring_rst_n ring_in_data ring_in_frame scan_in[1] scan_in[3] scan_in[5] scan_in[7] scan_in[9]}]
set_input_delay {*}$ring -max 20.0 $ring_in
set_input_delay {*}$ring -min 0.0 $ring_in
set ring_out [get_ports {ring_out_data ring_out_frame}]
set_output_delay {*}$ring -max 20.0 $ring_out
set_output_delay {*}$ring -min 0.0 $ring_out

# RING HANDSHAKE
# The ring node's handshake paths between the two clocks stay in the netlist. In shift scan_en makes every
# flop take its scan input and opens every clock gate, so no register captures them, and they keep the
# functional bound of one core period without a hold check. The chains cross between the clocks only
# through lockup latches, which start paths of their own and are timed in full. Flat timing reads the
# partitions' netlists, whose ring nodes are taken in as well.
set ring_handshake [get_cells {u_ring_node.request$* u_ring_node.access_address* u_ring_node.access_data*}]
set core_handshake [get_cells {u_ring_node.acknowledge$* u_ring_node.core_alive$* u_ring_node.read_data*}]
foreach quadrant [get_cells u_quadrant*] {
    if {[get_property $quadrant is_hierarchical]} {
        set scope [get_full_name $quadrant]/u_ring_node
        set ring_handshake [concat $ring_handshake [get_cells [list $scope.request\$* $scope.access_address* $scope.access_data*]]]
        set core_handshake [concat $core_handshake [get_cells [list $scope.acknowledge\$* $scope.core_alive\$* $scope.read_data*]]]
    }
}
set_max_delay 12.475 -ignore_clock_latency -from $ring_handshake -to [get_clocks clk]
# Same handshake, core to ring (acknowledge, core alive and read data)
set_max_delay 12.475 -ignore_clock_latency -from $core_handshake -to [get_clocks ring_clk]
# Hold is judged at the synchronizers' outputs and under the handshake, as in func.
set_false_path -hold -from $ring_handshake -to [get_clocks clk]
# Same, core to ring
set_false_path -hold -from $core_handshake -to [get_clocks ring_clk]

# SERIALIZER LOCK
# locked is asynchronous to every clock, and the serializer's view gives it no timing arc. The path to the
# synchronizer's first stage therefore starts unclocked at the macro pin, and is bounded by one core period. It
# has no hold check, which an asynchronous input does not need, since the synchronizer may take either the old
# or the new value.
set_max_delay 12.475 -ignore_clock_latency -from [get_pins u_serializer/locked] -to [get_pins {u_locked_sync.meta$*/D}]
