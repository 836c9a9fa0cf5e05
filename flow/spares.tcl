# SPARE CELL GROUPS
# A group is named spare_<group>_<cell>. Its registers are the scan twins that the design's registers use.
set spare_mix {
    inv_0  sky130_fd_sc_hd__inv_2
    inv_1  sky130_fd_sc_hd__inv_2
    nand2  sky130_fd_sc_hd__nand2_2
    nor2   sky130_fd_sc_hd__nor2_2
    xor2   sky130_fd_sc_hd__xor2_1
    mux2   sky130_fd_sc_hd__mux2_2
    a21oi  sky130_fd_sc_hd__a21oi_2
    sdfxtp sky130_fd_sc_hd__sdfxtp_1
    sdfrtp sky130_fd_sc_hd__sdfrtp_1
    tie    sky130_fd_sc_hd__conb_1
}

proc spare_group_area {} {
    set area 0.0
    foreach master [dict values $::spare_mix] {
        set master [[ord::get_db] findMaster $master]
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    return $area
}

proc planned_spare_groups {cells fraction} {
    return [expr {max(1, round($fraction * $cells / [dict size $::spare_mix]))}]
}

proc spare_group_name {group cell} {
    return [format spare_%02d_%s $group $cell]
}

# Centres of the registers, without macros, partitions and spares, as {x y name} in database units.
proc register_places {} {
    set places {}
    foreach cell [all_registers] {
        set inst [sta::sta_to_db_inst $cell]
        if {[[$inst getMaster] isBlock] || [string match spare_* [$inst getName]]} continue
        set box [$inst getBBox]
        lappend places [list [$box xCenter] [$box yCenter] [$inst getName]]
    }
    return [lsort -index 2 $places]
}

# Registers gathered in square bins, each bin as {column row x y count}. A bin stands at the register
# nearest to the mean place of its registers, so that a group centred there lies in placeable area and not
# on a macro between the registers.
proc register_bins {places size} {
    set members [dict create]
    foreach place $places {
        lassign $place x y
        dict lappend members [list [expr {$x / $size}] [expr {$y / $size}]] [list $x $y]
    }
    set result {}
    foreach key [lsort -dictionary [dict keys $members]] {
        set bin [dict get $members $key]
        set count [llength $bin]
        set mean_x [expr {[tcl::mathop::+ {*}[lmap place $bin { lindex $place 0 }]] / double($count)}]
        set mean_y [expr {[tcl::mathop::+ {*}[lmap place $bin { lindex $place 1 }]] / double($count)}]
        set nearest [lindex [lsort -real -index 0 [lmap place $bin {
            list [expr {hypot([lindex $place 0] - $mean_x, [lindex $place 1] - $mean_y)}] {*}$place
        }]] 0]
        lappend result [list {*}$key [lindex $nearest 1] [lindex $nearest 2] $count]
    }
    return $result
}

# Greedy cover of the bins by circles of a radius centred on bins: the centre that takes in the most
# uncovered registers goes first, and the first bin in order wins a tie. A bin that the list marks as
# blocked is taken only where no other bin covers a register that is left. Returns the chosen bins.
proc cover_bins {bins blocked radius size} {
    set span [expr {int(ceil(double($radius) / $size)) + 1}]
    set index 0
    foreach bin $bins {
        lassign $bin column row
        set at($column,$row) $index
        incr index
    }
    set total [llength $bins]
    for {set i 0} {$i < $total} {incr i} {
        lassign [lindex $bins $i] column row x y
        set members($i) {}
        set gain($i) 0
        for {set c [expr {$column - $span}]} {$c <= $column + $span} {incr c} {
            for {set r [expr {$row - $span}]} {$r <= $row + $span} {incr r} {
                if {![info exists at($c,$r)]} continue
                set j $at($c,$r)
                lassign [lindex $bins $j] - - other_x other_y count
                if {hypot($other_x - $x, $other_y - $y) <= $radius} {
                    lappend members($i) $j
                    incr gain($i) $count
                }
            }
        }
        set covered($i) 0
    }

    # Membership is symmetric, so a newly covered bin lowers the gain of exactly its own members.
    set chosen {}
    set left $total
    while {$left > 0} {
        set best -1
        foreach tier {0 1} {
            for {set i 0} {$i < $total} {incr i} {
                if {[lindex $blocked $i] != $tier || $gain($i) <= 0} continue
                if {$best < 0 || $gain($i) > $gain($best)} {
                    set best $i
                }
            }
            if {$best >= 0} break
        }
        lappend chosen [lindex $bins $best]
        foreach j $members($best) {
            if {$covered($j)} continue
            set covered($j) 1
            incr left -1
            set count [lindex $bins $j 4]
            foreach i $members($j) {
                incr gain($i) -$count
            }
        }
    }
    return $chosen
}

# Farthest register from the nearest of the centres, as {distance name}, in database units.
proc farthest_register {places centres} {
    set worst [list 0 ""]
    foreach place $places {
        lassign $place x y name
        set nearest Inf
        foreach centre $centres {
            lassign $centre centre_x centre_y
            set nearest [expr {min($nearest, hypot($x - $centre_x, $y - $centre_y))}]
        }
        if {$nearest > [lindex $worst 0]} {
            set worst [list [expr {round($nearest)}] $name]
        }
    }
    return $worst
}

# Bins that lie in the floorplan's placement blockages, the SRAM channels and the strip under the SRAM row at
# the top. A group goes there only for registers that no group outside can reach.
proc blocked_bins {bins} {
    set blockages [lmap blockage [[ord::get_db_block] getBlockages] { box_list [$blockage getBBox] }]
    return [lmap bin $bins {
        lassign $bin - - x y
        set inside 0
        foreach box $blockages {
            lassign $box left bottom right top
            if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
                set inside 1
            }
        }
        set inside
    }]
}

