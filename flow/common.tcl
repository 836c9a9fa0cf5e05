# KIT AND BUILD PATHS
set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set level_dir $build_dir/$level
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set cell_kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd

set tech_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set sram_views $build_dir/views
set serializer_lef views/link_serializer.lef
set quadrant_abstract $build_dir/tsp_quadrant/abstract

# corner and its short name in the partition's timing views
set corners {
    ss_100C_1v60 ss
    tt_025C_1v80 tt
    ff_n40C_1v95 ff
}

proc fail {message} {
    puts stderr "ERROR: $message"
    exit 1
}

proc read_physical_views {} {
    global tech_lef cell_lef sram_views serializer_lef quadrant_abstract level
    read_lef $tech_lef
    read_lef $cell_lef
    if {$level eq "groundsel_tsp"} {
        foreach lef [lsort [glob $sram_views/*.lef]] {
            read_lef $lef
        }
        read_lef $serializer_lef
        read_lef $quadrant_abstract/tsp_quadrant.lef
    }
}

# The SRAMs have a typical view only. It serves every corner, and the SDC derates it.
proc timing_view_files {corner} {
    global cell_kit sram_views quadrant_abstract level corners
    set files [list $cell_kit/lib/sky130_fd_sc_hd__$corner.lib]
    if {$level eq "groundsel_tsp"} {
        lappend files {*}[lsort [glob $sram_views/*.lib]] views/link_serializer_$corner.lib \
            $quadrant_abstract/tsp_quadrant_[dict get $corners $corner].lib
    }
    return $files
}

proc read_timing_views {corner} {
    foreach file [timing_view_files $corner] {
        read_liberty $file
    }
}

# extraction rules of the kit for each corner
set extraction_rules {
    ss_100C_1v60 max
    tt_025C_1v80 nom
    ff_n40C_1v95 min
}

proc extraction_rules_file {corner} {
    global extraction_rules
    return $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.[dict get $extraction_rules $corner].calibre
}

# STAGES AFTER PLACEMENT
# Each opens the database of the stage before with both modes of sign-off at the slow and fast corners, each
# pair a scene of its own (func_ss, shift_ff and so on), so that repair sees what sign-off times.
proc open_layout {database tree_built} {
    global platform_dir min_routing_layer max_routing_layer min_clock_layer
    foreach corner $::layout_corners {
        read_timing_views $corner
    }
    read_db $database
    set ::clock_tree_built $tree_built
    read_constraints
    source $platform_dir/setRC.tcl
    set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
    set_dont_use {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*}
    set_placement_padding -masters $::padded_masters -left 1 -right 1
}

# The scenes of a mode are made before its constraints are read, so that the port budgets find the tree's
# arrivals at every corner.
proc read_constraints {} {
    global corners
    foreach {mode sdc} [list func $::env(FUNC_SDC) shift $::env(SHIFT_SDC)] {
        set_mode $mode
        foreach corner $::layout_corners {
            set scene ${mode}_[dict get $corners $corner]
            if {$scene ni [layout_scenes]} {
                define_scene $scene -mode $mode -liberty [timing_view_files $corner]
            }
        }
        read_sdc -mode $mode $sdc
        if {$::clock_tree_built} {
            set_propagated_clock [all_clocks]
        }
    }
    set_mode func
}

# Sign-off checks slew on the trees of the test inputs too, which case analysis holds constant in both modes
# and so hides from repair. Design rules are repaired with the test inputs free, and the constraints are read
# again afterwards.
proc repair_design_rules {} {
    foreach mode {func shift} {
        set_mode $mode
        unset_case_analysis [get_ports $::test_inputs]
    }
    set_mode func
    repair_design
    read_constraints
}

proc layout_scenes {} {
    return [lmap scene [sta::scenes] { expr {[string match _* [$scene name]] ? [continue] : [$scene name]} }]
}

proc dbu {microns} {
    return [ord::microns_to_dbu $microns]
}

proc microns {dbu} {
    return [ord::dbu_to_microns $dbu]
}

proc box_list {box} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc snap_down {value step} {
    return [expr {floor($value / $step + 1e-9) * $step}]
}

proc snap_up {value step} {
    return [expr {ceil($value / $step - 1e-9) * $step}]
}

# Width and height of a macro, read from its LEF text, so a level can size itself from views it does not load.
proc lef_size {file macro} {
    set text [read [set channel [open $file]]]
    close $channel
    if {![regexp "MACRO\\s+$macro\\M.*?SIZE\\s+(\[0-9.\]+)\\s+BY\\s+(\[0-9.\]+)" $text -> width height]} {
        fail "no SIZE for $macro in $file"
    }
    return [list $width $height]
}

# Places pins along one die edge in the order given, from a start coordinate at a fixed pitch. Pins are
# {across along} microns, with their outer end on the edge.
proc place_edge_pins {ports edge layer start pitch size} {
    lassign [ord::get_die_area] x_min y_min x_max y_max
    lassign $size across along
    set inset [expr {$along / 2}]
    set position $start
    foreach port $ports {
        switch $edge {
            north { set location [list $position [expr {$y_max - $inset}]]; set box [list $across $along] }
            south { set location [list $position [expr {$y_min + $inset}]]; set box [list $across $along] }
            west  { set location [list [expr {$x_min + $inset}] $position]; set box [list $along $across] }
            east  { set location [list [expr {$x_max - $inset}] $position]; set box [list $along $across] }
        }
        place_pin -pin_name $port -layer $layer -location $location -pin_size $box
        set position [expr {$position + $pitch}]
    }
}

# Ports of a bus or a name pattern, sorted by bit.
proc ports_by_bit {pattern} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {![string match $pattern $name]} continue
        set bit 0
        regexp {\[([0-9]+)\]$} $name -> bit
        lappend found [list $bit $name]
    }
    if {![llength $found]} {
        fail "no port matches $pattern"
    }
    return [lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }]
}

# The one instance of a master whose name, without escapes, matches a regular expression.
proc macro_instance {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {[[$inst getMaster] getName] eq $master && [regexp $pattern $name]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        fail "expected one $master named like $pattern, found [llength $found]"
    }
    return [lindex $found 0]
}

# Area of the standard cells and taps, without fill.
proc cell_area {} {
    set area 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    return $area
}

# Standard cells without fill and taps, as sign-off counts placed cells.
proc placed_cells {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
        incr count
    }
    return $count
}

# Spare cells, which placed_cells counts too.
proc spare_cells {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        incr count [string match spare_* [$inst getName]]
    }
    return $count
}

proc global_connections {} {
    add_global_connection -net vccd1 -pin_pattern {^(VPWR|VPB|vccd1)$} -power
    add_global_connection -net vssd1 -pin_pattern {^(VGND|VNB|vssd1)$} -ground
    global_connect
}

# Setup of the functional mode at the slow corner, hold in every scene, area and run time of a stage, with the
# stage's own figures after them.
proc write_metrics {stage started {extra {}}} {
    global level_dir
    set core [[ord::get_db_block] getCoreArea]
    set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
    set metrics [open $level_dir/reports/$stage.metrics w]
    puts $metrics [format "setup_wns_ns %.3f" [sta::worst_slack -max -scene func_ss]]
    puts $metrics [format "setup_tns_ns %.3f" [sta::total_negative_slack -max -scene func_ss]]
    foreach scene [layout_scenes] {
        puts $metrics [format "hold_wns_${scene}_ns %.3f" [sta::worst_slack -min -scene $scene]]
    }
    puts $metrics [format "cell_area_um2 %.0f" [cell_area]]
    puts $metrics "placed_cells [placed_cells]"
    puts $metrics "spare_cells [spare_cells]"
    puts $metrics [format "utilization_pct %.1f" [expr {100 * [cell_area] / $core_area}]]
    dict for {name value} $extra {
        puts $metrics "$name $value"
    }
    puts $metrics [format "runtime_s %.0f" [expr {([clock milliseconds] - $started) / 1000.0}]]
    close $metrics
    puts [read [set channel [open $level_dir/reports/$stage.metrics]]]
    close $channel
}

# Buffers and the largest fanout in the tree that a port drives through buffers and inverters.
proc report_port_tree {port report} {
    set queue [list [[[ord::get_db_block] findBTerm $port] getNet]]
    set buffers 0
    set largest 0
    set sinks 0
    while {[llength $queue]} {
        set queue [lassign $queue net]
        set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        set largest [expr {max($largest, [llength $loads])}]
        foreach iterm $loads {
            set inst [$iterm getInst]
            if {[regexp {__(buf|inv|clkbuf|clkinv|clkdlybuf|dlybuf|dlygate|dlymetal)[a-z0-9]*_[0-9]+$} [[$inst getMaster] getName]]} {
                incr buffers
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            } else {
                incr sinks
            }
        }
    }
    set channel [open $report a]
    puts $channel "$port: $sinks loads behind $buffers buffers, at most $largest loads on one net"
    close $channel
}
