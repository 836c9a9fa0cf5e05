# The frame builder takes a closed slot straight into its frame registers, and the slot is freed at the edge
# that reads its last record, as the mended frame_builder.sv does. Release 2.0's netlist is changed with
# spare cells and new wires alone:
#
#   next_*             take the frame registers' loads, so the frame is loaded at the take itself
#   scan_take          without the next-frame register's valid: scan_valid & (idle | trailer)
#   phase[0]           goes to the header on scan_take, from its existing inverse
#   sent_free_n        !(phase becomes trailer from a header or a record): a21oi and nand2
#   sent_slot[5:2]     the frame's slot in place of the word pipeline's slot
#   sent_slot[1:0]     decoded again from the frame's slot: nor2, two mux2, nand2 and inv
#
# The old frame registers and the next-frame valid are left without loads. The base is frozen, so its cells are
# found by name, and each is checked for the cell and connection that the change assumes.
uplevel #0 {source flow/spares.tcl}
set block [ord::get_db_block]

proc instance {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        fail "no instance $name in the base"
    }
    return $inst
}

proc pin_net {name pin} {
    set iterm [[instance $name] findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        fail "$name/$pin is not connected in the base"
    }
    return [$iterm getNet]
}

proc net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        fail "no net $name in the base"
    }
    return $net
}

proc expect_driver {net_name inst_name master} {
    set driver [[net $net_name] getFirstOutput]
    if {$driver eq "NULL" || [[$driver getInst] getName] ne $inst_name ||
        [[[$driver getInst] getMaster] getName] ne "sky130_fd_sc_hd__$master"} {
        fail "$net_name is not driven by $inst_name ($master)"
    }
}

proc expect_pin {inst_name pin net_name} {
    if {[[pin_net $inst_name $pin] getName] ne $net_name} {
        fail "$inst_name/$pin is not on $net_name"
    }
}

proc register {pattern} {
    set found [lmap inst [[ord::get_db_block] getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        expr {[string match $pattern $name] && [[$inst getMaster] isSequential] ? $inst : [continue]}
    }]
    if {[llength $found] != 1} {
        fail "expected one register $pattern, found [llength $found]"
    }
    return [lindex $found 0]
}

# BASE NETS
expect_driver _07751_ _19156_ o2bb2a_2
expect_pin _19156_ B1 _05675_
expect_pin _19156_ B2 _07750_
expect_driver net22019 rebuffer22029 inv_2
expect_pin rebuffer22029 A _07751_
expect_driver _11311_ _22653_ a221oi_1
expect_pin _22653_ A2 _05675_
expect_driver _05660_ _17072_ nand2_1
expect_driver _10236_ _21578_ inv_2

# FRAME REGISTERS
# The next-frame registers load the offered slot at the take, which is what the frame registers must now do,
# and they stand beside the slot table's selects. So they become the frame registers: every load of a frame
# register's output but the scan chain moves to its next-frame register, and the old frame registers are left
# without loads.
set fields {slot 6 tag 12 count 6}
set pairs {}
foreach {field width} $fields {
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend pairs [register "u_frame.frame_${field}\\\[$bit\\\]*"] [register "u_frame.next_${field}\\\[$bit\\\]*"]
    }
}
lappend pairs [register "u_frame.frame_overflow*"] [register "u_frame.next_overflow*"]
set moved 0
foreach {frame next} $pairs {
    set next_output [[$next findITerm Q] getNet]
    if {[[$frame findITerm D] getNet] ne $next_output} {
        fail "[$frame getName] does not load from [$next getName]"
    }
    set frame_output [[$frame findITerm Q] getNet]
    foreach iterm [$frame_output getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SCD"} continue
        if {[$iterm getInst] eq $frame} continue
        set load [$iterm getInst]
        eco_connect [$load getName] [[$iterm getMTerm] getName] $next_output
        incr moved
        # A repair buffer that also carries the scan chain on to the next register leaves that scan input on
        # the old frame register, so the chains keep their order.
        if {[[$load getMaster] isSequential]} continue
        foreach output [$load getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            foreach scan [[$output getNet] getITerms] {
                if {[[$scan getMTerm] getName] ne "SCD"} continue
                if {![string match *__buf_* [[$load getMaster] getName]]} {
                    fail "[$load getName] carries a scan input and is no plain buffer"
                }
                eco_connect [[$scan getInst] getName] SCD $frame_output
            }
        }
    }
}
if {$moved != 49} {
    fail "the frame registers drive $moved pins outside the scan chain, not 49"
}
# The old frame registers hold their own value, so the next-frame registers drive no load that is left
# without use.
foreach {frame next} $pairs {
    eco_connect [$frame getName] D [[$frame findITerm Q] getNet]
}

# TAKE AND PHASE
eco_connect _19156_ B1 [net _07750_]
eco_connect _22653_ A2 [net net22019]

