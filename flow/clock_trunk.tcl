# TOP CLOCK DISTRIBUTION
# A met5 trunk of repeaters carries the clock from its west pin to a hub midway between the outermost
# partition clock pins. From the hub, an H-tree of equal branches along the foot of the partition row reaches
# each partition clock pin, and a root buffer feeds the top's own sinks, over which the tree builder grows
# the tree. Pad buffers in front of the root buffer or of the H-tree make the partitions' registers and the
# top's come out together.

proc trunk_buffer {name x y input} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::clock_trunk_buffer]
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {[dbu $x] - [$master getWidth] / 2}] [expr {[dbu $y] - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set net [odb::dbNet_create $block clknet_$name]
    $net setSigType CLOCK
    [$inst findITerm X] connect $net
    lappend ::trunk_cells $inst
    lappend ::trunk_nets $net
    return $net
}

proc iterm_x {iterm} {
    return [microns [[$iterm getBBox] xCenter]]
}

proc iterm_y {iterm} {
    return [microns [[$iterm getBBox] yCenter]]
}

# One buffer for each node of a binary tree over pins sorted along x, at the middle of its pins' span. The
# lowest nodes have a buffer for each of their two pins, so that each pin gets an edge under 0.15 ns at tt.
proc build_branch {name input pins y} {
    set left [iterm_x [lindex $pins 0]]
    set right [iterm_x [lindex $pins end]]
    set x [expr {($left + $right) / 2}]
    if {[llength $pins] == 2} {
        foreach pin $pins side {0 1} {
            set net [trunk_buffer ${name}_$side $x $y $input]
            $pin disconnect
            $pin connect $net
        }
        return
    }
    set net [trunk_buffer $name $x $y $input]
    set half [expr {[llength $pins] / 2}]
    build_branch ${name}_0 $net [lrange $pins 0 [expr {$half - 1}]] $y
    build_branch ${name}_1 $net [lrange $pins $half end] $y
}

proc build_clock_trunk {port} {
    set block [ord::get_db_block]
    set ::trunk_cells {}
    set ::trunk_nets {}
    set bterm [$block findBTerm $port]
    set source [$bterm getNet]
    lassign [$bterm getFirstPinLocation] found pin_x pin_y
    set pin_x [microns $pin_x]
    set pin_y [microns $pin_y]

    # PARTITION CLOCK PINS
    set partition_pins {}
    foreach iterm [$source getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [[$inst getMaster] isBlock]} {
            lappend partition_pins [list [iterm_x $iterm] $iterm]
        }
    }
    set count [llength $partition_pins]
    if {$count < 2 || ($count & ($count - 1))} {
        fail "the H-tree needs a power of two partition clock pins on $port, found $count"
    }
    set partition_pins [lmap entry [lsort -real -index 0 $partition_pins] { lindex $entry 1 }]
    set hub_x [expr {([iterm_x [lindex $partition_pins 0]] + [iterm_x [lindex $partition_pins end]]) / 2}]
    set branch_y [expr {[iterm_y [lindex $partition_pins 0]] - $::clock_branch_drop}]

    # TRUNK
    set segments [expr {int(ceil(($hub_x - $pin_x) / $::clock_trunk_reach))}]
    set net [trunk_buffer clkbuf_trunk_0 [expr {$pin_x + $::clock_trunk_inset}] $pin_y $source]
    for {set index 1} {$index < $segments} {incr index} {
        set x [expr {$pin_x + $::clock_trunk_inset + $index * ($hub_x - $pin_x - $::clock_trunk_inset) / $segments}]
        set net [trunk_buffer clkbuf_trunk_$index $x $pin_y $net]
    }
    set hub $net

    # H-TREE TO THE PARTITIONS
    # Each half of the pins gets its own first buffer at the hub, so no buffer drives two long branches.
    set half [expr {$count / 2}]
    foreach side {0 1} pins [list [lrange $partition_pins 0 [expr {$half - 1}]] [lrange $partition_pins $half end]] {
        set net [trunk_buffer clkbuf_partition_$side $hub_x $branch_y $hub]
        build_branch clkbuf_partition_${side}_0 $net $pins $branch_y
    }

    # ROOTS OF THE TOP'S TREES
    # The clock gates get a tree of their own, so that the registers behind them can be brought to the others
    # by pads in front of one root rather than inside the tree builder's tree.
    set root [trunk_buffer clkbuf_top_root $hub_x $pin_y $hub]
    set gate_root [trunk_buffer clkbuf_gate_root $hub_x $pin_y $hub]
    set roots [list $root $gate_root]
    foreach iterm [$source getITerms] {
        if {![$iterm isInputSignal] || [$iterm getInst] in $::trunk_cells} continue
        $iterm disconnect
        $iterm connect [expr {[is_clock_gate [$iterm getInst]] ? $gate_root : $root}]
    }

    # LAYERS AND WIDTHS
    create_ndr -name clock_trunk -width $::clock_trunk_width -spacing $::clock_trunk_spacing
    foreach net [list $source {*}$::trunk_nets] {
        if {$net in $roots} continue
        assign_ndr -ndr clock_trunk -net [$net getName]
        set_net_routing -layers $::clock_trunk_layers [get_nets [$net getName]]
    }
    global_connections
    detailed_placement
    foreach inst $::trunk_cells {
        set_dont_touch [sta::db_inst_to_sta $inst]
    }
    puts [format "clock trunk: %d trunk buffers to the hub at x %.1f um, %d H-tree buffers along y %.1f um to %d partition pins" \
        $segments $hub_x [expr {[llength $::trunk_cells] - $segments - 2}] $branch_y $count]
    return $roots
}

