source scripts/checks.tcl

read_db [required_file $::env(DATABASE)]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set fault $::env(FAULT)
set expected {}                      ;# what the check must say about each planted fault

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc drop_wire {net} {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# Extraction refuses a routed layout with open nets, so a copy whose connections change loses all its signal
# routing and is timed from placement estimates.
proc drop_all_wires {} {
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            drop_wire $net
        }
    }
}

proc route_segment {net layer x1 y1 x2 y2} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        set wire [odb::dbWire_create $net]
    }
    set encoder [odb::new_dbWireEncoder]
    $encoder append $wire
    $encoder newPath [[ord::get_db_tech] findLayer $layer] ROUTED
    $encoder addPoint $x1 $y1
    $encoder addPoint $x2 $y2
    $encoder end
}

# Delay cells in series from one net to another, placed on one spot.
proc delay_chain {from to count prefix x y} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__dlygate4sd3_1]
    set previous $from
    for {set index 1} {$index <= $count} {incr index} {
        set cell [odb::dbInst_create $block $master ${prefix}_cell_$index]
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        [$cell findITerm A] connect $previous
        set previous [expr {$index < $count ? [odb::dbNet_create $block ${prefix}_$index] : $to}]
        [$cell findITerm X] connect $previous
    }
}

switch $fault {
    timing {
        # DELAY CHAIN ON A PARTITION OUTPUT
        # Twelve delay cells between the hit_valid register and its port make the hit bus miss the merge.
        drop_all_wires
        set port_net [[$block findBTerm hit_valid] getNet]
        set driver [driver_of $port_net]
        lassign [[$driver getInst] getLocation] x y
        $driver disconnect
        set start [odb::dbNet_create $block planted_delay_0]
        $driver connect $start
        delay_chain $start $port_net 12 planted_delay $x $y
        global_connect
        lappend expected "setup at ss across u_quadrant"
    }
    gate_enable {
        # DELAY CHAIN AND OPEN INPUT ON CLOCK GATE ENABLES
        # Twelve delay cells before the enable of the first gate by name make it miss setup, and the enable of
        # the second is left on a net without a driver.
        source scripts/clock_gates.tcl
        drop_all_wires
        set gates [clock_gates $block]
        if {[llength $gates] < 2} {
            fail_now "[llength $gates] clock gates in [$block getName], two are needed"
        }
        lassign $gates delayed open
        set pin [$delayed findITerm GATE]
        set net [$pin getNet]
        lassign [$delayed getLocation] x y
        set end [odb::dbNet_create $block planted_enable_delay_end]
        $pin disconnect
        $pin connect $end
        delay_chain $net $end 12 planted_enable_delay $x $y
        lappend expected "setup slack"
        lappend expected "at [plain_name $delayed]/GATE at ss"
        set pin [$open findITerm GATE]
        $pin disconnect
        $pin connect [odb::dbNet_create $block planted_enable_open]
        global_connect
        lappend expected "[plain_name $open]/GATE is untimed for setup at ss"
    }
    keepout {
        set serializer [$block findInst u_serializer]
        lassign [box_list [$serializer getBBox]] left bottom right top
        set middle [expr {($left + $right) / 2}]

        # CELL ABOVE THE SERIALIZER
        set cell ""
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getType] eq "CORE" && [[$inst getMaster] getName] ne "sky130_fd_sc_hd__conb_1"} {
                set cell $inst
                break
            }
        }
        $cell setLocation $middle [expr {$top + [dbu 10.88]}]
        lappend expected "cell [$cell getName]"

        # STRAP ACROSS THE WEST KEEP-OUT
        set wire [odb::dbSWire_create [$block findNet vccd1] ROUTED]
        odb::dbSBox_create $wire [$tech findLayer met4] [expr {$left - [dbu 20]}] $bottom [expr {$left - [dbu 18.4]}] $top STRIPE
        lappend expected "vccd1 has a supply shape on met4 in the keep-out"

        # FOREIGN NET ON MET3 OVER THE NORTH KEEP-OUT
        set clock_net [[$serializer findITerm clk] getNet]
        foreach net [$block getNets] {
            if {[$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] == 2 && $net ne $clock_net} {
                set foreign $net
                break
            }
        }
        set y [expr {$top + [dbu 12.34]}]
        route_segment $foreign met3 [expr {$left - [dbu 30]}] $y [expr {$right + [dbu 30]}] $y
        lappend expected "net [$foreign getName] is routed on met3 in the keep-out"

        # SERIALIZER NET OUTSIDE ITS COLUMN
        set data [[$serializer findITerm {data[0]}] getNet]
        set x [expr {$middle + [dbu 40.25]}]
        route_segment $data met2 $x [expr {$top + [dbu 2]}] $x [expr {$top + [dbu 24]}]
        lappend expected "serializer net outside its pin's column [$data getName] is routed on met2"
    }
    ir {
        # STRAPS TAKEN OUT
        # Only the westmost met4 strap, the north end of its pin and its via stacks stay, so every met1 rail
        # carries its row's current across the whole partition, and the strap the whole current along it.
        set net [$block findNet vccd1]
        set stacks {}
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia] || [[$sbox getTechLayer] getName] in {met2 met3 met4}} {
                    lappend stacks [list [$sbox xMin] $sbox]
                }
            }
        }
        set first [lindex [lsort -integer -index 0 $stacks] 0 0]
        set removed 0
        foreach entry $stacks {
            lassign $entry x sbox
            if {$x > $first + [dbu 5]} {
                odb::dbSBox_destroy $sbox
                incr removed
            }
        }
        foreach bterm [$net getBTerms] {
            set kept {}
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    if {[$box xMin] <= $first + [dbu 5]} {
                        lappend kept [list [$box getTechLayer] {*}[box_list $box]]
                    }
                }
                odb::dbBPin_destroy $bpin
            }
            # The pin keeps 10 um at the strap's north end, so the strap carries the whole current.
            set kept [lrange [lsort -integer -decreasing -index 4 $kept] 0 0]
            if {[llength $kept]} {
                lassign [lindex $kept 0] layer left bottom right top
                set bpin [odb::dbBPin_create $bterm]
                odb::dbBox_create $bpin $layer $left [expr {max($bottom, $top - [dbu 10])}] $right $top
                $bpin setPlacementStatus FIRM
            }
        }
        puts "planted: $removed of [llength $stacks] vccd1 strap and via shapes removed, with their pins"
        lappend expected "vccd1:"
    }
    clock {
        # SLOW CLOCK LEAF
        # The clock buffer with the most registers becomes a weak delay buffer.
        set leaf ""
        set most 0
        foreach inst [$block getInsts] {
            if {![regexp {__clkbuf_[0-9]+$} [[$inst getMaster] getName]]} continue
            set sinks [llength [lmap iterm [[[$inst findITerm X] getNet] getITerms] {
                expr {[[$iterm getMTerm] getName] eq "CLK" ? $iterm : [continue]}
            }]]
            if {$sinks > $most} {
                set leaf $inst
                set most $sinks
            }
        }
        $leaf swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__clkdlybuf4s50_1]
        puts "planted: [$leaf getName], which clocks $most registers, is now a delay buffer"
        lappend expected "clk registers of [$block getName] at ss reach from"
    }
    utilization {
        # OVERFULL PARTITION
        set buffer [[ord::get_db] findMaster sky130_fd_sc_hd__buf_16]
        for {set index 0} {$index < 3000} {incr index} {
            odb::dbInst_create $block $buffer planted_buffer_$index
        }
        lappend expected "partition utilization"
    }
    channel {
        # WIDE CHANNEL
        set quadrant [$block findInst u_quadrant3]
        lassign [$quadrant getLocation] x y
        $quadrant setPlacementStatus PLACED
        $quadrant setLocation [expr {$x + [dbu 5.06]}] $y
        $quadrant setPlacementStatus FIRM
        lappend expected "channel between u_quadrant2 and u_quadrant3"
    }
    serializer {
        # HOLD DELAY TAKEN OUT
        # The serializer pin is wired straight to the launch register, past the delay cells of hold repair.
        drop_all_wires
        set pin_name {data[21]}
        set pin [[$block findInst u_serializer] findITerm $pin_name]
        set net [$pin getNet]
        for {set depth 0} {$depth < 16} {incr depth} {
            set driver [driver_of $net]
            if {$driver eq "NULL"} {
                fail_now "no register drives u_serializer/$pin_name"
            }
            if {[[$driver getInst] findITerm CLK] ne "NULL"} break
            set net [[[$driver getInst] findITerm A] getNet]
        }
        $pin disconnect
        $pin connect $net
        lappend expected "hold slack"
        lappend expected "at u_serializer/$pin_name at ff"
        lappend expected "worst hold slack at ff"

        # DELAY CHAIN ON ANOTHER DATA PIN
        # Twelve delay cells before one pin make it miss setup at ss, while it still meets setup at ff.
        set pin [[$block findInst u_serializer] findITerm {data[3]}]
        set net [$pin getNet]
        lassign [[[driver_of $net] getInst] getLocation] x y
        set end [odb::dbNet_create $block planted_serializer_delay_end]
        $pin disconnect
        $pin connect $end
        delay_chain $net $end 12 planted_serializer_delay $x $y
        global_connect
        lappend expected "setup slack"
        lappend expected "at u_serializer/data\[3\] at ss"
        lappend expected "worst setup slack at ss"
    }
    sram_slew {
        # FAR DRIVER ON AN EVENT SRAM ADDRESS PIN
        # The register that drives one read address pin of an event SRAM is moved 1.5 mm away from it.
        drop_all_wires
        set macro [$block findInst {u_event\[1\].u_wrapper.u_sram}]
        if {$macro eq "NULL"} {
            fail_now "no instance u_event\[1\].u_wrapper.u_sram"
        }
        set pin [$macro findITerm {addr1[0]}]
        set driver [[driver_of [$pin getNet]] getInst]
        lassign [$macro getLocation] x y
        set die_middle [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
        set x [expr {$x < $die_middle ? $x + [dbu 1500] : $x - [dbu 1500]}]
        $driver setLocation $x [lindex [$driver getLocation] 1]
        puts "planted: [$driver getName] moved to x = [microns $x] um"
        lappend expected "[$macro getName]/addr1\[0\] slew"

        # OPEN COEFFICIENT DATA PIN
        set macro [$block findInst u_coef_lo.u_sram]
        [$macro findITerm {din0[5]}] disconnect
        lappend expected "u_coef_lo.u_sram/din0\[5\] is not connected"
    }
    spares {
        # The flow sets the spares and their tie nets dont_touch, which also stops these edits.
        set groups {}
        foreach inst [$block getInsts] {
            if {![string match spare_* [$inst getName]]} continue
            $inst setDoNotTouch 0
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL"} {
                    [$iterm getNet] setDoNotTouch 0
                }
            }
            if {[regexp {^spare_([0-9]+)_tie$} [$inst getName] -> group]} {
                lappend groups $group
            }
        }
        set groups [lsort $groups]
        if {[llength $groups] < 3} {
            fail_now "[llength $groups] spare groups in [$block getName], too few for the faults"
        }

        # INCOMPLETE GROUP
        set missing [lindex $groups 0]
        odb::dbInst_destroy [$block findInst spare_${missing}_nand2]
        lappend expected "spare group $missing lacks its nand2"

        # SPARE INPUT ON A REGISTER OUTPUT
        set registers [lmap inst [$block getInsts] {
            expr {[regexp {__sdf} [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]] ? $inst : [continue]}
        }]
        set net [[[lindex $registers 0] findITerm Q] getNet]
        set input [[$block findInst spare_[lindex $groups 1]_xor2] findITerm A]
        $input disconnect
        $input connect $net
        lappend expected "spare_[lindex $groups 1]_xor2/A is connected to [$net getName], not to its group's tie cell"

        # REGISTER FAR FROM EVERY GROUP
        # The register goes to the point of the die farthest from every complete group.
        set centres {}
        foreach group [lrange $groups 1 end] {
            set cells [lmap inst [$block getInsts] { expr {[string match spare_${group}_* [$inst getName]] ? [$inst getBBox] : [continue]} }]
            set x [expr {([tcl::mathop::+ {*}[lmap box $cells { $box xCenter }]]) / [llength $cells]}]
            set y [expr {([tcl::mathop::+ {*}[lmap box $cells { $box yCenter }]]) / [llength $cells]}]
            lappend centres [list $x $y]
        }
        set die [$block getDieArea]
        set step [dbu 10]
        set farthest {0 0 0}
        for {set x [$die xMin]} {$x <= [$die xMax]} {incr x $step} {
            for {set y [$die yMin]} {$y <= [$die yMax]} {incr y $step} {
                set nearest Inf
                foreach centre $centres {
                    set nearest [expr {min($nearest, hypot($x - [lindex $centre 0], $y - [lindex $centre 1]))}]
                }
                if {$nearest > [lindex $farthest 0]} {
                    set farthest [list $nearest $x $y]
                }
            }
        }
        lassign $farthest distance x y
        if {$distance < [dbu 200]} {
            fail_now "no point of the die lies 200 um from every complete spare group"
        }
        set register [lindex $registers end]
        $register setLocation $x $y
        puts [format "planted: %s moved to %.1f %.1f um, %.1f um from every complete spare group" [$register getName] \
            [microns $x] [microns $y] [expr {$distance / [dbu 1]}]]
        lappend expected "register [$register getName] lies"
    }
    spares_used {
        # GROUPS IN USE AROUND ONE REGISTER
        # The register with the fewest complete groups within 150 um gets the inverter pairs of those groups in
        # series on its output, as a metal-only fix would use them, so that no complete group is left in reach.
        set reach [dbu 150]
        set centres [dict create]
        foreach inst [$block getInsts] {
            if {![regexp {^spare_([0-9]+)_} [$inst getName] -> group]} continue
            set box [$inst getBBox]
            dict lappend centres $group [list [$box xCenter] [$box yCenter]]
        }
        dict for {group places} $centres {
            set count [llength $places]
            dict set centres $group [list [expr {[tcl::mathop::+ {*}[lmap place $places { lindex $place 0 }]] / $count}] \
                [expr {[tcl::mathop::+ {*}[lmap place $places { lindex $place 1 }]] / $count}]]
        }
        set chosen ""
        foreach inst [$block getInsts] {
            if {![regexp {__sdf} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
            set output [$inst findITerm Q]
            if {$output eq "NULL" || [$output getNet] eq "NULL" || [llength [[$output getNet] getITerms]] < 2} continue
            set box [$inst getBBox]
            set near {}
            dict for {group centre} $centres {
                if {hypot([$box xCenter] - [lindex $centre 0], [$box yCenter] - [lindex $centre 1]) <= $reach} {
                    lappend near $group
                }
            }
            if {[llength $near] && ($chosen eq "" || [llength $near] < [llength [lindex $chosen 1]])} {
                set chosen [list $inst $near]
            }
        }
        if {$chosen eq ""} {
            fail_now "no register of [$block getName] lies within 150 um of a spare group"
        }
        lassign $chosen register near

        set net [[$register findITerm Q] getNet]
        set loads [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [continue] : $iterm} }]
        foreach group $near {
            foreach cell {inv_0 inv_1} {
                set inst [$block findInst spare_${group}_$cell]
                set input [$inst findITerm A]
                $inst setDoNotTouch 0
                [$input getNet] setDoNotTouch 0
                $input disconnect
                $input connect $net
                set net [odb::dbNet_create $block planted_spare_${group}_$cell]
                [$inst findITerm Y] connect $net
                lappend expected "in use: spare_${group}_$cell (group $group, $cell)"
            }
            lappend expected "incomplete: group $group, in use inv_0, inv_1"
        }
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $net
        }
        puts "planted: [$register getName] drives the inverter pairs of groups [join $near {, }] in series"
        lappend expected "register [$register getName] lies"
        lappend expected "over 150 um from every complete spare group, the farthest"
    }
    cell_kinds {
        set master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2]
        lassign [[lindex [$block getInsts] 0] getLocation] x y

        # BUFFER OF NO KIND
        set stray [odb::dbInst_create $block $master planted_stray]
        $stray setLocation $x $y
        $stray setPlacementStatus PLACED
        lappend expected "cell planted_stray (sky130_fd_sc_hd__buf_2) is of no kind"

        # HOLD CELLS ON A CLOCK NET
        # A buffer named as hold repair names its cells, loading the clk port, is a hold cell and a clock buffer.
        # Two of them count twice more than the stray buffer counts less, so the sum breaks too.
        foreach name {hold999998 hold999999} {
            set hold [odb::dbInst_create $block $master $name]
            $hold setLocation $x $y
            $hold setPlacementStatus PLACED
            [$hold findITerm A] connect [[$block findBTerm clk] getNet]
            [$hold findITerm X] connect [odb::dbNet_create $block planted_${name}_clock]
            lappend expected "cell $name (sky130_fd_sc_hd__buf_2) as clock, hold is counted more than once"
        }
        lappend expected "the kinds add up to"
    }
    default {
        fail_now "unknown fault $fault"
    }
}

write_db $::env(OUTPUT)
set channel [open $::env(OUTPUT).expected w]
puts $channel [join $expected \n]
close $channel
puts "planted: $fault fault in $::env(OUTPUT)"
