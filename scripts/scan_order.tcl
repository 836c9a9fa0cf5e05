source scripts/checks.tcl

read_db [required_file $::env(DATABASE)]
set block [ord::get_db_block]
set level [$block getName]

# SCAN PATH SOURCES
# Buffers and inverters may sit between a register and the next scan input. Any other cell there changes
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

# Port or register output that drives a net through repeaters, and the number of inverters on the way.
proc scan_source {net what} {
    set inversions 0
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName] "" $inversions]
            }
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            fail_now "nothing drives $what"
        }
        set inst [$driver getInst]
        set pin [[$driver getMTerm] getName]
        if {[$inst findITerm SCD] ne "NULL"} {
            return [list register [$inst getName] $pin $inversions]
        }
        set output [repeater_output [$inst getMaster]]
        if {$output eq ""} {
            fail_now "$what is driven by [$inst getName] ([[$inst getMaster] getName]), not by a register or repeater"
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

# LINKS
# Each link is keyed by its source and holds the register that it feeds and whether the data arrives
# inverted, from inverters on the way or from a Q_N output.
set registers 0
set next [dict create]
foreach inst [$block getInsts] {
    set scan_input [$inst findITerm SCD]
    if {$scan_input eq "NULL" || [string match spare_* [$inst getName]]} continue
    incr registers
    set name [$inst getName]
    set net [$scan_input getNet]
    if {$net eq "NULL"} {
        fail_now "scan input of $name is open"
    }
    lassign [scan_source $net "the scan input of $name"] kind source pin inversions
    set key [list $kind $source]
    if {[dict exists $next $key]} {
        fail_now "$source feeds the scan inputs of both [lindex [dict get $next $key] 0] and $name"
    }
    dict set next $key [list $name [expr {($inversions + ($pin eq "Q_N")) % 2}]]
}
if {!$registers} {
    fail_now "no scan registers in $level"
}

# CHAINS FROM EACH SCAN INPUT
# A chain that enters a partition at once holds none of this level's registers and is left to the partition.
set rows {}
set placed 0
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> chain]} continue
    set key [list port [$bterm getName]]
    set position 0
    while {[dict exists $next $key]} {
        lassign [dict get $next $key] name inverted
        lappend rows [list $chain $position $name $inverted]
        incr position
        incr placed
        set key [list register $name]
        if {$position > $registers} {
            fail_now "chain $chain loops"
        }
    }
    if {!$position} continue

    set output [$block findBTerm "scan_out\[$chain\]"]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        fail_now "chain $chain has no scan_out port"
    }
    lassign [scan_source [$output getNet] "scan_out\[$chain\]"] kind last
    if {$kind ne "register" || $last ne $name} {
        fail_now "scan_out\[$chain\] is driven from $last, not from $name at the end of its chain"
    }
    puts "scan order: chain $chain holds $position registers of $level in [file tail $::env(DATABASE)]"
}
if {$placed != $registers} {
    fail_now "[expr {$registers - $placed}] of $registers scan registers of $level lie on no chain from a scan input"
}

set channel [open $::env(OUTPUT) w]
foreach row [lsort -integer -index 0 [lsort -integer -index 1 $rows]] {
    puts $channel [join $row " "]
}
close $channel
