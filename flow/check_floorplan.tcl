source flow/common.tcl
source flow/die.tcl
source flow/scan.tcl
source flow/$level/settings.tcl

read_db $::env(DATABASE)
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures {}

proc check {condition message} {
    if {![uplevel 1 [list expr $condition]]} {
        lappend ::failures $message
    }
}

proc near {value target {tolerance 0.01}} {
    return [expr {abs($value - $target) <= $tolerance}]
}

proc overlaps {a b} {
    lassign $a a_left a_bottom a_right a_top
    lassign $b b_left b_bottom b_right b_top
    return [expr {$a_left < $b_right && $b_left < $a_right && $a_bottom < $b_top && $b_bottom < $a_top}]
}

proc edge_of {box} {
    lassign $box left bottom right top
    set die [[ord::get_db_block] getDieArea]
    if {$top >= [$die yMax]} { return north }
    if {$bottom <= [$die yMin]} { return south }
    if {$left <= [$die xMin]} { return west }
    if {$right >= [$die xMax]} { return east }
    return inside
}

proc is_buffer {inst} {
    return [regexp {__(buf|inv|clkbuf|clkinv|clkdlybuf|dlybuf|dlygate|dlymetal)[a-z0-9]*_[0-9]+$} [[$inst getMaster] getName]]
}

proc buffer_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Port that drives a net through buffers and inverters, marked with ! when it arrives inverted, or "".
proc driving_port {net} {
    set inverted 0
    for {set depth 0} {$depth < 256 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [expr {$inverted ? "!" : ""}][$bterm getName]
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || ![is_buffer $driver]} {
            return ""
        }
        set inverted [expr {$inverted ^ [regexp {__(clk|buf)?inv_} [[$driver getMaster] getName]]}]
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# Chain elements that a net reaches through buffers and inverters: {register INST}, {latch INST},
# {partition INST CHAIN} or {out}.
proc chain_successors {net index} {
    set found {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq "scan_out\[$index\]"} {
                lappend found out
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD"} {
                lappend found [list register $inst]
            } elseif {$pin eq "D" && [[$inst getMaster] getName] eq $::scan_lockup_latch} {
                lappend found [list latch $inst]
            } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_in\[([0-9]+)\]$} $pin -> chain]} {
                lappend found [list partition $inst $chain]
            } elseif {$pin eq "A" && [is_buffer $inst] && [buffer_output $inst] ne "NULL"} {
                lappend queue [buffer_output $inst]
            }
        }
    }
    return $found
}

proc partition_chain_table {inst} {
    set path $::build_dir/[[$inst getMaster] getName]/scan_chains.txt
    if {![file exists $path]} {
        fail "no chain table $path for [$inst getName]"
    }
    set channel [open $path]
    set table [dict create]
    foreach row [split [string trim [read $channel]] \n] {
        dict set table [lindex $row 0] [lrange $row 1 end]
    }
    close $channel
    return $table
}

