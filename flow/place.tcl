source flow/common.tcl
source flow/scan.tcl
source flow/spares.tcl
source flow/$level/settings.tcl

read_timing_views $timing_corner
read_db $level_dir/1_floorplan.odb
with_output_to_variable sdc_messages { read_sdc $::env(FUNC_SDC) }
puts -nonewline $sdc_messages
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*}

# CONSTRAINT CHECKS
set unmatched [regexp -all -line -inline {^\[WARNING STA-[0-9]+\] .*(?:not found|does nothing|no path can).*$} $sdc_messages]
if {[llength $unmatched]} {
    fail "[llength $unmatched] constraints match nothing, the first: [lindex $unmatched 0]"
}

# check_setup lists each untimed pin on a line of its own below its warning. It counts only arrivals launched by
# a clock, so it also lists an endpoint that a set_max_delay bounds from an unclocked inner pin (the
# serializer's locked). A pin that a timed path reaches is left out.
with_output_to_variable report { check_setup -verbose -unconstrained_endpoints -no_clock }
set untimed {}
foreach line [split $report \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Warning:* $name] || $name in $analog_ports} continue
    set pin [get_pins -quiet $name]
    if {[llength $pin] && [llength [find_timing_paths -to $pin -path_delay max]]} continue
    lappend untimed $name
}
if {[llength $untimed]} {
    puts $report
    fail "the SDC leaves [llength $untimed] endpoints or clock pins untimed: [lrange $untimed 0 9]"
}

# SCAN CHAINS
# A quick placement by wire length gives the register order, and the timed placement below starts anew
# from the stitched netlist.
global_placement -skip_io -density $place_density
stitch_scan_chains $scan_chains $scan_stripe

# GLOBAL PLACEMENT
# The placer judges congestion with the capacities that global routing will have, so that it makes room where
# the router would overflow.
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_placement -timing_driven -routability_driven -routability_target_rc_metric $routing_demand_target \
    -density $place_density -keep_resize_below_overflow $placement_repair_overflow
estimate_parasitics -placement
foreach port $analog_ports {
    set_dont_touch [get_nets -of_objects [get_ports $port]]
}
buffer_ports -inputs
buffer_ports -outputs -buffer_cell $output_port_buffer
repair_design

# LOCKUP LATCHES
place_lockup_latches

# SPARE CELLS
# The design is legalized before the cover reads the registers' places, because global placement leaves some
# SRAM wrapper registers on macro halos at the top, and legalization moved them up to 220 um from the groups
# placed for them. The spares then take free sites with every other cell locked, so no function cell moves
# for them.
set_placement_padding -masters $padded_masters -left 1 -right 1
detailed_placement
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend locked $inst
    }
}
insert_spare_cells $spare_fraction $spare_radius $spare_radius_step
foreach inst $locked {
    $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# DETAILED PLACEMENT
# The improvement moves registers, so each lockup latch is set beside its launching register again. It also
# moves some registers, and one of a gated group's came to lie 179 um from the groups placed
# for it. Registers left within 15 um of the reach get groups of their own, placed with every other cell locked,
# which leaves the margin to later repair.
improve_placement
place_lockup_latches
detailed_placement
set far_cells [cover_far_registers [expr {$spare_reach - 15.0}]]
if {[llength $far_cells]} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $far_cells} {
            lappend locked $inst
        }
    }
    foreach inst $locked {
        $inst setPlacementStatus LOCKED
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    puts "spares: [llength $far_cells] cells added for registers that the improvement moved away"
}
check_placement

# SPARE CELL REACH
lassign [farthest_register [register_places] [spare_group_centres]] distance register
puts [format "spares: %s is the farthest register, %.1f um from a group" $register [microns $distance]]
if {[microns $distance] > $spare_reach} {
    fail [format "register %s lies %.1f um from the nearest spare group, over %.0f um" $register [microns $distance] $spare_reach]
}

# SUPPLY CHECK
global_connections
foreach net {vccd1 vssd1} {
    check_power_grid -net $net
}

# REPORTS
estimate_parasitics -placement
set report $level_dir/reports/2_place.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 3 > $report
report_checks -path_delay min -group_path_count 5 -digits 3 >> $report
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_design_area
set core [[ord::get_db_block] getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set metrics [open $level_dir/reports/2_place.metrics w]
puts $metrics [format "setup_wns_ns %.3f" [sta::worst_slack -max]]
puts $metrics [format "setup_tns_ns %.3f" [sta::total_negative_slack -max]]
puts $metrics [format "cell_area_um2 %.0f" [cell_area]]
puts $metrics [format "core_area_um2 %.0f" $core_area]
puts $metrics "placed_cells [placed_cells]"
puts $metrics "spare_cells [spare_cells]"
close $metrics

write_db $level_dir/2_place.odb
write_def $level_dir/2_place.def
