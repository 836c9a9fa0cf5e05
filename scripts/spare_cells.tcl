source scripts/checks.tcl

set reach 150.0                      ;# um from every register to the centre of a complete group
set mix {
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

read_db [required_file $::env(DATABASE)]
read_corner_libraries ss 0
set block [ord::get_db_block]
set level [$block getName]

proc signal_iterms {inst} {
    set iterms {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend iterms $iterm
        }
    }
    return $iterms
}

# Pins on a net other than the given instances' own.
proc foreign_pins {net insts} {
    set found [lmap bterm [$net getBTerms] { $bterm getName }]
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] ni $insts} {
            lappend found [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
    }
    return $found
}

# GROUPS
set groups [dict create]
set spares 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    incr spares
    if {![regexp {^spare_([0-9]{2,})_([a-z0-9_]+)$} $name -> group cell] || ![dict exists $mix $cell]} {
        check 0 "spare $name names no group and cell of the mix"
        continue
    }
    dict set groups $group $cell $inst
}
check {$spares > 0} "no spare cells in $level"

# MIX, USE AND CONNECTIONS
# A spare is in use once its output drives a pin other than its own, and a tie cell once its nets reach a pin
# outside its group. A metal-only fix uses spares, so use alone is no fault, but its group is no longer
# complete. An unused spare keeps every input on its group's tie cell, low but for the reset.
set complete {}
set incomplete {}
set used {}
foreach group [lsort [dict keys $groups]] {
    set cells [dict get $groups $group]
    set missing {}
    foreach {cell master} $mix {
        if {![dict exists $cells $cell]} {
            check 0 "spare group $group lacks its $cell"
            lappend missing $cell
        } elseif {[[[dict get $cells $cell] getMaster] getName] ne $master} {
            check 0 "spare_${group}_$cell is [[[dict get $cells $cell] getMaster] getName], not $master"
            lappend missing $cell
        }
    }
    set members [dict values $cells]

    set in_use {}
    dict for {cell inst} $cells {
        set own [expr {$cell eq "tie" ? $members : [list $inst]}]
        foreach iterm [signal_iterms $inst] {
            set net [$iterm getNet]
            if {![$iterm isOutputSignal] || $net eq "NULL" || ![llength [foreign_pins $net $own]]} continue
            lappend in_use $cell
            lappend used [list [$inst getName] $group $cell [$net getName] [join [lrange [foreign_pins $net $own] 0 2] {, }]]
        }
    }
    set in_use [lsort -unique $in_use]

    set low NULL
    set high NULL
    if {[dict exists $cells tie]} {
        foreach {pin kind} {LO low HI high} {
            set iterm [[dict get $cells tie] findITerm $pin]
            if {$iterm ne "NULL"} {
                set $kind [$iterm getNet]
            }
        }
    }
    dict for {cell inst} $cells {
        if {$cell eq "tie"} continue
        foreach iterm [signal_iterms $inst] {
            if {[$iterm isOutputSignal]} continue
            set pin [$inst getName]/[[$iterm getMTerm] getName]
            set net [$iterm getNet]
            set wanted [expr {[[$iterm getMTerm] getName] eq "RESET_B" ? $high : $low}]
            if {$net eq "NULL"} {
                check 0 "$pin is open"
            } elseif {$cell ni $in_use && $net ne $wanted} {
                check 0 "$pin is connected to [$net getName], not to its group's tie cell"
            }
        }
    }

    if {![llength $missing] && ![llength $in_use]} {
        set sum_x 0
        set sum_y 0
        foreach inst $members {
            set box [$inst getBBox]
            incr sum_x [$box xCenter]
            incr sum_y [$box yCenter]
        }
        lappend complete [list $group [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
    } else {
        set reasons {}
        if {[llength $missing]} {
            lappend reasons "lacks [join $missing {, }]"
        }
        if {[llength $in_use]} {
            lappend reasons "in use [join $in_use {, }]"
        }
        lappend incomplete [list $group [join $reasons {; }]]
    }
}

# REACH
# Registers are the standard cells with a sequential function, a spare register in use among them. Macros
# and partitions are not loaded, so they are no registers here. Registers within reach of fewer than two
# complete groups are counted, not judged, because a fix that uses their one group leaves them out of reach.
set dbu_per_micron [dbu 1.0]
set used_names [lsort -unique [lmap entry $used { lindex $entry 0 }]]
set worst [list 0.0 none]
set far {}
set registers 0
set fewer_than_two 0
foreach cell [all_registers] {
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] isBlock]} continue
    if {[string match spare_* [$inst getName]] && [$inst getName] ni $used_names} continue
    incr registers
    set box [$inst getBBox]
    set nearest Inf
    set nearest_group none
    set within 0
    foreach entry $complete {
        lassign $entry group x y
        set distance [expr {hypot([$box xCenter] - $x, [$box yCenter] - $y) / $dbu_per_micron}]
        if {$distance < $nearest} {
            set nearest $distance
            set nearest_group $group
        }
        if {$distance <= $reach} {
            incr within
        }
    }
    if {$within < 2} {
        incr fewer_than_two
    }
    if {$nearest > [lindex $worst 0]} {
        set worst [list $nearest [$inst getName] $nearest_group]
    }
    if {$nearest > $reach} {
        lappend far [list $nearest [$inst getName] $nearest_group]
    }
}
check {$registers > 0} "no registers in $level"
check {[llength $complete] > 0} "no complete spare group in $level"
if {![llength $complete]} {
    set far {}
}
set far [lsort -real -decreasing -index 0 $far]
if {[llength $far]} {
    lassign [lindex $far 0] distance name group
    check 0 [format "%d %s over %.0f um from every complete spare group, the farthest %s at %.1f um" [llength $far] \
        [expr {[llength $far] == 1 ? "register lies" : "registers lie"}] $reach $name $distance]
}
foreach entry $far {
    lassign $entry distance name group
    check 0 [format "register %s lies %.1f um from the nearest complete spare group (%s), over %.0f um" $name $distance $group $reach]
}