# Walks chain index from scan_in to scan_out and checks its structure: a lockup latch on the launching
# register's clock, beside that register, wherever the chain passes to the other clock and nowhere else,
# and no segment that leaves a register for a latch, a partition or a port ending on a possible
# synchronizer's first stage. Gives the chain's length and the registers of this level on it.
proc walk_chain {index} {
    set block [ord::get_db_block]
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set length 0
    set own {}
    set last NULL
    set clock ""
    set latch NULL
    set steps 0
    while {$net ne "NULL" && [incr steps] <= [llength [$block getInsts]]} {
        set next [chain_successors $net $index]
        if {[llength $next] != 1} {
            check 0 "chain $index forks or breaks after [expr {$last eq "NULL" ? "scan_in" : [$last getName]}]"
            return [list $length $own]
        }
        set next [lindex $next 0]
        set kind [lindex $next 0]
        if {$kind in {latch partition out} && $last ne "NULL" && $latch eq "NULL"} {
            check {[fed_from_own_domain $last $clock]} "chain $index leaves [$last getName], which may be a synchronizer's first stage"
        }
        switch $kind {
            out {
                if {$latch ne "NULL"} {
                    check 0 "chain $index ends on lockup latch [$latch getName]"
                }
                return [list $length $own]
            }
            latch {
                set inst [lindex $next 1]
                set latch_clock [clock_port [[$inst findITerm GATE_N] getNet]]
                check {$last ne "NULL" && $latch eq "NULL"} "lockup latch [$inst getName] of chain $index does not follow a register"
                check {$latch_clock eq $clock} "lockup latch [$inst getName] of chain $index is clocked from '$latch_clock', its launching register from '$clock'"
                if {$last ne "NULL"} {
                    set reach [microns [expr {abs([lindex [$inst getLocation] 0] - [lindex [$last getLocation] 0]) +
                                              abs([lindex [$inst getLocation] 1] - [lindex [$last getLocation] 1])}]]
                    check {$reach <= $::scan_lockup_reach} [format "lockup latch %s of chain $index lies %.1f um from %s" \
                        [$inst getName] $reach [$last getName]]
                }
                set latch $inst
                set net [[$inst findITerm Q] getNet]
            }
            partition {
                lassign $next kind inst chain
                set table [partition_chain_table $inst]
                if {![dict exists $table $chain]} {
                    check 0 "chain $index enters chain $chain of [$inst getName], which has none"
                    return [list $length $own]
                }
                lassign [dict get $table $chain] partition_length entry_clock exit_clock
                if {$clock ne "" && $entry_clock ne $clock} {
                    check {$latch ne "NULL"} "chain $index passes from $clock to $entry_clock into [$inst getName] without a lockup latch"
                } elseif {$latch ne "NULL"} {
                    check 0 "lockup latch [$latch getName] of chain $index stands between two registers on $clock"
                }
                incr length $partition_length
                set clock $exit_clock
                set latch NULL
                set last NULL
                set net [[$inst findITerm "scan_out\[$chain\]"] getNet]
            }
            register {
                set inst [lindex $next 1]
                set register_clock [clock_port [[$inst findITerm CLK] getNet]]
                if {$clock ne "" && $register_clock ne $clock} {
                    check {$latch ne "NULL"} "chain $index passes from $clock to $register_clock at [$inst getName] without a lockup latch"
                } elseif {$latch ne "NULL"} {
                    check 0 "lockup latch [$latch getName] of chain $index stands between two registers on $clock"
                }
                incr length
                lappend own $inst
                set last $inst
                set clock $register_clock
                set latch NULL
                set net [[$inst findITerm Q] getNet]
            }
        }
    }
    check 0 "chain $index does not reach scan_out"
    return [list $length $own]
}

# Edge and layers of every port, held to rules of name pattern, edges and layers. The first rule that
# matches a port binds.
proc check_pins {rules} {
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        set rule ""
        foreach {pattern edge layers} $rules {
            if {[string match $pattern $name]} {
                set rule [list $edge $layers]
                break
            }
        }
        check {$rule ne ""} "port $name has no pin rule"
        if {$rule eq ""} continue
        lassign $rule edge layers
        set pins [$bterm getBPins]
        check {[llength $pins]} "port $name has no pin"
        foreach bpin $pins {
            foreach box [$bpin getBoxes] {
                set side [edge_of [box_list $box]]
                set layer [[$box getTechLayer] getName]
                check {$side in $edge} "port $name lies on the $side edge, not $edge"
                check {$layer in $layers} "port $name is on $layer, not [join $layers { or }]"
            }
        }
    }
}

