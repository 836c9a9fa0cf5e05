# A CLOSE_DELAY write below 12 stores 12. The register file's write data for bits 3 to 0 of the register pass
# through a clamp made of spare cells, and the base layers, met4, met5, via3 and via4 stay as they are.
#
#   below    = !(w5 | w4 | w3 & w2)           nor2, inv, a21oi
#   below_n  = !below                         inv
#   d3 = w3 | below = mux2(w3, below; below)  mux2
#   d2 = w2 | below = mux2(w2, below; below)  mux2
#   d1 = w1 & !below = !nand2(w1, below_n)    nand2, inv
#   d0 = w0 & !below = nor2(!w0, below)       inv, nor2
set ::routing_layers {met1 met3}
set ::held_layers {met4 via3 met5 via4}
uplevel #0 {source flow/spares.tcl}
set block [ord::get_db_block]

# WRITE DATA
# Each bit's register takes its D pin from a two-way select of its own output and the write data. The write
# data net of a bit is the input of that cell that neither the register nor both enables drive.
proc pin_nets {inst} {
    set nets [dict create]
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    return $nets
}

set selects {}
set outputs {}
for {set bit 0} {$bit < 6} {incr bit} {
    set found [lmap inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        expr {[string match "u_regs.close_delay\\\[$bit\\\]*" $name] && [[$inst getMaster] isSequential] ? $inst : [continue]}
    }]
    if {[llength $found] != 1} {
        fail "expected one register u_regs.close_delay\[$bit\], found [llength $found]"
    }
    set register [lindex $found 0]
    set select [[[[$register findITerm D] getNet] getFirstOutput] getInst]
    lappend selects $select
    lappend outputs [[$register findITerm Q] getNet]
}
set enables [dict values [pin_nets [lindex $selects 0]]]
foreach select [lrange $selects 1 end] {
    set enables [lmap net $enables { expr {$net in [dict values [pin_nets $select]] ? $net : [continue]} }]
}
if {[llength $enables] != 2} {
    fail "the close_delay registers' selects share [llength $enables] nets, not the two enables"
}

# A data net belongs to the buffer tree of u_ring_node.access_data[bit]. The clamp reads each bit from the
# first net of that tree, from the select upwards, that has no wire on a held layer.
proc tree_root {net} {
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {__(buf|clkbuf|dlygate|dlymetal)[a-z0-9]*_[0-9]+$} [[[$driver getInst] getMaster] getName]]} {
            return $net
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

proc clear_of_held {net} {
    while {[llength [lmap layer [wire_layers $net] { expr {$layer in $::held_layers ? $layer : [continue]} }]]} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {__(buf|clkbuf|dlygate|dlymetal)[a-z0-9]*_[0-9]+$} [[[$driver getInst] getMaster] getName]]} {
            fail "no net of [$net getName]'s tree is clear of the held layers"
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $net
}

set data {}
set data_pins {}
for {set bit 0} {$bit < 6} {incr bit} {
    set select [lindex $selects $bit]
    set candidates {}
    dict for {pin net} [pin_nets $select] {
        if {$net ni $enables && $net ne [lindex $outputs $bit]} {
            lappend candidates $pin $net
        }
    }
    if {[llength $candidates] != 2} {
        fail "[$select getName] has [expr {[llength $candidates] / 2}] write data inputs"
    }
    lassign $candidates pin net
    set root [string map {\\ {}} [[tree_root $net] getName]]
    if {$root ne "u_ring_node.access_data\[$bit\]"} {
        fail "bit $bit of CLOSE_DELAY is written from $root"
    }
    lappend data_pins [list [$select getName] $pin]
    lappend data [clear_of_held $net]
    puts "eco: bit $bit written by [$select getName]/$pin from [[lindex $data end] getName]"
}
lassign $data w0 w1 w2 w3 w4 w5

# SPARE GROUPS
# The two nearest whole groups, as a pair, such that every register stays within reach of a whole group
# that is left.
set sum_x 0
set sum_y 0
foreach select [lrange $selects 0 3] {
    incr sum_x [[$select getBBox] xCenter]
    incr sum_y [[$select getBBox] yCenter]
}
set target_x [expr {$sum_x / 4.0}]
set target_y [expr {$sum_y / 4.0}]

