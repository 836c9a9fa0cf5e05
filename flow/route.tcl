source flow/common.tcl
source flow/clock.tcl
source flow/$level/settings.tcl

set started [clock milliseconds]
open_layout $level_dir/3_cts.odb 1
set reports $level_dir/reports

# KEEP-OUT OPENINGS
# The openings in a keep-out are one pin wide. The global router counts the two openings that can share a
# gcell as one track, so edges inside a keep-out that carry only the macro's own pin nets are left to the
# detailed router and the routed keep-out check. The pin nets are read at each check, since hold repair puts
# new nets on the macro's pins.
set keepout_regions {}
foreach {name margin} $keepout_macros {
    set macro [[ord::get_db_block] findInst $name]
    set box [$macro getBBox]
    set region [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    set region [lmap value $region offset [list -$margin -$margin $margin $margin] { expr {$value + $offset} }]
    lappend keepout_regions $region $macro
}

proc in_keepout_opening {box nets} {
    lassign $box left bottom right top
    foreach {region macro} $::keepout_regions {
        lassign $region region_left region_bottom region_right region_top
        if {$left < $region_left || $bottom < $region_bottom || $right > $region_right || $top > $region_top} continue
        set pin_nets {}
        foreach iterm [$macro getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                lappend pin_nets [string map {\\ {}} [[$iterm getNet] getName]]
            }
        }
        foreach net $nets {
            if {$net ni $pin_nets} {
                return 0
            }
        }
        return 1
    }
    return 0
}

# The global router writes its congestion report only when some gcell edge is over its adjusted capacity,
# and lists each such edge once with the nets on it.
proc overflow_edges {report} {
    if {![file exists $report]} {
        return 0
    }
    set text [read [set channel [open $report]]]
    close $channel
    set edges 0
    foreach entry [lrange [split [string map [list "violation type:" \x01] $text] \x01] 1 end] {
        set nets {}
        foreach {match net} [regexp -all -inline {net:(\S+)} $entry] {
            lappend nets [string map {\\ {}} $net]
        }
        if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $entry -> left bottom right top] ||
            ![in_keepout_opening [list $left $bottom $right $top] $nets]} {
            incr edges
        }
    }
    return $edges
}

proc stop_on_overflow {report} {
    set edges [overflow_edges $report]
    if {$edges} {
        write_db $::level_dir/4_route_failed.odb
        fail "global route leaves $edges gcell edges over capacity, listed in $report"
    }
}

# GLOBAL ROUTE
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
file delete $reports/4_congestion.rpt
global_route -allow_congestion -congestion_report_file $reports/4_congestion.rpt
stop_on_overflow $reports/4_congestion.rpt

# CLOCK BUFFER SIZES
# The tree was sized on placement estimates. A clock buffer whose edge at ss is slower than the tree's aim on
# the global routes is taken to the largest size before timing repair, or twinned if it has that size. Each
# pass can slow the stage above. The trunk's buffers stay as they were built.
estimate_parasitics -global_routing
set strongest [lindex $clock_buffers end]
for {set pass 0} {$pass < 3} {incr pass} {
    set slow {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {$master ni $clock_buffers || $master eq $strongest || ![is_clock_buffer $inst] || [$inst isDoNotTouch]} continue
        set cell [sta::db_inst_to_sta $inst]
        if {[get_property [get_pins -of_objects $cell -filter "direction == output"] slew_max] > $clock_max_slew} {
            lappend slow $cell
        }
    }
    set overloaded {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $strongest || [string match clkbuf_twin* [$inst getName]] ||
            ![is_clock_buffer $inst] || [$inst isDoNotTouch]} continue
        # One twin a buffer; a buffer still over the limit after its twin is left to the next stages.
        if {[[ord::get_db_block] findInst clkbuf_twin_[$inst getName]] ne "NULL"} continue
        set cell [sta::db_inst_to_sta $inst]
        if {[get_property [get_pins -of_objects $cell -filter "direction == output"] slew_max] > $clock_twin_slew} {
            lappend overloaded $inst
        }
    }
    if {![llength $slow] && ![llength $overloaded]} break
    foreach cell $slow {
        replace_cell $cell $strongest
    }
    # A clock buffer of the largest size whose edge comes near the slew limit gets a twin beside it, fed
    # from the same net, which takes the half of its loads farthest east or north, so no stage is added.
    foreach inst $overloaded {
        set output [[$inst findITerm X] getNet]
        set loads {}
        foreach iterm [$output getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] < 2} continue
        set keyed [lmap iterm $loads { list [expr {[[$iterm getBBox] xCenter] + [[$iterm getBBox] yCenter]}] $iterm }]
        set moved [lmap entry [lrange [lsort -integer -index 0 $keyed] [expr {[llength $keyed] / 2}] end] { lindex $entry 1 }]
        set twin [odb::dbInst_create [ord::get_db_block] [$inst getMaster] clkbuf_twin_[$inst getName]]
        lassign [$inst getLocation] x y
        $twin setLocation $x $y
        $twin setPlacementStatus PLACED
        [$twin findITerm A] connect [[$inst findITerm A] getNet]
        set twin_net [odb::dbNet_create [ord::get_db_block] clknet_twin_[$inst getName]]
        $twin_net setSigType CLOCK
        [$twin findITerm X] connect $twin_net
        foreach iterm $moved {
            $iterm disconnect
            $iterm connect $twin_net
        }
        puts "clock tree: [$inst getName] shares [llength $moved] of its [llength $loads] loads with a twin"
    }
    if {[llength $overloaded]} {
        global_connections
        detailed_placement
    }
    estimate_parasitics -global_routing
    puts "clock tree: [llength $slow] clock buffers with a slow edge taken to $strongest"
}

