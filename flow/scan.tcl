# SCAN FLOP SWAP
# Each flop takes its scan twin with SCE on scan_en and SCD on its own Q, so that shift holds the state
# until the chains are stitched.

proc scan_twin {master_name} {
    if {![regexp {^sky130_fd_sc_hd__(e?df[a-z]+_[0-9]+)$} $master_name -> base]} {
        return NULL
    }
    return [[ord::get_db] findMaster sky130_fd_sc_hd__s$base]
}

proc master_area {master} {
    return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

proc scan_area_increase {} {
    set increase 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set twin [scan_twin [$master getName]]
        if {$twin ne "NULL"} {
            set increase [expr {$increase + [master_area $twin] - [master_area $master]}]
        }
    }
    return $increase
}

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        fail "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

proc tied {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match *__conb_* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

proc reconnect {iterm net} {
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

# Synthesis may put a buffer between a tie cell and a port that the RTL ties low. Once the port is taken off
# that net, the buffer drives nothing, and it goes with its net, which also frees the port's name for the net
# that the port buffer makes later.
proc remove_dead_buffer {net} {
    if {[llength [$net getBTerms]]} return
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
        set driver [$iterm getInst]
    }
    if {$driver ne "NULL" && [regexp {__(clk)?buf_[0-9]+$} [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
    }
}

# Tie cells whose outputs no longer drive anything are taken out.
proc remove_idle_ties {} {
    set removed 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match sky130_fd_sc_hd__conb_* [[$inst getMaster] getName]]} continue
        set used 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
                set used 1
            } else {
                $iterm disconnect
                odb::dbNet_destroy $net
            }
        }
        if {!$used} {
            odb::dbInst_destroy $inst
            incr removed
        }
    }
    return $removed
}

proc swap_scan_flops {} {
    set block [ord::get_db_block]
    set scan_enable [port_net scan_en]
    set swapped 0
    foreach inst [$block getInsts] {
        set twin [scan_twin [[$inst getMaster] getName]]
        if {$twin eq "NULL"} continue
        set name [$inst getName]
        set connections {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                lappend connections [[$iterm getMTerm] getName] $net
            }
        }
        odb::dbInst_destroy $inst
        set flop [odb::dbInst_create $block $twin $name]
        foreach {pin net} $connections {
            [$flop findITerm $pin] connect $net
        }
        [$flop findITerm SCE] connect $scan_enable
        [$flop findITerm SCD] connect [output_net $flop Q]
        incr swapped
    }

    # A clock gate whose test enable is tied passes no clock while shifting, so it takes scan_en.
    set gates 0
    foreach inst [$block getInsts] {
        if {![string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} continue
        set enable [[$inst findITerm SCE] getNet]
        if {$enable eq "NULL" || [tied $enable]} {
            reconnect [$inst findITerm SCE] $scan_enable
            incr gates
        }
    }
    set ties [remove_idle_ties]
    puts "scan: $swapped flops swapped, $gates tied clock gates moved to scan_en, $ties idle tie cells removed"
    if {!$swapped} {
        fail "no flop has a scan twin"
    }
}

# SCAN CHAIN STITCHING
# The settings give each chain as a list of segments, from its scan input to its scan output: a clock's own
# registers, or first a partition's chain, which the RTL wires to the level's scan input. A clock named in
# one chain gives it all its registers. A clock named in several is shared out so that every chain of the
# level comes out about equally long, and its registers go to the chain whose segment before them (a
# partition's scan output or another clock's registers) is nearest. The first chain that names it takes
# what is left. A lockup latch on the launching clock stands wherever a chain passes from one clock to the
# other.

# Clock port that reaches a register's clock pin through buffers, inverters and clock gates.
proc clock_port {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set next NULL
        foreach pin {CLK A A_N} {
            set iterm [$driver findITerm $pin]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                set next [$iterm getNet]
                break
            }
        }
        if {$next eq "NULL"} {
            return ""
        }
        set net $next
    }
    return ""
}

