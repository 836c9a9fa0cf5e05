# FLOORPLAN
set core_margin_x 4.6
set core_margin_y 5.44
set sram_track_step 6.9              ;# SRAM top edges sit this far above a multiple of the step
set sram_top_offset 0.8
set macro_halo 5.44                  ;# rows kept clear around SRAMs and partitions
set channel_mouth 40.0               ;# soft blockage above the channels of the SRAM row
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14.0

# PINS
set vertical_pin_layer met2
set horizontal_pin_layer met3
set vertical_pin_size {0.28 1.0}
set horizontal_pin_size {0.3 1.0}
set west_pin_pitch 10.88
set opening_clearance 0.5            ;# keep-out blockage cleared around each serializer pin

# POWER GRID
set rail_width 0.48
set strap_width 1.6                  ;# met4, over the top's own rows
set strap_pitch 40.48
set strap_offset 20.24
set upper_strap_width 5.0            ;# met5 over the south row
set upper_strap_pitch 50.32
set upper_strap_spacing 20.16        ;# vccd1 to vssd1, edge to edge
set middle_strap_width 10.0          ;# met5 above the south row
set middle_strap_spacing 15.16
set serializer_stub_width 16.0       ;# met4 stubs to the serializer's supply pins, above the keep-out
set serializer_feed_straps 3         ;# met5 straps of each net that a stub reaches
set stub_clearance 7.5               ;# keep-out edge to the centre of the first met5 strap above it
set supply_pin_length 10.0           ;# top supply pins at the met5 strap ends

# PLACEMENT
set min_routing_layer met1
set max_routing_layer met5
# PLACE_DENSITY moves the placement for trials of the clock distribution's robustness.
set place_density [expr {[info exists ::env(PLACE_DENSITY)] ? $::env(PLACE_DENSITY) : 0.55}]
# Timing-driven placement keeps none of its own buffering. At the top it buffered for slew and timing at an
# overflow of 0.35, before the cells had spread over the 4.4 mm die, and 9,600 buffers came from it.
set placement_repair_overflow 0.0
set routing_demand_target 0.9        ;# share of the global router's capacity that placement aims for
# The channels between the coefficient SRAMs and the serializer's keep-out carry those SRAMs' south-pin
# wires. With the few repeaters of the cells' own slew limit they came out a track over capacity on 3 to 10
# gcell edges at 0.25 and 0.3 on met2, and fit at 0.2.
set layer_adjustments {met1 0.2 met2 0.2 met3 0.1 met4 0.1 met5 0.1}
set timing_corner ss_100C_1v60
set output_port_buffer sky130_fd_sc_hd__buf_2

# The lanes run untimed and unbuffered from the serializer's analog outputs to their pins.
set analog_ports {lane0_p lane0_n lane1_p lane1_n}

# SPARE CELLS
set spare_fraction 0.015             ;# of the placed cells
set spare_reach 150.0                ;# from every register to a complete group
set spare_radius 120.0               ;# first cover radius, which leaves room for legalization and repair
set spare_radius_step 10.0
set spare_eco_radius 150.0           ;# after routing only the ECO stage's own cells move, so the reach alone

# TIMING REPAIR
set layout_corners {ss_100C_1v60 ff_n40C_1v95}
set hold_margin 0.15                 ;# at ff, for the step from estimated to extracted wires
set routed_setup_margin 0.1          ;# extracted setup came out 0.1 ns under the global route estimate
set test_inputs {scan_en test_mode}  ;# held by case analysis in both modes

# CLOCK TREE
# Strong clock buffers only. Each clkbuf_4 stage of the first tree took about 0.1 ns longer than these.
set clock_buffers {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set clock_root_buffer sky130_fd_sc_hd__clkbuf_16
set clock_max_skew 0.15
set clock_max_slew 0.25              ;# at ss
set clock_sink_slew 0.23             ;# at ss, for under 0.15 ns at tt on extracted wires
set clock_twin_slew 0.40             ;# at ss on the global routes, against the 0.5 ns limit
set clock_eco_slew 0.42              ;# at ss on extracted routes, against the 0.5 ns limit
set clock_eco_reach 300.0            ;# loads farther off than this draw a slow buffer towards them
set clock_rule half
set clock_cluster_size 24            ;# registers a leaf buffer drives
# The tree spans the die, so its wires are kept to met4 and met5. Its long horizontal runs then go on met5,
# about a ninth of met3's resistance per micron. This took the registers' mean insertion from 4.68 to 4.11 ns
# at placement.
set min_clock_layer met4
# The trunk and the H-tree to the partitions are built by script, so their buffers, layers and widths are
# the plan's. A clkbuf_16 drives 0.8 mm of met5 with an edge under 0.3 ns at ss.
set clock_trunk_port clk
set clock_trunk_buffer sky130_fd_sc_hd__clkbuf_16
set clock_trunk_reach 800.0
set clock_trunk_inset 15.0           ;# first buffer from the clock pin
set clock_branch_drop 20.0           ;# H-tree row below the partition clock pins
set clock_trunk_layers met4-met5
set clock_trunk_width {met4 *2 met5 *1}  ;# met5 is 1.6 um wide at its least
set clock_trunk_spacing {met4 *2 met5 *1}
set clock_pad_delay 0.22             ;# of a clkbuf_16 pad at ss
set partition_clock_lead 0.10        ;# ring_clk, at ss; a clock buffer in front of a pin takes about 0.2 ns
set buffered_clock_macros {sky130_sram_* link_serializer}
set macro_clock_reach 100.0          ;# longest wire from a leaf buffer to a macro clock pin
set macro_clock_buffer sky130_fd_sc_hd__clkbuf_16  ;# drives the whole way to the macro pin
set leaf_clocked_macros {link_serializer sky130_sram_*} ;# kept off the tree, hung on register leaves
set gated_clock_macros {sky130_sram_*} ;# each clock pin behind a gate of its own
set macro_clock_gate sky130_fd_sc_hd__sdlclkp_4
set clock_gate_avoided_sides {south} ;# the strip under the SRAM row

# ROUTING
set keepout_macros {u_serializer 25.0} ;# instance and keep-out width
set antenna_diode sky130_fd_sc_hd__diode_2
set antenna_margin 30
set fill_cells {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}

# SCAN
# Each pass-through chain leaves its partition into the top's clk registers nearest to the partition's scan
# pins. Chain 1 takes every ring_clk register, then a lockup latch and the clk registers nearest the ring
# registers, and chain 0 the rest. Every chain ends on clk.
set scan_chains {
    0 {clk}
    1 {ring_clk clk}
    2 {u_quadrant0/scan_in[0] clk}
    3 {u_quadrant0/scan_in[1] clk}
    4 {u_quadrant1/scan_in[0] clk}
    5 {u_quadrant1/scan_in[1] clk}
    6 {u_quadrant2/scan_in[0] clk}
    7 {u_quadrant2/scan_in[1] clk}
    8 {u_quadrant3/scan_in[0] clk}
    9 {u_quadrant3/scan_in[1] clk}
}
set scan_stripe 27.2                 ;# ten rows
set scan_lockup_latch sky130_fd_sc_hd__dlxtn_1
set scan_max_length 1400
set scan_lockup_reach 20.0

# DETAILED PLACEMENT
# Masters padded by a site before every legalization, because they break the kit's npc.2 rule beside some
# cells. The set is found in the kit's cell layouts.
source $build_dir/npc_padding.tcl