# Register clock pins below a net, through clock buffers and gates.
proc branch_registers {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set output [clock_network_output $iterm]
            if {$output ne "NULL"} {
                if {[$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            } elseif {![[[$iterm getInst] getMaster] isBlock]} {
                lappend found [sta::db_to_sta_pin $iterm]
            }
        }
    }
    return $found
}

proc average {values} {
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Mean arrival of each branch's registers at ss. The partitions' registers are clocked at their pin's arrival
# and the insertion that their view states.
proc branch_arrivals {clock library} {
    set block [ord::get_db_block]
    set arrivals {}
    foreach {branch root} {top clkbuf_top_root gates clkbuf_gate_root} {
        set times {}
        foreach pin [branch_registers [[[$block findInst $root] findITerm X] getNet]] {
            set arrival [pin_clock_arrival $pin $clock func_ss]
            if {$arrival ne ""} {
                lappend times $arrival
            }
        }
        dict set arrivals $branch [average $times]
    }
    set partitions {}
    foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == tsp_quadrant"] -filter is_clock] {
        set arrival [pin_clock_arrival $pin $clock func_ss]
        if {$arrival eq ""} continue
        lappend partitions [expr {$arrival + [block_insertion $library [get_property $pin lib_pin_name]]}]
    }
    dict set arrivals partitions [average $partitions]
    return $arrivals
}

# The first cells of each branch, in front of which its pads go
proc branch_heads {branch} {
    return [dict get {top clkbuf_top_root gates clkbuf_gate_root partitions {clkbuf_partition_0 clkbuf_partition_1}} $branch]
}

proc add_pad {branch} {
    set block [ord::get_db_block]
    set heads [branch_heads $branch]
    set loads {}
    foreach name $heads {
        unset_dont_touch [get_cells $name]
        lappend loads [sta::db_to_sta_pin [[$block findInst $name] findITerm A]]
    }
    set box [[[$block findInst [lindex $heads 0]] findITerm A] getBBox]
    set pad [insert_buffer -buffer_cell $::clock_trunk_buffer -load_pins $loads \
        -location [list [microns [$box xCenter]] [microns [$box yCenter]]] \
        -buffer_name clkbuf_pad_$branch -net_name clknet_pad_$branch]
    [[[sta::sta_to_db_inst $pad] findITerm X] getNet] setSigType CLOCK
    set_dont_touch $pad
    foreach name $heads {
        set_dont_touch [get_cells $name]
    }
}

# The pad next to the branch's first cells is taken out, and they take its input.
proc remove_pad {branch} {
    set block [ord::get_db_block]
    set head [$block findInst [lindex [branch_heads $branch] 0]]
    set pad [net_driver [[$head findITerm A] getNet]]
    set output [[$pad findITerm X] getNet]
    set input [[$pad findITerm A] getNet]
    unset_dont_touch [sta::db_inst_to_sta $pad]
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
            set load [sta::db_inst_to_sta [$iterm getInst]]
            unset_dont_touch $load
            $iterm disconnect
            $iterm connect $input
            set_dont_touch $load
        }
    }
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $output
}

proc branch_pads {branch} {
    set block [ord::get_db_block]
    set count 0
    set net [[[$block findInst [lindex [branch_heads $branch] 0]] findITerm A] getNet]
    while {[string match clkbuf_pad_* [[set driver [net_driver $net]] getName]]} {
        incr count
        set net [[$driver findITerm A] getNet]
    }
    return $count
}

# Each branch gets the number of pads that brings its registers nearest to those of the latest branch
# without pads. A second round mends a branch that a pad of other than the nominal delay left more than half a
# pad from that aim.
proc balance_trunk {clock library estimate} {
    for {set round 0} {$round < 2} {incr round} {
        set arrivals [branch_arrivals $clock $library]
        set natural {}
        dict for {branch time} $arrivals {
            dict set natural $branch [expr {$time - [branch_pads $branch] * $::clock_pad_delay}]
        }
        set aim [tcl::mathfunc::max {*}[dict values $natural]]
        set changed 0
        dict for {branch time} $arrivals {
            set pads [branch_pads $branch]
            set wanted [expr {round(($aim - [dict get $natural $branch]) / $::clock_pad_delay)}]
            if {$round && abs($aim - $time) <= $::clock_pad_delay / 2} {
                set wanted $pads
            }
            puts [format "clock trunk: %s registers at %.3f ns at ss with %d pads, %d wanted" $branch $time $pads $wanted]
            for {} {$pads < $wanted} {incr pads} {
                add_pad $branch
                incr changed
            }
            for {} {$pads > $wanted} {incr pads -1} {
                remove_pad $branch
                incr changed
            }
        }
        if {!$changed} break
        global_connections
        detailed_placement
        {*}$estimate
    }
    dict for {branch time} [branch_arrivals $clock $library] {
        puts [format "clock trunk: %s registers at %.3f ns at ss with %d pads" $branch $time [branch_pads $branch]]
    }
}
