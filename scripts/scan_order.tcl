source scripts/checks.tcl

read_db [required_file $::env(DATABASE)]
set block [ord::get_db_block]
set level [$block getName]

# SCAN PATH SOURCES
# Buffers and inverters may sit between one element of a chain and the next. Any other cell there changes
# what the chain shifts, so it fails the check.
proc repeater_output {master} {
    set inputs {}
    set outputs {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        switch [$mterm getIoType] {
            INPUT { lappend inputs [$mterm getName] }
            OUTPUT { lappend outputs [$mterm getName] }
        }
    }
    if {$inputs eq "A" && $outputs in {X Y}} {
        return $outputs
    }
    return ""
}

proc is_latch {inst} {
    set master [$inst getMaster]
    return [expr {![$master isBlock] && ([$master findMTerm GATE_N] ne "NULL" || [$master findMTerm GATE] ne "NULL")
                  && [$master findMTerm D] ne "NULL"}]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Source of a chain element's input: {port NAME}, {register NAME}, {latch NAME} or {partition INSTANCE
# CHAIN}, with the number of inverters on the way and the source's output pin.
proc scan_source {net what} {
    set inversions 0
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list [list port [$bterm getName]] "" $inversions]
            }
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            fail_now "nothing drives $what"
        }
        set inst [$driver getInst]
        set pin [[$driver getMTerm] getName]
        if {[$inst findITerm SCD] ne "NULL"} {
            return [list [list register [$inst getName]] $pin $inversions]
        }
        if {[is_latch $inst]} {
            return [list [list latch [$inst getName]] $pin $inversions]
        }
        if {[[$inst getMaster] isBlock] && [regexp {^scan_out\[([0-9]+)\]$} $pin -> chain]} {
            return [list [list partition [$inst getName] $chain] $pin $inversions]
        }
        set output [repeater_output [$inst getMaster]]
        if {$output eq ""} {
            fail_now "$what is driven by [$inst getName] ([[$inst getMaster] getName]), not by a chain element or repeater"
        }
        if {$output eq "Y"} {
            incr inversions
        }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} {
            fail_now "[$inst getName] on the scan path of $what has no input"
        }
    }
    fail_now "more than 32 repeaters before $what"
}

# Clock port that reaches a clock pin through buffers, inverters and clock gates.
proc clock_source {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set next NULL
        foreach pin {CLK A A_N} {
            set iterm [$inst findITerm $pin]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                set next [$iterm getNet]
                break
            }
        }
        set net $next
    }
    return ""
}

proc clock_of {inst} {
    foreach pin {CLK GATE_N GATE} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL"} {
            set clock [clock_source [$iterm getNet]]
            if {$clock eq ""} {
                fail_now "no clock port reaches [$inst getName]/$pin"
            }
            return $clock
        }
    }
    fail_now "[$inst getName] has no clock pin"
}

# LINKS
# Each link is keyed by its source and holds the element that it feeds: a register or lockup latch, a
# partition's scan input, or a scan output port. A link is inverted by inverters on the way or by a Q_N
# output.
set registers 0
set latches 0
set next [dict create]
proc link {source pin inversions element} {
    global next
    if {[dict exists $next $source]} {
        fail_now "[lrange $source 1 end] feeds both [lrange [dict get $next $source] 0 2] and [lrange $element 0 2]"
    }
    dict set next $source [concat $element [expr {($inversions + ($pin eq "Q_N")) % 2}]]
}

foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst findITerm SCD] ne "NULL"} {
        if {[string match spare_* $name]} continue
        set input SCD
        set kind register
        incr registers
    } elseif {[is_latch $inst]} {
        set input D
        set kind latch
        incr latches
    } elseif {[[$inst getMaster] isBlock]} {
        foreach iterm [$inst getITerms] {
            if {![regexp {^scan_in\[([0-9]+)\]$} [[$iterm getMTerm] getName] -> chain]} continue
            if {[$iterm getNet] eq "NULL"} {
                fail_now "$name/scan_in\[$chain\] is open"
            }
            link {*}[scan_source [$iterm getNet] "$name/scan_in\[$chain\]"] [list partition $name $chain]
        }
        continue
    } else {
        continue
    }
    set net [[$inst findITerm $input] getNet]
    if {$net eq "NULL"} {
        fail_now "$input of $name is open"
    }
    link {*}[scan_source $net "$input of $name"] [list $kind $name [clock_of $inst]]
}
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_out\[[0-9]+\]$} [$bterm getName]]} continue
    if {[$bterm getNet] eq "NULL"} {
        fail_now "[$bterm getName] is open"
    }
    link {*}[scan_source [$bterm getNet] [$bterm getName]] [list output [$bterm getName] -]
}
if {!$registers} {
    fail_now "no scan registers in $level"
}

# CHAINS FROM EACH SCAN INPUT
# A row for each element from the scan input to the scan output port: chain, kind, name, clock (or the
# partition's chain) and whether the link into it is inverted.
set rows {}
set placed_registers 0
set placed_latches 0
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> chain]} continue
    set key [list port [$bterm getName]]
    set elements 0
    set ended 0
    while {[dict exists $next $key]} {
        lassign [dict get $next $key] kind name clock inverted
        lappend rows [list $chain $elements $kind $name $clock $inverted]
        if {$kind eq "output"} {
            if {$name ne "scan_out\[$chain\]"} {
                fail_now "chain $chain comes out at $name, not at scan_out\[$chain\]"
            }
            set ended 1
            break
        }
        incr elements
        switch $kind {
            register { incr placed_registers }
            latch { incr placed_latches }
        }
        set key [expr {$kind eq "partition" ? [list partition $name $clock] : [list $kind $name]}]
        if {$elements > $registers + $latches + 8} {
            fail_now "chain $chain loops"
        }
    }
    if {!$ended} {
        fail_now "chain $chain ends at [lrange $key 1 end] and does not reach scan_out\[$chain\]"
    }
    puts "scan order: chain $chain holds $elements elements of $level in [file tail $::env(DATABASE)]"
}
if {$placed_registers != $registers} {
    fail_now "[expr {$registers - $placed_registers}] of $registers scan registers of $level lie on no chain from a scan input"
}
if {$placed_latches != $latches} {
    fail_now "[expr {$latches - $placed_latches}] of $latches latches of $level lie on no chain from a scan input"
}

set channel [open $::env(OUTPUT) w]
foreach row [lsort -integer -index 0 [lsort -integer -index 1 $rows]] {
    puts $channel [join [lreplace $row 1 1] " "]
}
close $channel