# A segment may end on a register fed only by logic of its own clock domain. A register fed by a tie cell, a
# port, a macro or another domain may be a synchronizer's first stage, and one that drives a latch, a
# partition pin or a port besides its synchronizer's second stage fails the crossing check.
proc fed_from_own_domain {flop domain} {
    set net [[$flop findITerm D] getNet]
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return 0
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            return 0
        }
        set master [[$driver getMaster] getName]
        if {[[$driver getMaster] isBlock] || [string match *__conb_* $master]} {
            return 0
        }
        if {![regexp {__(buf|clkbuf|inv|clkinv|clkdlybuf|dlybuf|dlygate|dlymetal)[a-z0-9]*_[0-9]+$} $master]} {
            set clock [$driver findITerm CLK]
            if {$clock eq "NULL"} {
                return 1
            }
            return [expr {[clock_port [$clock getNet]] eq $domain}]
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [$box xCenter] [$box yCenter]]
}

proc iterm_centre {iterm} {
    set box [$iterm getBBox]
    return [list [$box xCenter] [$box yCenter]]
}

proc port_centre {name} {
    set box [[[ord::get_db_block] findBTerm $name] getBBox]
    return [list [$box xCenter] [$box yCenter]]
}

proc centroid {insts} {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $insts {
        lassign [inst_centre $inst] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $insts]
    return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
}

proc distance_between {a b} {
    return [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}]
}

# Order of a segment's registers in a U about whichever end of the segment lies nearer to them, its source
# or the point where it goes next. The U runs along the axis from that end towards the registers, taken
# along the rows or across them, whichever is nearer: out along one side of the end in stripes of
# alternating direction, and back along the other. It comes back on the side that faces the far end.
proc u_order {flops stop source stripe_height} {
    set middle [centroid $flops]
    if {[distance_between $source $middle] < [distance_between $stop $middle]} {
        set anchor $source
        set far $stop
        set back_faces_far 1
    } else {
        set anchor $stop
        set far $source
        set back_faces_far 0
    }
    lassign $anchor anchor_x anchor_y
    lassign $middle middle_x middle_y
    set along_x [expr {$middle_x - $anchor_x}]
    set along_y [expr {$middle_y - $anchor_y}]
    if {abs($along_y) >= abs($along_x)} {
        set axis_x 0
        set axis_y [expr {$along_y >= 0 ? 1 : -1}]
    } else {
        set axis_x [expr {$along_x >= 0 ? 1 : -1}]
        set axis_y 0
    }
    set stripe [dbu $stripe_height]
    set entries {}
    set acrosses {}
    foreach flop $flops {
        lassign [inst_centre $flop] x y
        set along [expr {($x - $anchor_x) * $axis_x + ($y - $anchor_y) * $axis_y}]
        set across [expr {($y - $anchor_y) * $axis_x - ($x - $anchor_x) * $axis_y}]
        lappend entries [list [expr {int(floor(double($along) / $stripe))}] $across $flop]
        lappend acrosses $across
    }

    # The sides meet at the end, or at the middle register when all lie to one side of it.
    set acrosses [lsort -integer $acrosses]
    set split 0
    if {[lindex $acrosses 0] >= 0 || [lindex $acrosses end] < 0} {
        set split [lindex $acrosses [expr {[llength $acrosses] / 2}]]
    }
    lassign $far far_x far_y
    set far_low [expr {($far_y - $anchor_y) * $axis_x - ($far_x - $anchor_x) * $axis_y < $split}]
    set out_low [expr {$back_faces_far ? !$far_low : $far_low}]
    set out {}
    set back {}
    foreach entry $entries {
        lassign $entry band across flop
        set sweep [expr {$band % 2 ? -$across : $across}]
        if {($across < $split) == $out_low} {
            lappend out [list $band $sweep $flop]
        } else {
            lappend back [list [expr {-$band}] $sweep $flop]
        }
    }
    set order {}
    foreach side [list $out $back] {
        foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $side]] {
            lappend order [lindex $entry 2]
        }
    }
    return $order
}