# One group of spare cells centred on a point, in database units. Inputs are tied low by the group's tie cell,
# the reset high, and outputs stay open. The group stands in two rows, registers over gates, so that
# legalization moves few neighbours.
proc place_spare_group {group x y} {
    set block [ord::get_db_block]
    set low [odb::dbNet_create $block [spare_group_name $group lo]]
    set high [odb::dbNet_create $block [spare_group_name $group hi]]
    set rows [dict create]
    foreach {cell master} $::spare_mix {
        dict lappend rows [string match sdf* $cell] $cell [[ord::get_db] findMaster $master]
    }
    set left [dict create]
    dict for {row cells} $rows {
        set width [tcl::mathop::+ {*}[lmap {cell master} $cells { $master getWidth }]]
        dict set left $row [expr {$x - $width / 2}]
    }
    foreach {cell master} $::spare_mix {
        set row [string match sdf* $cell]
        set master [[ord::get_db] findMaster $master]
        set inst [odb::dbInst_create $block $master [spare_group_name $group $cell]]
        $inst setLocation [dict get $left $row] [expr {$y + $row * [$master getHeight]}]
        $inst setPlacementStatus PLACED
        dict incr left $row [$master getWidth]
        if {$cell eq "tie"} {
            [$inst findITerm LO] connect $low
            [$inst findITerm HI] connect $high
        } else {
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                $iterm connect [expr {[[$iterm getMTerm] getName] eq "RESET_B" ? $high : $low}]
            }
        }
        # Repair would resize or buffer the gates and tie nets, but a dont_touch register stops the tree
        # builder, so the registers stay free.
        if {![string match sdf* $cell]} {
            $inst setDoNotTouch 1
        }
    }
    $low setDoNotTouch 1
    $high setDoNotTouch 1
}

# Spare groups at the centres of a greedy cover of the registers' places. The cover radius shrinks until the
# cover needs at least the planned number of groups, and where the first cover needs more, it sets the count.
proc insert_spare_cells {fraction radius step} {
    set planned [planned_spare_groups [placed_cells] $fraction]
    set places [register_places]
    set size [dbu 21.76]
    set bins [register_bins $places $size]
    set blocked [blocked_bins $bins]
    while 1 {
        set centres [cover_bins $bins $blocked [dbu $radius] $size]
        if {[llength $centres] >= $planned || $radius <= $step} break
        set radius [expr {$radius - $step}]
    }
    set group 0
    foreach centre $centres {
        place_spare_group $group {*}[lrange $centre 2 3]
        incr group
    }
    lassign [farthest_register $places [lmap centre $centres { lrange $centre 2 3 }]] distance
    puts [format "spares: %d groups (planned %d) on a %.0f um cover of %d registers, %d cells added, farthest register %.1f um from a group" \
        $group $planned $radius [llength $places] [expr {$group * [dict size $::spare_mix]}] [microns $distance]]
}

# Registers farther than a radius from every spare group, as {x y name} in database units.
proc far_registers {radius} {
    set centres [spare_group_centres]
    set far {}
    foreach place [register_places] {
        lassign $place x y
        set nearest Inf
        foreach centre $centres {
            set nearest [expr {min($nearest, hypot($x - [lindex $centre 0], $y - [lindex $centre 1]))}]
        }
        if {$nearest > [dbu $radius]} {
            lappend far $place
        }
    }
    return $far
}

# Repair and legalization after the cover move some registers by up to about 40 um. Registers that have come
# to lie farther than the cover radius from every group get groups of their own, by the same cover. Returns
# the new groups' cells.
proc cover_far_registers {radius} {
    set far [far_registers $radius]
    if {![llength $far]} {
        return {}
    }
    set size [dbu 21.76]
    set bins [register_bins $far $size]
    set group [llength [spare_group_centres]]
    set cells {}
    foreach centre [cover_bins $bins [blocked_bins $bins] [dbu $radius] $size] {
        place_spare_group $group {*}[lrange $centre 2 3]
        foreach cell [dict keys $::spare_mix] {
            lappend cells [[ord::get_db_block] findInst [spare_group_name $group $cell]]
        }
        incr group
    }
    puts "spares: [expr {[llength $cells] / [dict size $::spare_mix]}] groups added for [llength $far] registers that moved beyond $radius um of a group"
    return $cells
}

# Centres of the spare groups, as the mean of their cells' centres, in database units.
proc spare_group_centres {} {
    set sums [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^spare_([0-9]+)_} [$inst getName] -> group]} continue
        set box [$inst getBBox]
        if {![dict exists $sums $group]} {
            dict set sums $group {0 0 0}
        }
        lassign [dict get $sums $group] sum_x sum_y count
        dict set sums $group [list [expr {$sum_x + [$box xCenter]}] [expr {$sum_y + [$box yCenter]}] [incr count]]
    }
    return [lmap {group sum} $sums { lassign $sum sum_x sum_y count; list [expr {$sum_x / $count}] [expr {$sum_y / $count}] }]
}