# SPARE GROUPS
# The two nearest whole groups to the slot table's release decoder, as a pair, such that every register
# stays within reach of a whole group that is left.
set target [instance _22796_]
set target_x [[$target getBBox] xCenter]
set target_y [[$target getBBox] yCenter]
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
set ranked {}
for {set first 0} {$first < [llength $candidates]} {incr first} {
    for {set second [expr {$first + 1}]} {$second < [llength $candidates]} {incr second} {
        set near [lindex $candidates $first]
        set far [lindex $candidates $second]
        lappend ranked [list [expr {max([lindex $near 3], [lindex $far 3])}] [lindex $near 0] [lindex $far 0] \
            [lindex $near 3] [lindex $far 3]]
    }
}
set chosen {}
foreach pair [lsort -real -index 0 $ranked] {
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

# SLOT BITS 0 AND 2
# Two next-frame registers of the smallest size now drive the frame's far loads, over the slew and load limits
# at ss. Bit 0's read address gates and word pipeline register, 220 um south, take a pair of spare inverters
# halfway. Bit 2 already drives an inverter of its own, whose output a spare inverter turns back for the read
# address buffer and the word pipeline register.
set slot0_register [register "u_frame.next_slot\\\[0\\\]*"]
set slot0_output [[$slot0_register findITerm Q] getNet]
set slot0_inverse [eco_net u_frame.slot0_far_n]
set slot0_far [eco_net u_frame.slot0_far]
eco_connect [spare $near inv_0] A $slot0_output
eco_connect [spare $near inv_0] Y $slot0_inverse
eco_connect [spare $near inv_1] A $slot0_inverse
eco_connect [spare $near inv_1] Y $slot0_far
foreach {gate pin} {_14080_ C_N _21570_ A _21572_ C _21574_ A} {
    expect_pin $gate $pin [$slot0_output getName]
    eco_connect $gate $pin $slot0_far
}
eco_connect [[register "u_frame.token_slot\\\[0\\\]*"] getName] D $slot0_far

set slot2_output [[[register "u_frame.next_slot\\\[2\\\]*"] findITerm Q] getNet]
expect_driver [[pin_net rebuffer21647 Y] getName] rebuffer21647 inv_4
expect_pin rebuffer21647 A [$slot2_output getName]
set slot2_far [eco_net u_frame.slot2_far]
eco_connect [spare $far inv_1] A [pin_net rebuffer21647 Y]
eco_connect [spare $far inv_1] Y $slot2_far
expect_pin load_slew20386 A [$slot2_output getName]
eco_connect load_slew20386 A $slot2_far
eco_connect [[register "u_frame.token_slot\\\[2\\\]*"] getName] D $slot2_far

# SLOT RELEASE
# The release decoder's four gates that took the trailer of the word pipeline take the new release. The phase
# becomes the trailer from the header or a record, so phase[0]'s next value is taken without its idle and
# trailer term, which holds the take and would lengthen the path by the slot table's offer.
expect_pin _22653_ B1 _11298_
expect_pin _22653_ B2 _05657_
expect_pin _22653_ C1 _11310_
set record_end [eco_net u_frame.record_end]
eco_connect [spare $near a21oi] A1 [net _11298_]
eco_connect [spare $near a21oi] A2 [net _05657_]
eco_connect [spare $near a21oi] B1 [net _11310_]
eco_connect [spare $near a21oi] Y $record_end
set sent_free_n [eco_net u_frame.sent_free_n]
eco_connect [spare $near nand2] A $record_end
eco_connect [spare $near nand2] B [net _05660_]
eco_connect [spare $near nand2] Y $sent_free_n
foreach {gate pin} {_22796_ A _22898_ A _22961_ B _23025_ B} {
    expect_pin $gate $pin _10236_
    eco_connect $gate $pin $sent_free_n
}

# Bits 5:2 of the released slot go straight to the decoder's gates of those bits. The frame's slot is held
# in the next-frame registers now.
set frame_slot {}
set token_slot {}
for {set bit 0} {$bit < 6} {incr bit} {
    lappend frame_slot [[[register "u_frame.next_slot\\\[$bit\\\]*"] findITerm Q] getNet]
    lappend token_slot [[[register "u_frame.token_slot\\\[[expr {12 + $bit}]\\\]*"] findITerm Q] getNet]
}
set decoder {_22794_ _22824_ _22849_ _22874_ _22796_ _22898_ _22961_ _23024_}
set moved 0
for {set bit 2} {$bit < 6} {incr bit} {
    foreach iterm [[lindex $token_slot $bit] getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getInst] getName] ni $decoder} continue
        eco_connect [[$iterm getInst] getName] [[$iterm getMTerm] getName] [lindex $frame_slot $bit]
        incr moved
    }
}
if {$moved != 16} {
    fail "the release decoder takes $moved pins of slot bits 5:2, not 16"
}

# Bits 1:0 are decoded again, since their decoded lines also select the word pipeline's read data.
lassign $frame_slot slot0 slot1
set line(00) [eco_net u_frame.sent_slot_line0]
set line(01) [eco_net u_frame.sent_slot_line1]
set line(10) [eco_net u_frame.sent_slot_line2]
set line(11) [eco_net u_frame.sent_slot_line3]
set both_n [eco_net u_frame.sent_slot_line3_n]
eco_connect [spare $near nor2] A $slot0
eco_connect [spare $near nor2] B $slot1
eco_connect [spare $near nor2] Y $line(00)
eco_connect [spare $near mux2] A0 $slot0
eco_connect [spare $near mux2] S $slot1
eco_connect [spare $near mux2] X $line(01)
eco_connect [spare $far mux2] A0 $slot1
eco_connect [spare $far mux2] S $slot0
eco_connect [spare $far mux2] X $line(10)
eco_connect [spare $far nand2] A $slot0
eco_connect [spare $far nand2] B $slot1
eco_connect [spare $far nand2] Y $both_n
eco_connect [spare $far inv_0] A $both_n
eco_connect [spare $far inv_0] Y $line(11)

# A line is named by bits 1 and 0 of the slot it selects, and feeds four gates of the decoder.
foreach {old bits loads} {
    net20740 00 {_22795_ A _22825_ B _22850_ B _22875_ B}
    _06312_ 01 {_22806_ A _22832_ A _22857_ A _22882_ A}
    _06304_ 10 {_22812_ A _22840_ A _22865_ A _22890_ A}
    _06309_ 11 {_22818_ A _22843_ B _22868_ B _22895_ A}
} {
    foreach {gate pin} $loads {
        expect_pin $gate $pin $old
        eco_connect $gate $pin $line($bits)
    }
}
