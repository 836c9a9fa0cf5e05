# FLOORPLAN
set core_margin_x 4.6                ;# ten sites
set core_margin_y 5.44               ;# two rows
set target_utilization 0.50          ;# final placed cells and taps over the core
# The routed partition's clock tree and repair came to 7.4% of the synthesized area. An allowance of 8% leaves
# room for the spare cells within the outline of the die area goal, where 10% took two more rows.
set growth_allowance 0.08            ;# clock tree and repair, as a share of the synthesized area
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14.0

# PINS
set vertical_pin_layer met2
set horizontal_pin_layer met3
set vertical_pin_size {0.28 1.0}
# The ring pins are 0.4 um tall, wider than a wire, so that a route meeting a pin a few nm off its centre line
# stays inside it. At 0.3 um the top's wire and the partition's own met the ring output pins 10 and 15 nm
# below the pin's edge, and left a 0.145 um notch there (m3.2).
set horizontal_pin_size {0.4 1.0}
set north_pin_pitch 9.2
set south_pin_pitch 9.2
set ring_pin_pitch 10.88
set ring_pin_height 41.14            ;# lowest ring pin, on a met3 track

# POWER GRID
set rail_width 0.48
set strap_layer met4
set strap_width 1.6
set strap_pitch 40.48
set strap_offset 20.24

# PLACEMENT
set min_routing_layer met1
set max_routing_layer met4
set place_density 0.53
# Timing-driven placement keeps the buffering of its repair passes, the placer's default.
set placement_repair_overflow 1.0
set routing_demand_target 0.9        ;# share of the global router's capacity that placement aims for
set layer_adjustments {met1 0.15 met2 0.3 met3 0.1 met4 0.1}
set timing_corner ss_100C_1v60
set output_port_buffer sky130_fd_sc_hd__buf_4   ;# drives the top's long hit-bus wires

set analog_ports {}

# SPARE CELLS
set spare_fraction 0.015             ;# of the placed cells
set spare_reach 150.0                ;# from every register to a complete group
set spare_radius 120.0               ;# first cover radius, which leaves room for legalization and repair
set spare_radius_step 10.0
set spare_eco_radius 120.0           ;# after routing, as at placement

# TIMING REPAIR
set layout_corners {ss_100C_1v60 ff_n40C_1v95}
set hold_margin 0.15                 ;# at ff, for the step from estimated to extracted wires
set routed_setup_margin 0.1          ;# extracted setup came out 0.1 ns under the global route estimate
set test_inputs {scan_en test_mode}  ;# held by case analysis in both modes

# CLOCK TREE
set clock_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set clock_root_buffer sky130_fd_sc_hd__clkbuf_16
set clock_max_skew 0.15
set clock_max_slew 0.25              ;# at ss
set clock_sink_slew 0.23             ;# at ss, for under 0.15 ns at tt on extracted wires
set clock_twin_slew 0.40             ;# at ss on the global routes, against the 0.5 ns limit
set clock_eco_slew 0.42              ;# at ss on extracted routes, against the 0.5 ns limit
set clock_eco_reach 300.0            ;# loads farther off than this draw a slow buffer towards them
set clock_rule half
set clock_cluster_size 24            ;# registers a leaf buffer drives
set min_clock_layer met3
set buffered_clock_macros {}
set leaf_clocked_macros {}
set gated_clock_macros {}

# ROUTING
set keepout_macros {}
set antenna_diode sky130_fd_sc_hd__diode_2
set antenna_margin 30
set fill_cells {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}

# SCAN
# Chain 1 takes every ring_clk register, then a lockup latch and the clk registers nearest the ring
# registers. Chain 0 takes the other clk registers. Both chains end on clk.
set scan_chains {
    0 {clk}
    1 {ring_clk clk}
}
set scan_stripe 27.2                 ;# ten rows
set scan_lockup_latch sky130_fd_sc_hd__dlxtn_1
set scan_max_length 1400             ;# registers of the longest chain, with the partition's
set scan_lockup_reach 20.0           ;# from a lockup latch to the register that launches into it

# DETAILED PLACEMENT
# Masters padded by a site before every legalization, because they break the kit's npc.2 rule beside some
# cells. The set is found in the kit's cell layouts.
source $build_dir/npc_padding.tcl