# Of the last registers of a segment, the one nearest to where the segment goes next that may end it is
# moved to its end, so that a lockup latch after it stands beside both its registers.
proc end_on_own_domain {order domain stop what} {
    set best ""
    set best_distance 0
    for {set position [expr {[llength $order] - 1}]} {$position >= 0 && $position >= [llength $order] - 8} {incr position -1} {
        set flop [lindex $order $position]
        if {![fed_from_own_domain $flop $domain]} continue
        set distance [distance_between [inst_centre $flop] $stop]
        if {$best eq "" || $distance < $best_distance} {
            set best $position
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        for {set best [expr {[llength $order] - 1}]} {$best >= 0} {incr best -1} {
            if {[fed_from_own_domain [lindex $order $best] $domain]} break
        }
    }
    if {$best < 0} {
        fail "no register of $domain may end $what"
    }
    set end [lindex $order $best]
    return [concat [lreplace $order $best $best] [list $end]]
}

# Partition chains as the partition's place stage wrote them: chain, length, first and last clock.
proc partition_chains {inst} {
    set path $::build_dir/[[$inst getMaster] getName]/scan_chains.txt
    if {![file exists $path]} {
        fail "no chain table $path for [$inst getName]"
    }
    set channel [open $path]
    set rows [split [string trim [read $channel]] \n]
    close $channel
    set chains [dict create]
    foreach row $rows {
        lassign $row chain length first last
        dict set chains $chain [list $length $first $last]
    }
    return $chains
}

proc lockup_latch {name launcher} {
    set block [ord::get_db_block]
    set latch [odb::dbInst_create $block [[ord::get_db] findMaster $::scan_lockup_latch] $name]
    dict set ::scan_lockups $name [$launcher getName]
    lassign [$launcher getLocation] x y
    $latch setLocation [expr {$x + [[$launcher getMaster] getWidth]}] $y
    $latch setPlacementStatus PLACED
    [$latch findITerm GATE_N] connect [[$launcher findITerm CLK] getNet]
    [$latch findITerm D] connect [output_net $launcher Q]
    return $latch
}

proc partition_pin {segment direction} {
    set inst [[ord::get_db_block] findInst [lindex $segment 1]]
    return [$inst findITerm "scan_$direction\[[lindex $segment 2]\]"]
}

# Where the registers of the segment at a position lie: a partition's scan output, the centre of a clock's
# registers, or a scan port.
proc segment_place {segments position index domains} {
    if {$position < 0} {
        return [port_centre "scan_in\[$index\]"]
    }
    if {$position >= [llength $segments]} {
        return [port_centre "scan_out\[$index\]"]
    }
    set segment [lindex $segments $position]
    if {[lindex $segment 0] eq "partition"} {
        return [iterm_centre [partition_pin $segment out]]
    }
    return [centroid [dict get $domains [lindex $segment 1]]]
}

proc stitch_scan_chains {chains stripe_height} {
    set block [ord::get_db_block]

    # REGISTERS BY CLOCK
    set domains [dict create]
    foreach inst [$block getInsts] {
        if {[$inst findITerm SCD] eq "NULL"} continue
        set domain [clock_port [[$inst findITerm CLK] getNet]]
        dict lappend domains $domain $inst
    }

    # SEGMENTS
    # Each segment is {clock CLOCK} or {partition INSTANCE CHAIN LENGTH FIRST_CLOCK LAST_CLOCK}. A partition's
    # chain comes first, entered from the scan input port as the RTL wires it, so that the partition's pins
    # keep the RTL's connections.
    set plan [dict create]
    set users [dict create]
    foreach {index segments} $chains {
        set parsed {}
        foreach segment $segments {
            if {[regexp {^(.+)/scan_in\[([0-9]+)\]$} $segment -> name chain]} {
                set inst [$block findInst $name]
                if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
                    fail "chain $index enters $name, which is no partition"
                }
                if {$segment ne [lindex $segments 0]} {
                    fail "chain $index must start with the partition chain $segment"
                }
                set entry [$inst findITerm "scan_in\[$chain\]"]
                if {[$entry getNet] ne [port_net "scan_in\[$index\]"]} {
                    fail "$segment is not wired to scan_in\[$index\]"
                }
                set table [partition_chains $inst]
                if {![dict exists $table $chain]} {
                    fail "[[$inst getMaster] getName] has no chain $chain"
                }
                lappend parsed [list partition $name $chain {*}[dict get $table $chain]]
            } else {
                if {![dict exists $domains $segment]} {
                    fail "chain $index names $segment, which clocks no scan register"
                }
                dict lappend users $segment $index
                lappend parsed [list clock $segment]
            }
        }
        dict set plan $index $parsed
    }
    dict for {domain flops} $domains {
        if {![dict exists $users $domain]} {
            fail "[llength $flops] registers are clocked from '$domain', which no chain takes"
        }
    }

    # SHARES
    # Every chain gets the same length, rounded up, and each shared clock fills its chains up to it.
    set total 0
    dict for {domain flops} $domains {
        incr total [llength $flops]
    }
    foreach index [dict keys $plan] {
        foreach segment [dict get $plan $index] {
            if {[lindex $segment 0] eq "partition"} {
                incr total [lindex $segment 3]
            }
        }
    }
    set target [expr {($total + [dict size $plan] - 1) / [dict size $plan]}]
    set shares [dict create]
    dict for {domain indices} $users {
        if {[llength $indices] == 1} {
            dict set shares [lindex $indices 0] $domain [llength [dict get $domains $domain]]
            continue
        }
        set left [llength [dict get $domains $domain]]
        foreach index [lrange $indices 1 end] {
            set fixed 0
            foreach segment [dict get $plan $index] {
                if {[lindex $segment 0] eq "partition"} {
                    incr fixed [lindex $segment 3]
                } elseif {[lindex $segment 1] ne $domain} {
                    incr fixed [llength [dict get $domains [lindex $segment 1]]]
                }
            }
            set share [expr {$target - $fixed}]
            if {$share < 1} {
                fail "chain $index is $fixed long without $domain, over the $target of an even split"
            }
            dict set shares $index $domain $share
            incr left -$share
        }
        if {$left < 1} {
            fail "no $domain register is left for chain [lindex $indices 0]"
        }
        dict set shares [lindex $indices 0] $domain $left
    }

    # SHARED CLOCKS BY PLACE
    # Nearest first: each register goes to the chain whose segment before the shared one (a partition's
    # scan output or another clock's registers), or else the chain's scan output, lies nearest, while that
    # chain has room. The first chain takes the rest.
    set members [dict create]
    dict for {domain indices} $users {
        if {[llength $indices] == 1} {
            dict set members [list [lindex $indices 0] $domain] [dict get $domains $domain]
            continue
        }
        set candidates {}
        set room [dict create]
        foreach index [lrange $indices 1 end] {
            set segments [dict get $plan $index]
            set position [lsearch -exact $segments [list clock $domain]]
            set neighbour [expr {$position > 0 ? $position - 1 : $position + 1}]
            set place [segment_place $segments $neighbour $index $domains]
            dict set room $index [dict get $shares $index $domain]
            foreach flop [dict get $domains $domain] {
                lappend candidates [list [distance_between [inst_centre $flop] $place] $index $flop]
            }
        }
        set taken [dict create]
        foreach candidate [lsort -real -index 0 $candidates] {
            lassign $candidate distance index flop
            if {[dict exists $taken $flop] || [dict get $room $index] == 0} continue
            dict set taken $flop $index
            dict incr room $index -1
            dict lappend members [list $index $domain] $flop
        }
        set rest {}
        foreach flop [dict get $domains $domain] {
            if {![dict exists $taken $flop]} {
                lappend rest $flop
            }
        }
        dict set members [list [lindex $indices 0] $domain] $rest
    }

    # ORDER AND STITCH
    # Segments are ordered from the chain's end backwards, so that each ends beside the start of the next.
    set summary {}
    foreach index [lsort -integer [dict keys $plan]] {
        set segments [dict get $plan $index]
        set orders [dict create]
        set stop [port_centre "scan_out\[$index\]"]
        for {set position [expr {[llength $segments] - 1}]} {$position >= 0} {incr position -1} {
            set segment [lindex $segments $position]
            if {[lindex $segment 0] eq "partition"} continue
            set domain [lindex $segment 1]
            set previous [lindex $segments [expr {$position - 1}]]
            if {$position > 0 && [lindex $previous 0] eq "clock"} {
                set source [centroid [dict get $members [list $index [lindex $previous 1]]]]
            } else {
                set source [segment_place $segments [expr {$position - 1}] $index $domains]
            }
            set flops [dict get $members [list $index $domain]]
            set order [end_on_own_domain [u_order $flops $stop $source $stripe_height] $domain $stop \
                "segment $position of chain $index"]
            dict set orders $position $order
            set stop [inst_centre [lindex $order 0]]
        }

        set previous [port_net "scan_in\[$index\]"]
        set previous_clock ""
        set launcher NULL
        set length 0
        set first_clock ""
        set parts {}
        for {set position 0} {$position < [llength $segments]} {incr position} {
            set segment [lindex $segments $position]
            if {[lindex $segment 0] eq "partition"} {
                lassign $segment kind name chain partition_length first_clock previous_clock
                set previous [[partition_pin $segment out] getNet]
                incr length $partition_length
                lappend parts "$name chain $chain ($partition_length)"
                continue
            }
            set clock [lindex $segment 1]
            if {$first_clock eq ""} {
                set first_clock $clock
            }
            if {$previous_clock ne "" && $clock ne $previous_clock} {
                if {$launcher eq "NULL"} {
                    fail "chain $index passes from $previous_clock to $clock at a partition's scan output"
                }
                set latch [lockup_latch "scan_lockup_$index" $launcher]
                set previous [output_net $latch Q]
                lappend parts "latch"
            }
            set order [dict get $orders $position]
            foreach flop $order {
                reconnect [$flop findITerm SCD] $previous
                set previous [output_net $flop Q]
            }
            incr length [llength $order]
            lappend parts "[llength $order] on $clock"
            set launcher [lindex $order end]
            set previous_clock $clock
        }

        # The scan output leaves the net that the RTL gave it, a tie or a partition's scan output. A partition's
        # scan output keeps that net under another name, so that the port buffer's net can take the port's
        # name, as the parasitics name it.
        set scan_out [$block findBTerm "scan_out\[$index\]"]
        set tied_net [$scan_out getNet]
        if {$tied_net ne $previous} {
            if {$tied_net ne "NULL"} {
                $scan_out disconnect
                remove_dead_buffer $tied_net
                if {[$block findNet "scan_out\[$index\]"] ne "NULL"} {
                    [$block findNet "scan_out\[$index\]"] rename "scan_exit_$index"
                }
            }
            $scan_out connect $previous
        }
        puts "scan: chain $index, $length registers: [join $parts {, }]"
        lappend summary [list $index $length $first_clock $previous_clock]
    }
    remove_idle_ties

    # The level above reads each chain's length and clocks from this table.
    set channel [open $::level_dir/scan_chains.txt w]
    foreach row $summary {
        puts $channel $row
    }
    close $channel
}

# Global placement puts a lockup latch anywhere between the registers that it joins. It goes back beside the
# register that launches into it, ahead of legalization.
proc place_lockup_latches {} {
    set block [ord::get_db_block]
    if {![info exists ::scan_lockups]} return
    dict for {name launcher} $::scan_lockups {
        set latch [$block findInst $name]
        set flop [$block findInst $launcher]
        lassign [$flop getLocation] x y
        $latch setLocation [expr {$x + [[$flop getMaster] getWidth]}] $y
        $latch setPlacementStatus PLACED
        puts "scan: $name placed beside $launcher"
    }
}