# A tree repair of the router's own, where one is set, evens out the tree on the global routes.
if {[info exists ::env(CLOCK_REPAIR_HOOK)]} {
    source $::env(CLOCK_REPAIR_HOOK)
}

# TRUNK ESTIMATES
# The fitted wire values of the platform overstate the trunk's met5 by up to half, and the extraction rules
# understate it by about a fifth. In release 2.0's first extraction the nine met5 nets of the trunk and the
# H-tree came to 1.2645 pF at ss, against 1.0830 pF estimated from the rules on its global routes, 0.9909 pF of
# it on met5. Met5's capacitance in the rules of the clock estimates is scaled by 1 + (1.2645 - 1.0830) / 0.9909
# = 1.183 at ss, and by 1 + (1.0301 - 0.8748) / 0.8037 = 1.193 at ff. Their extracted resistance came out 4%
# under the estimate, so resistance is left as the rules give it.
set met5_capacitance_scale {ss_100C_1v60 1.183 ff_n40C_1v95 1.193}

# A met5 value given by set_layer_rc would end the rules' estimate for every layer, so the estimates read a copy
# of the kit's rules with met5's coupling and fringe terms scaled.
proc estimate_rules_file {corner} {
    set rules [extraction_rules_file $corner]
    set factor [dict get $::met5_capacitance_scale $corner]
    set metal [[[ord::get_db_tech] findLayer met5] getRoutingLevel]
    set copy $::level_dir/estimate_rules_$corner.calibre
    set input [open $rules]
    set output [open $copy w]
    set scaled 0
    set count 0
    while {[gets $input line] >= 0} {
        set fields [regexp -all -inline {\S+} $line]
        if {[lindex $fields 0] eq "Metal"} {
            set scaled [expr {[lindex $fields 1] == $metal && [lindex $fields 2] ne "RESOVER"}]
        } elseif {$scaled && [llength $fields] == 4 && [string is double -strict [lindex $fields 0]]} {
            lassign $fields distance coupling fringe resistance
            set line [format "%s %.6g %.6g %s" $distance [expr {$coupling * $factor}] [expr {$fringe * $factor}] $resistance]
            incr count
        }
        puts $output $line
    }
    close $input
    close $output
    if {!$count} {
        fail "no met5 capacitance in $rules"
    }
    puts [format "estimate: met5 capacitance scaled by %.3f in %d lines of %s" $factor $count [file tail $rules]]
    return $copy
}

