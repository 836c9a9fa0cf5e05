source flow/common.tcl
source flow/clock.tcl
source flow/spares.tcl
source flow/$level/settings.tcl

set started [clock milliseconds]
open_layout $level_dir/4_route.odb 1
set reports $level_dir/reports
set block [ord::get_db_block]

# EXTRACTED WIRES
proc read_extracted {} {
    global corners layout_corners level_dir
    foreach {corner short} $corners {
        if {$corner ni $layout_corners} continue
        extract_parasitics -ext_model_file [extraction_rules_file $corner]
        write_spef $level_dir/eco_$short.spef
    }
    foreach scene [layout_scenes] {
        read_spef -corner $scene $level_dir/eco_[lindex [split $scene _] 1].spef
    }
}

# Clock buffers whose net has a pin slower than the limit, each with that slew, slowest first.
proc slow_clock_buffers {limit} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![is_clock_buffer $inst] || [$inst isDoNotTouch]} continue
        set net [[$inst findITerm X] getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
        set worst 0.0
        foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
        if {$worst > $limit} {
            lappend found [list $worst $inst]
        }
    }
    return [lsort -real -decreasing -index 0 $found]
}

read_extracted
set upsized 0
set twinned 0
set moved_count 0
set violations 0
set antennas 0
set strongest [lindex $clock_buffers end]