# SUMMARY
set placed 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    incr placed
}
lassign $worst distance register
set lines [list \
    "database $::env(DATABASE)" \
    "groups [dict size $groups], complete [llength $complete], incomplete [llength $incomplete]" \
    "spare cells $spares, in use [llength $used_names]" \
    "placed cells $placed" \
    [format "spare share %.2f%%" [expr {100.0 * $spares / max($placed, 1)}]] \
    [format "registers %d, farthest %.1f um from a complete group: %s" $registers $distance $register] \
    "reach limit $reach um, registers beyond it [llength $far]" \
    "registers within $reach um of fewer than two complete groups $fewer_than_two"]
foreach entry $used {
    lappend lines [format "in use: %s (group %s, %s) drives %s, to %s" {*}$entry]
}
foreach entry $incomplete {
    lappend lines [format "incomplete: group %s, %s" {*}$entry]
}
set report [open $::env(REPORT) w]
puts $report "level $level"
foreach line $lines {
    puts "spare cells: $line"
    puts $report $line
}
foreach entry $far {
    puts $report [format "beyond reach: %s %.1f um from group %s" [lindex $entry 1] [lindex $entry 0] [lindex $entry 2]]
}
puts $report ""
puts $report [format "%-6s %5s %10s %10s" group cells x_um y_um]
foreach group [lsort [dict keys $groups]] {
    set entry [lsearch -inline -index 0 $complete $group]
    set place [expr {$entry eq "" ? {incomplete -} : [list [format %.1f [microns [lindex $entry 1]]] [format %.1f [microns [lindex $entry 2]]]]}]
    puts $report [format "%-6s %5d %10s %10s" $group [dict size [dict get $groups $group]] {*}$place]
}
close $report

finish "spare cells of $level"