# PARTITION CLOCK PINS
# The timing repair below changes the trunk's load, so the pads of the trunk are set again on the global
# routes. They are set on estimates from the scaled rules of ss, and repair goes on with the fitted values.
global_route -start_incremental
if {[info exists clock_trunk_port]} {
    source flow/clock_trunk.tcl
    set_extraction_rules_file [estimate_rules_file ss_100C_1v60]
    estimate_parasitics -global_routing
    balance_trunk $clock_trunk_port $quadrant_abstract/tsp_quadrant_ss.lib {estimate_parasitics -global_routing}

    # The tree builder clocks each partition early by the insertion that its view states, yet a partition's
    # ring_clk registers came out up to 0.37 ns ahead of the top's. A partition clock pin off the trunk that
    # leads by more than the set margin gets a clock buffer of its own in front of it.
    foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == tsp_quadrant"] -filter is_clock] {
        set clock [get_property $pin lib_pin_name]
        if {$clock eq $clock_trunk_port} continue
        set arrival [pin_clock_arrival $pin $clock func_ss]
        if {$arrival eq ""} {
            fail "$clock does not reach [get_full_name $pin] at func_ss"
        }
        set insertion [block_insertion $quadrant_abstract/tsp_quadrant_ss.lib $clock]
        set lead [expr {[mean_clock_arrival $clock func_ss] - $arrival - $insertion}]
        if {$lead <= $partition_clock_lead} continue
        set box [[sta::sta_to_db_pin $pin] getBBox]
        insert_buffer -buffer_cell $macro_clock_buffer -load_pins $pin \
            -location [list [microns [$box xCenter]] [microns [$box yCenter]]] \
            -buffer_name clkbuf_partition -net_name clknet_partition
        puts [format "clock tree: %s led the top's registers by %.3f ns and gets a buffer of its own" \
            [get_full_name $pin] $lead]
    }
    estimate_parasitics -global_routing
    source $platform_dir/setRC.tcl
    estimate_parasitics -global_routing
}
estimate_parasitics -global_routing

# TIMING REPAIR ON GLOBAL ROUTES
repair_design_rules
repair_timing -setup -hold -setup_margin $routed_setup_margin -hold_margin $hold_margin
# Timing repair can remap logic into cells that break a slew limit, so design rules are repaired again.
repair_design_rules
detailed_placement
global_route -end_incremental

# ANTENNAS
# The ratio margin keeps the repaired nets clear of the limit once detailed routes replace the global ones.
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_placement

# FINAL GLOBAL ROUTE
# The guides come from a full route of the repaired netlist. The incremental updates above left single edges
# over capacity at the mouths above the SRAM row, which a full route clears.
file delete $reports/4_congestion.rpt
global_route -allow_congestion -congestion_report_file $reports/4_congestion.rpt
stop_on_overflow $reports/4_congestion.rpt
estimate_parasitics -global_routing

# CLOCK ESTIMATE
# The arrivals on the final global routes, against which the clock tree check holds the extracted ones.
# The arrivals at each corner are estimated from that corner's scaled extraction rules.
if {[info exists clock_trunk_port]} {
    foreach {corner scene} {ss_100C_1v60 func_ss ff_n40C_1v95 func_ff} {
        set_extraction_rules_file [estimate_rules_file $corner]
        estimate_parasitics -global_routing
        write_clock_estimate $reports/4_clock_estimate_$scene.txt $clock_trunk_port $scene
    }
    source $platform_dir/setRC.tcl
    estimate_parasitics -global_routing
}
set global_setup [sta::worst_slack -max -scene func_ss]

# DETAILED ROUTE
detailed_route -output_drc $reports/4_route_drc.rpt \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1
set violations [detailed_route_num_drvs]
set antennas [check_antennas -report_file $reports/4_antenna.rpt]

# FILL
filler_placement $fill_cells
global_connections
check_placement

# REPORTS
set report $reports/4_route.rpt
report_checks -path_delay max -scenes func_ss -group_path_count 5 -digits 3 > $report
foreach scene {func_ss func_ff shift_ff} {
    report_checks -path_delay min -scenes $scene -group_path_count 5 -digits 3 >> $report
}
report_design_area
write_metrics 4_route $started [dict create \
    global_route_overflow [overflow_edges $reports/4_congestion.rpt] \
    global_route_setup_wns_ns [format %.3f $global_setup] \
    router_violations $violations \
    antenna_violations $antennas]

if {$violations || $antennas} {
    write_db $level_dir/4_route_failed.odb
    fail "detailed route leaves $violations violations and $antennas antenna violations, listed in $reports"
}
write_db $level_dir/4_route.odb