# ROUTING LAYERS
set limits_file signoff/$level.limits.toml
set limits [read [set channel [open $limits_file]]]
close $channel
if {![regexp -line {^top_layer\s*=\s*"(\w+)"} $limits -> top_layer]} {
    fail "no top_layer in $limits_file"
}
check {$max_routing_layer eq $top_layer} "the flow routes up to $max_routing_layer, the limits allow $top_layer"
set layer_order {met1 met2 met3 met4 met5}
set top_index [lsearch $layer_order $top_layer]
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} continue
            set layer [[$sbox getTechLayer] getName]
            check {[lsearch $layer_order $layer] <= $top_index} "supply shape of [$net getName] on $layer, above $top_layer"
        }
    }
}

# SCAN
set scan_registers 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    check {[scan_twin $master] eq "NULL"} "register [$inst getName] is still a plain $master"
    if {[$inst findITerm SCD] eq "NULL"} continue
    if {[string match spare_* [$inst getName]]} {
        foreach pin {CLK SCE SCD} {
            set net [[$inst findITerm $pin] getNet]
            check {$net ne "NULL" && [tied $net]} "spare register [$inst getName] has $pin untied"
        }
        continue
    }
    set enable [[$inst findITerm SCE] getNet]
    check {$enable ne "NULL" && [driving_port $enable] eq "scan_en"} "scan register [$inst getName] has SCE off scan_en"
    incr scan_registers
}
check {$scan_registers} "no scan registers"
set on_chains 0
set longest 0
foreach {index segments} $scan_chains {
    lassign [walk_chain $index] length own
    incr on_chains [llength $own]
    set longest [expr {max($longest, $length)}]
    check {$length <= $scan_max_length} "chain $index holds $length registers, over $scan_max_length"
}
check {$on_chains == $scan_registers} "the chains hold $on_chains of the $scan_registers scan registers"
puts "scan: [expr {[llength $scan_chains] / 2}] chains, $on_chains registers of this level, longest chain $longest"