set members [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^spare_([0-9]+)_} [$inst getName] -> group]} {
        dict lappend members $group $inst
    }
}
set whole {}
dict for {group cells} $members {
    if {[llength $cells] != [dict size $::spare_mix] || [llength [lmap inst $cells { expr {[spare_used $inst] ? $inst : [continue]} }]]} {
        continue
    }
    set x [expr {[tcl::mathop::+ {*}[lmap inst $cells { [$inst getBBox] xCenter }]] / double([llength $cells])}]
    set y [expr {[tcl::mathop::+ {*}[lmap inst $cells { [$inst getBBox] yCenter }]] / double([llength $cells])}]
    lappend whole [list $group $x $y [expr {hypot($x - $target_x, $y - $target_y) / [dbu 1.0]}]]
}
set whole [lsort -real -index 3 $whole]
# The three nearest whole groups of each register serve every pair that is left out.
set nearest_groups {}
foreach place [register_places] {
    lassign $place x y
    set distances [lmap entry $whole { list [lindex $entry 0] [expr {hypot($x - [lindex $entry 1], $y - [lindex $entry 2])}] }]
    lappend nearest_groups [lrange [lsort -real -index 1 $distances] 0 2]
}

proc worst_reach {nearest_groups left_out} {
    set worst 0.0
    foreach groups $nearest_groups {
        foreach entry $groups {
            if {[lindex $entry 0] ni $left_out} {
                set worst [expr {max($worst, [lindex $entry 1])}]
                break
            }
        }
    }
    return [expr {$worst / [dbu 1.0]}]
}

set candidates [lrange $whole 0 9]
set pairs {}
for {set first 0} {$first < [llength $candidates]} {incr first} {
    for {set second [expr {$first + 1}]} {$second < [llength $candidates]} {incr second} {
        set near [lindex $candidates $first]
        set far [lindex $candidates $second]
        lappend pairs [list [expr {max([lindex $near 3], [lindex $far 3])}] [lindex $near 0] [lindex $far 0] \
            [lindex $near 3] [lindex $far 3]]
    }
}
set chosen {}
foreach pair [lsort -real -index 0 $pairs] {
    lassign $pair -> near far near_distance far_distance
    set reach [worst_reach $nearest_groups [list $near $far]]
    puts [format "eco: groups %s and %s at %.1f and %.1f um, farthest register %.1f um from a whole group left" \
        $near $far $near_distance $far_distance $reach]
    if {$reach <= $::spare_reach} {
        set chosen [list $near $far]
        break
    }
}
if {![llength $chosen]} {
    fail "no pair of the ten nearest spare groups leaves every register within $::spare_reach um of a whole group"
}
lassign $chosen near far
proc spare {group cell} {
    return [spare_group_name $group $cell]
}

# CLAMP
set upper_n [eco_net u_regs.close_delay_clamp_upper_n]
set upper [eco_net u_regs.close_delay_clamp_upper]
set below [eco_net u_regs.close_delay_clamp_below]
set below_n [eco_net u_regs.close_delay_clamp_below_n]
set bit1_n [eco_net u_regs.close_delay_clamp_bit1_n]
set bit0_n [eco_net u_regs.close_delay_clamp_bit0_n]
for {set bit 0} {$bit < 4} {incr bit} {
    set clamped($bit) [eco_net u_regs.close_delay_clamp_data$bit]
}

eco_connect [spare $near nor2] A $w5
eco_connect [spare $near nor2] B $w4
eco_connect [spare $near nor2] Y $upper_n
eco_connect [spare $near inv_0] A $upper_n
eco_connect [spare $near inv_0] Y $upper
eco_connect [spare $near a21oi] A1 $w3
eco_connect [spare $near a21oi] A2 $w2
eco_connect [spare $near a21oi] B1 $upper
eco_connect [spare $near a21oi] Y $below
eco_connect [spare $near inv_1] A $below
eco_connect [spare $near inv_1] Y $below_n

eco_connect [spare $near mux2] A0 $w3
eco_connect [spare $near mux2] A1 $below
eco_connect [spare $near mux2] S $below
eco_connect [spare $near mux2] X $clamped(3)
eco_connect [spare $far mux2] A0 $w2
eco_connect [spare $far mux2] A1 $below
eco_connect [spare $far mux2] S $below
eco_connect [spare $far mux2] X $clamped(2)
eco_connect [spare $far nand2] A $w1
eco_connect [spare $far nand2] B $below_n
eco_connect [spare $far nand2] Y $bit1_n
eco_connect [spare $far inv_0] A $bit1_n
eco_connect [spare $far inv_0] Y $clamped(1)
eco_connect [spare $far inv_1] A $w0
eco_connect [spare $far inv_1] Y $bit0_n
eco_connect [spare $far nor2] A $bit0_n
eco_connect [spare $far nor2] B $below
eco_connect [spare $far nor2] Y $clamped(0)

# REGISTER INPUTS
for {set bit 0} {$bit < 4} {incr bit} {
    eco_connect {*}[lindex $data_pins $bit] $clamped($bit)
}
