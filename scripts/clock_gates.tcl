source flow/clock.tcl

# Clock gates of a block in the order of their names
proc clock_gates {block} {
    set names {}
    foreach inst [$block getInsts] {
        if {[is_clock_gate $inst]} {
            lappend names [$inst getName]
        }
    }
    return [lmap name [lsort $names] { $block findInst $name }]
}

# Clock pins behind a gate's output, through the buffers of its own tree, by kind: registers (flops and
# latches), macros, gates and other pins. The nets behind a gate need not be marked as clock nets, so every
# buffer on them counts as part of the tree.
proc gated_sinks {gate} {
    set sinks [dict create register {} macro {} gate {} other {}]
    set nets [list [[$gate findITerm GCLK] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[regexp {__(clk)?buf_[0-9]+$} [$master getName]]} {
                lappend nets [[$inst findITerm X] getNet]
            } elseif {[is_clock_gate $inst]} {
                dict lappend sinks gate $iterm
            } elseif {[$master isBlock]} {
                dict lappend sinks macro $iterm
            } elseif {[$master isSequential]} {
                dict lappend sinks register $iterm
            } else {
                dict lappend sinks other $iterm
            }
        }
    }
    return $sinks
}

# Instance name as the netlist simulation writes it, without escapes
proc plain_name {inst} {
    return [string map {\\ {}} [$inst getName]]
}