if {$level eq "tsp_quadrant"} {
    # OUTLINE AND UTILIZATION
    check {[near [microns [$die dx]] $quadrant_width]} "outline is [microns [$die dx]] um wide, the die gives $quadrant_width um"
    set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
    set utilization [expr {[cell_area] / $core_area}]
    set lowest [expr {$target_utilization - 2 * $growth_allowance}]
    check {$utilization <= $target_utilization && $utilization >= $lowest} \
        [format "placed utilization %.1f%% lies outside %.0f%% to %.0f%%" \
             [expr {100 * $utilization}] [expr {100 * $lowest}] [expr {100 * $target_utilization}]]
    puts [format "utilization: %.1f%% of %.0f um2" [expr {100 * $utilization}] $core_area]

    # PINS
    check_pins {
        sample_* north {met2}
        ring_in_* west {met3}
        ring_clk west {met3}
        ring_rst_n west {met3}
        ring_out_* east {met3}
        vccd1 inside {met4}
        vssd1 inside {met4}
        * south {met2}
    }
} else {
    # MACROS
    set serializer [macro_instance link_serializer ^u_serializer$]
    set serializer_box [box_list [$serializer getBBox]]
    check {[$serializer getOrient] eq "R0"} "u_serializer is [$serializer getOrient]"
    set serializer_middle [expr {([lindex $serializer_box 0] + [lindex $serializer_box 2]) / 2}]
    set die_middle [expr {[microns [$die dx]] / 2}]
    check {[near [microns $serializer_middle] $die_middle $site_width]} "u_serializer is not centred"
    set keepout_box [list [expr {[lindex $serializer_box 0] - [dbu $keepout]}] [expr {[lindex $serializer_box 1] - [dbu $keepout]}] \
                         [expr {[lindex $serializer_box 2] + [dbu $keepout]}] [expr {[lindex $serializer_box 3] + [dbu $keepout]}]]
    check {[lindex $keepout_box 1] >= [$die yMin]} "the keep-out leaves the die"

    set south_row_insts {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match sky130_sram_* $master]} {
            lappend south_row_insts $inst
            set box [box_list [$inst getBBox]]
            set east [expr {[lindex $box 0] > $serializer_middle}]
            set expected [expr {$east ? "MY" : "R0"}]
            check {[$inst getOrient] eq $expected} "[$inst getName] is [$inst getOrient], not $expected"
            set top [microns [lindex $box 3]]
            set remainder [expr {fmod($top - $sram_top_offset, $sram_track_step)}]
            check {[near $remainder 0 0.006] || [near $remainder $sram_track_step 0.006]} \
                "[$inst getName] top edge $top um is off the ${sram_track_step}-um step"
            check {[microns [lindex $box 1]] >= $south_channel} "[$inst getName] lies in the south channel"
        }
    }
    check {[llength $south_row_insts] == 6} "[llength $south_row_insts] SRAMs, not 6"
    lappend south_row_insts $serializer
    set south_row_insts [lsort -command {apply {{a b} { expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]} }}} $south_row_insts]
    set previous_right [$die xMin]
    set previous ""
    foreach inst $south_row_insts {
        set box [expr {$inst eq $serializer ? $keepout_box : [box_list [$inst getBBox]]}]
        set gap [microns [expr {[lindex $box 0] - $previous_right}]]
        if {$previous eq ""} {
            set wanted $die_edge_gap
        } elseif {$inst eq $serializer || $previous eq $serializer} {
            set wanted $keepout_gap
        } else {
            set wanted $sram_gap
        }
        check {[near $gap $wanted $site_width]} [format "gap of %.2f um before [$inst getName], wanted %.0f um" $gap $wanted]
        set previous_right [lindex $box 2]
        set previous $inst
    }
    set gap [microns [expr {[$die xMax] - $previous_right}]]
    check {[near $gap $die_edge_gap $site_width]} [format "gap of %.2f um at the east edge" $gap]

    set quadrants {}
    for {set quadrant 0} {$quadrant < 4} {incr quadrant} {
        lappend quadrants [macro_instance tsp_quadrant "^u_quadrant$quadrant\$"]
    }
    set previous_right ""
    foreach inst $quadrants {
        set box [box_list [$inst getBBox]]
        check {[$inst getOrient] eq "R0"} "[$inst getName] is [$inst getOrient]"
        set strip [microns [expr {[$die yMax] - [lindex $box 3]}]]
        check {[near $strip $north_strip $row_height]} "[$inst getName] lies [format %.2f $strip] um below the north edge"
        if {$previous_right ne ""} {
            check {[microns [expr {[lindex $box 0] - $previous_right}]] <= $quadrant_channel} "channel west of [$inst getName] is over $quadrant_channel um"
            check {[lindex $box 0] > $previous_right} "[$inst getName] overlaps its west neighbour"
        }
        set previous_right [lindex $box 2]
    }

    # KEEP-OUT
    foreach inst [$block getInsts] {
        if {$inst eq $serializer} continue
        check {![overlaps [box_list [$inst getBBox]] $keepout_box]} "[$inst getName] lies in the keep-out"
    }
    foreach placement_row [$block getRows] {
        check {![overlaps [box_list [$placement_row getBBox]] $keepout_box]} "row [$placement_row getName] enters the keep-out"
    }
    set hard 0
    foreach blockage [$block getBlockages] {
        set box [box_list [$blockage getBBox]]
        if {![$blockage isSoft] && [lindex $box 0] <= [lindex $keepout_box 0] && [lindex $box 1] <= [lindex $keepout_box 1] &&
            [lindex $box 2] >= [lindex $keepout_box 2] && [lindex $box 3] >= [lindex $keepout_box 3]} {
            set hard 1
        }
    }
    check {$hard} "no placement blockage covers the keep-out"

    # Openings of the keep-out: the column from each serializer pin to the keep-out's edge, widened by the
    # clearance.
    set openings {}
    lassign [$serializer getOrigin] origin_x origin_y
    lassign $serializer_box body_left body_bottom body_right body_top
    lassign $keepout_box keep_left keep_bottom keep_right keep_top
    foreach mterm [[$serializer getMaster] getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach shape [$mpin getGeometry] {
                set north [expr {$origin_y + [$shape yMax] == $body_top}]
                lappend openings [list [$mterm getName] [[$shape getTechLayer] getName] \
                    [expr {$origin_x + [$shape xMin] - [dbu $opening_clearance]}] [expr {$north ? $body_top : $keep_bottom}] \
                    [expr {$origin_x + [$shape xMax] + [dbu $opening_clearance]}] [expr {$north ? $keep_top : $body_bottom}]]
            }
        }
    }
    proc in_opening {openings layer net box} {
        lassign $box left bottom right top
        foreach opening $openings {
            lassign $opening pin pin_layer low_x low_y high_x high_y
            if {$pin_layer eq $layer && ($net eq "*" || $pin eq $net) && $left >= $low_x && $right <= $high_x} {
                if {$net ne "*" || ($bottom >= $low_y && $top <= $high_y)} {
                    return 1
                }
            }
        }
        return 0
    }

    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                set box [box_list $sbox]
                if {![overlaps $box $keepout_box]} continue
                set layer [expr {[$sbox isVia] ? "met4" : [[$sbox getTechLayer] getName]}]
                check {[in_opening $openings $layer [$net getName] $box]} \
                    "[$net getName] has a supply shape on $layer in the keep-out at [lmap value $box { microns $value }]"
            }
        }
    }

    # Routed wires and vias on met1 to met4 in the keep-out belong to the serializer's own pin nets.
    set pin_nets {}
    foreach iterm [$serializer getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend pin_nets [[$iterm getNet] getName]
        }
    }
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL" || [$net getName] in $pin_nets} continue
        if {![overlaps [box_list [$wire getBBox]] $keepout_box]} continue
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
                set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
            } else {
                set layers [list [[$shape getTechLayer] getName]]
            }
            set box [box_list [$shape getBox]]
            set inside {}
            foreach layer $layers {
                if {$layer in {met1 met2 met3 met4}} {
                    lappend inside $layer
                }
            }
            if {[llength $inside] && [overlaps $box $keepout_box]} {
                check 0 "[$net getName] has a wire on [lindex $inside 0] in the keep-out at [lmap value $box { microns $value }]"
                break
            }
        }
    }

    # Every point of the keep-out ring is blocked on met1 to met4 but in the openings.
    set step [dbu 2.0]
    foreach layer {met1 met2 met3 met4} {
        set boxes {}
        foreach obstruction [$block getObstructions] {
            set box [$obstruction getBBox]
            if {[[$box getTechLayer] getName] eq $layer} {
                lappend boxes [box_list $box]
            }
        }
        set open 0
        for {set x [expr {$keep_left + $step / 2}]} {$x < $keep_right} {incr x $step} {
            for {set y [expr {$keep_bottom + $step / 2}]} {$y < $keep_top} {incr y $step} {
                set point [list $x $y [expr {$x + 1}] [expr {$y + 1}]]
                if {[overlaps $point $serializer_box] || [in_opening $openings $layer * $point]} continue
                set covered 0
                foreach box $boxes {
                    if {[overlaps $point $box]} {
                        set covered 1
                        break
                    }
                }
                incr open [expr {!$covered}]
            }
        }
        check {$open == 0} "$open points of the keep-out are open to routing on $layer"
    }

    # PINS
    check_pins {
        sample* north {met2}
        lane* south {met4}
        vdda south {met4}
        vssa south {met4}
        vccd1 {west east} {met5}
        vssd1 {west east} {met5}
        * west {met3}
    }
}

if {[llength $failures]} {
    foreach failure $failures {
        puts stderr "FAIL: $failure"
    }
    fail "$level floorplan check: [llength $failures] failures in $::env(DATABASE)"
}
puts "PASS: $level floorplan check of $::env(DATABASE)"
