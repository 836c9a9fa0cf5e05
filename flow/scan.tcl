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
# One chain per clock domain, in a U through the core: up the west half and down the east half, each half
# in stripes of alternating direction, so both ends lie near the south edge.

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

# A chain may end only on a register fed by logic of its own clock domain. A register fed by a tie cell,
# a port, a macro or another domain may be a synchronizer's first stage, and the crossing check fails it.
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

proc chain_order {flops stripe_height} {
    set core [[ord::get_db_block] getCoreArea]
    set middle [expr {([$core xMin] + [$core xMax]) / 2}]
    set stripe [dbu $stripe_height]
    set up {}
    set down {}
    foreach flop $flops {
        lassign [$flop getLocation] x y
        set band [expr {($y - [$core yMin]) / $stripe}]
        if {$x < $middle} {
            lappend up [list $band [expr {$band % 2 ? -$x : $x}] $flop]
        } else {
            lappend down [list [expr {-$band}] [expr {$band % 2 ? $x : -$x}] $flop]
        }
    }
    set order {}
    foreach half [list $up $down] {
        foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $half]] {
            lappend order [lindex $entry 2]
        }
    }
    return $order
}

proc stitch_scan_chains {chains stripe_height} {
    set block [ord::get_db_block]
    set domains {}
    foreach inst [$block getInsts] {
        if {[$inst findITerm SCD] eq "NULL"} continue
        set domain [clock_port [[$inst findITerm CLK] getNet]]
        if {![dict exists $chains $domain]} {
            fail "register [$inst getName] is clocked from '$domain', which has no scan chain"
        }
        dict lappend domains $domain $inst
    }

    dict for {domain index} $chains {
        if {![dict exists $domains $domain]} {
            fail "no scan register on $domain"
        }
        set order [chain_order [dict get $domains $domain] $stripe_height]

        # Move the nearest register that may end a chain to the end.
        set last [expr {[llength $order] - 1}]
        while {$last >= 0 && ![fed_from_own_domain [lindex $order $last] $domain]} {
            incr last -1
        }
        if {$last < 0} {
            fail "no register of $domain may end chain $index"
        }
        set end [lindex $order $last]
        set order [concat [lreplace $order $last $last] [list $end]]

        set previous [port_net "scan_in\[$index\]"]
        foreach flop $order {
            reconnect [$flop findITerm SCD] $previous
            set previous [output_net $flop Q]
        }
        set scan_out [$block findBTerm "scan_out\[$index\]"]
        set tied_net [$scan_out getNet]
        if {$tied_net ne "NULL"} {
            $scan_out disconnect
            remove_dead_buffer $tied_net
        }
        $scan_out connect $previous
        puts "scan: chain $index on $domain, [llength $order] registers, ends on [$end getName]"
    }
    remove_idle_ties
}