# Two rounds, each routed and extracted again. Registers that repair and legalization moved beyond the level's
# radius for routed layouts get spare groups of their own last, in free sites.
set spares_added 0
foreach round {buffers spares} {
    set slow {}
    set far {}
    if {$round eq "buffers"} {
        set slow [slow_clock_buffers $clock_eco_slew]
    } elseif {[info exists spare_eco_radius]} {
        set far [far_registers $spare_eco_radius]
    }
    if {![llength $slow] && ![llength $far]} continue
    set changed_insts {}
    set changed_nets {}
    remove_fillers
    global_route -start_incremental

    # SPARE CELLS
    if {[llength $far]} {
        set cells [cover_far_registers $spare_eco_radius]
        lappend changed_insts {*}$cells
        foreach cell $cells {
            foreach iterm [$cell getITerms] {
                if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
                    lappend changed_nets [$iterm getNet]
                }
            }
        }
        incr spares_added [llength $cells]
    }

    # CLOCK BUFFER EDITS
    # A buffer below the largest size is taken to it. One of the largest size whose loads lie far off is moved
    # half the way to them, first along x, which splits its long wire with the net that feeds it. Any other of
    # the largest size is twinned beside itself from the same net, and the twin takes the half of the loads
    # farthest east or north. No edit adds a stage.
    foreach entry $slow {
        lassign $entry slew inst
        set input [[$inst findITerm A] getNet]
        set output [[$inst findITerm X] getNet]
        set loads {}
        foreach iterm [$output getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        # A buffer left with no loads has nowhere to move or split to.
        if {![llength $loads]} {
            puts [format "clock eco: %s at %.3f ns drives no load and is left as it is" [$inst getName] $slew]
            continue
        }
        set load_x [expr {([::tcl::mathop::+ {*}[lmap iterm $loads { [$iterm getBBox] xCenter }]]) / [llength $loads]}]
        set load_y [expr {([::tcl::mathop::+ {*}[lmap iterm $loads { [$iterm getBBox] yCenter }]]) / [llength $loads]}]
        set box [[$inst findITerm X] getBBox]
        set reach [expr {abs($load_x - [$box xCenter]) + abs($load_y - [$box yCenter])}]
        if {[[$inst getMaster] getName] ne $strongest} {
            replace_cell [sta::db_inst_to_sta $inst] $strongest
            incr upsized
            puts [format "clock eco: %s at %.3f ns taken to %s" [$inst getName] $slew $strongest]
        } elseif {$reach > [dbu $clock_eco_reach]} {
            lassign [$inst getLocation] x y
            set step [expr {$reach / 2}]
            set along_x [expr {min($step, abs($load_x - [$box xCenter]))}]
            set x [expr {$x + ($load_x > [$box xCenter] ? $along_x : -$along_x)}]
            set along_y [expr {$step - $along_x}]
            set y [expr {$y + ($load_y > [$box yCenter] ? $along_y : -$along_y)}]
            $inst setLocation [expr {int($x)}] [expr {int($y)}]
            $inst setPlacementStatus PLACED
            incr moved_count
            puts [format "clock eco: %s at %.3f ns moved %.0f um towards its loads" [$inst getName] $slew \
                [microns [expr {int($step)}]]]
        } elseif {[llength $loads] >= 2} {
            set keyed [lmap iterm $loads { list [expr {[[$iterm getBBox] xCenter] + [[$iterm getBBox] yCenter]}] $iterm }]
            set moved [lmap pair [lrange [lsort -integer -index 0 $keyed] [expr {[llength $loads] / 2}] end] { lindex $pair 1 }]
            set twin [odb::dbInst_create $block [$inst getMaster] clkbuf_eco_[$inst getName]]
            $twin setLocation {*}[$inst getLocation]
            $twin setPlacementStatus PLACED
            [$twin findITerm A] connect $input
            set twin_net [odb::dbNet_create $block clknet_eco_[$inst getName]]
            $twin_net setSigType CLOCK
            $twin_net setNonDefaultRule [$output getNonDefaultRule]
            [$twin findITerm X] connect $twin_net
            foreach iterm $moved {
                $iterm disconnect
                $iterm connect $twin_net
            }
            lappend changed_insts $twin
            lappend changed_nets $twin_net
            incr twinned
            puts [format "clock eco: %s at %.3f ns shares %d of its %d loads with a twin" \
                [$inst getName] $slew [llength $moved] [llength $loads]]
        } else {
            puts [format "clock eco: %s at %.3f ns drives one load and is left as it is" [$inst getName] $slew]
            continue
        }
        lappend changed_insts $inst
        lappend changed_nets $input $output
    }

    # LEGALIZATION
    # Only the edited buffers may move, so every other cell is locked while they are legalized.
    set locked {}
    foreach inst [$block getInsts] {
        if {$inst in $changed_insts || [$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    global_connections
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement

    # ROUTING OF THE EDITED NETS
    foreach net [lsort -unique $changed_nets] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $reports/4_eco_drc.rpt \
        -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1
    set violations [detailed_route_num_drvs]

    # Rerouted long nets can break an antenna rule again, so repair and route until none is left.
    set antennas [check_antennas -report_file $reports/4_eco_antenna.rpt]
    for {set round 0} {$antennas && $round < 3} {incr round} {
        repair_antennas $antenna_diode -ratio_margin $antenna_margin
        detailed_route -output_drc $reports/4_eco_drc.rpt \
            -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1
        set violations [detailed_route_num_drvs]
        set antennas [check_antennas -report_file $reports/4_eco_antenna.rpt]
    }

    # FILL
    filler_placement $fill_cells
    global_connections
    check_placement

    if {$violations || $antennas} {
        write_db $level_dir/4_eco_failed.odb
        fail "the clock ECO leaves $violations router violations and $antennas antenna violations, listed in $reports"
    }
    read_extracted
}

# REPORTS
set left [slow_clock_buffers $clock_eco_slew]
foreach entry $left {
    puts [format "clock eco: %s still at %.3f ns" [[lindex $entry 1] getName] [lindex $entry 0]]
}
set worst [expr {[llength [slow_clock_buffers 0.0]] ? [lindex [slow_clock_buffers 0.0] 0 0] : 0.0}]
file delete {*}[glob -nocomplain $level_dir/eco_*.spef]
write_metrics 4_eco $started [dict create \
    clock_buffers_upsized $upsized \
    clock_buffers_twinned $twinned \
    clock_buffers_moved $moved_count \
    clock_slew_worst_ns [format %.3f $worst] \
    clock_buffers_over_eco_slew [llength $left] \
    spare_cells_added $spares_added \
    router_violations $violations \
    antenna_violations $antennas]
write_db $level_dir/4_eco.odb
