source scripts/checks.tcl

read_db [required_file $::env(DATABASE)]
set block [ord::get_db_block]
set level [$block getName]

# MASTERS AND NAMES
# Repair and port buffers are known by the names that the resizer gives them, hold cells by the name that hold
# repair gives them. Logic keeps the names of synthesis (_123_, or a path with its registers' names), or the
# resizer's remap prefix where repair rebuilt a gate.
set clock_ports {clk ring_clk}
set buffer_pattern {__(buf|inv|clkbuf|clkinv|clkdlybuf|dlybuf|dlygate|dlymetal|bufbuf|bufinv)[a-z0-9]*_[0-9]+$}
set register_pattern {__(sedf|sdf|edf|df)[a-z]*_[0-9]+$}
set latch_pattern {__dl[xr][a-z]*_[0-9]+$}
set clock_gate_pattern {__s?dlclkp_[0-9]+$}
set lockup_pattern {__dlxtn_[0-9]+$}
set physical_pattern {__(fill|tap|decap|lpflow_decapkapwr)[a-z0-9]*_[0-9]+$}
set repair_prefixes {rebuffer load_slew max_cap antbuf antload}
set port_prefixes {input output}
set logic_pattern {^_[0-9]+_$|[.$]}

# kind, label
set kinds {
    spare     "spare cells"
    gate      "clock gates"
    clock     "clock buffers and inverters"
    repair    "repair buffers"
    port      "port buffers"
    hold      "hold cells"
    lockup    "lockup latches"
    register  "registers"
    diode     "antenna diodes"
    logic     "other logic"
}

proc numbered {name prefixes} {
    return [regexp "^([join $prefixes |])\[0-9\]+\$" $name]
}

# CLOCK NETWORKS
# Buffers and inverters reached from a clock port through buffers, inverters and clock gates
set clock_cells [dict create]
set nets {}
foreach port $clock_ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        fail_now "no clock port $port in $level"
    }
    lappend nets [$bterm getNet]
}
while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp $clock_gate_pattern $master]} {
            if {[[$iterm getMTerm] getName] ne "CLK"} continue
        } elseif {[regexp $buffer_pattern $master]} {
            if {[dict exists $clock_cells [$inst getName]]} continue
            dict set clock_cells [$inst getName] 1
        } else {
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend nets [$output getNet]
            }
        }
    }
}

# KINDS
# Each kind is tested on its own, so a cell of two kinds is counted twice and breaks the sum.
set counts [dict create]
foreach {kind label} $kinds {
    dict set counts $kind 0
}
set prefixes [dict create]
set placed 0
set physical 0
set macros 0
set unclassified {}
set doubled {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell [$master getName]
    set name [$inst getName]
    if {[$master isBlock]} {
        incr macros
        continue
    }
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [regexp $physical_pattern $cell]} {
        incr physical
        continue
    }
    incr placed

    set spare [regexp {^spare_[0-9]+_} $name]
    set clock [dict exists $clock_cells $name]
    set sequential [expr {[regexp $register_pattern $cell] || [regexp $latch_pattern $cell] || [regexp $clock_gate_pattern $cell]}]
    set diode [expr {[$master getType] eq "CORE_ANTENNACELL"}]
    set found {}
    if {$spare} {
        lappend found spare
    }
    if {!$spare && [regexp $clock_gate_pattern $cell]} {
        lappend found gate
    }
    if {!$spare && $clock} {
        lappend found clock
    }
    if {[numbered $name $repair_prefixes]} {
        lappend found repair
        regexp {^[a-z_]+} $name prefix
        dict incr prefixes $prefix
    }
    if {[numbered $name $port_prefixes]} {
        lappend found port
    }
    if {[numbered $name hold]} {
        lappend found hold
    }
    if {[regexp $lockup_pattern $cell] && [string match scan_lockup_* $name]} {
        lappend found lockup
    }
    if {!$spare && [regexp $register_pattern $cell]} {
        lappend found register
    }
    if {$diode && [string match ANTENNA_* $name]} {
        lappend found diode
    }
    if {!$clock && !$sequential && !$diode && ([regexp $logic_pattern $name] || [numbered $name remap])} {
        lappend found logic
        if {[numbered $name remap]} {
            dict incr prefixes remap
        }
    }

    foreach kind $found {
        dict incr counts $kind
    }
    if {![llength $found]} {
        lappend unclassified "$name ($cell)"
    } elseif {[llength $found] > 1} {
        lappend doubled "$name ($cell) as [join $found {, }]"
    }
}

# REPORT
set total [tcl::mathop::+ {*}[dict values $counts]]
set lines [list [format "%-30s %7s %7s" kind cells share]]
foreach {kind label} $kinds {
    set count [dict get $counts $kind]
    lappend lines [format "%-30s %7d %6.1f%%" $label $count [expr {100.0 * $count / max($placed, 1)}]]
}
lappend lines [format "%-30s %7d" "sum of the kinds" $total]
lappend lines [format "%-30s %7d" "placed cells" $placed]
lappend lines [format "%-30s %7d" "fill, tap and decap cells" $physical]
lappend lines [format "%-30s %7d" "macros" $macros]
set report [open $::env(REPORT) w]
puts $report "cell kinds of $level in $::env(DATABASE)"
foreach line $lines {
    puts "cell kinds: $line"
    puts $report $line
}
puts $report ""
puts $report "cells that repair added, by prefix (remap among the other logic)"
foreach prefix [lsort [dict keys $prefixes]] {
    puts $report [format "%-30s %7d" $prefix [dict get $prefixes $prefix]]
}
foreach entry $unclassified {
    puts $report "of no kind: $entry"
}
foreach entry $doubled {
    puts $report "of two kinds: $entry"
}
close $report

# A few of the cells named, the rest in the report
foreach entry [lrange $unclassified 0 9] {
    check 0 "cell $entry is of no kind"
}
foreach entry [lrange $doubled 0 9] {
    check 0 "cell $entry is counted more than once"
}
check {$total == $placed} "the kinds add up to $total cells, not to the $placed placed cells"
check {[dict get $counts register] > 0 && [dict get $counts logic] > 0} "$level holds no registers or no logic"
finish "cell kinds of $level add up to its $placed placed cells"
