# Repair also uses clkbuf cells on data nets, so a clock buffer is one that drives a clock net.
proc is_clock_buffer {inst} {
    if {![regexp {__clkbuf_[0-9]+$} [[$inst getMaster] getName]]} {
        return 0
    }
    set output [$inst findITerm X]
    return [expr {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"}]
}

proc is_clock_gate {inst} {
    return [regexp {__sdlclkp_[0-9]+$} [[$inst getMaster] getName]]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# Port that drives a net through clock buffers alone, or "" behind a gate or any other cell.
proc buffered_clock_port {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [net_driver $net]
        if {$driver eq "NULL" || ![is_clock_buffer $driver]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

proc distance {first second} {
    set a [$first getBBox]
    set b [$second getBBox]
    return [expr {abs([$a xCenter] - [$b xCenter]) + abs([$a yCenter] - [$b yCenter])}]
}

# Ungated leaf net of the tree from the same port as the net a macro clock pin was taken from, chosen by the
# register clock pin nearest to the macro pin.
proc nearest_leaf {macro_pin root_net} {
    set port [buffered_clock_port $root_net]
    set best NULL
    set best_distance ""
    foreach inst [[ord::get_db_block] getInsts] {
        if {![is_clock_buffer $inst]} continue
        set net [[$inst findITerm X] getNet]
        if {$net eq "NULL" || [buffered_clock_port $net] ne $port} continue
        foreach iterm [$net getITerms] {
            set sink [$iterm getInst]
            if {![$iterm isInputSignal] || [[$sink getMaster] isBlock] || [is_clock_buffer $sink]} continue
            set gap [distance $iterm $macro_pin]
            if {$best_distance eq "" || $gap < $best_distance} {
                set best $net
                set best_distance $gap
            }
        }
    }
    return $best
}

# Mean of the early and late arrival of a clock's rising edge at a pin, in one scene.
proc pin_clock_arrival {pin clock scene} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 4 $pin]
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        return ""
    }
    return [expr {($early + $late) / 2}]
}

# Insertion that a block's Liberty states on a clock pin, as its longest clock tree path at the sharpest edge.
proc block_insertion {library pin} {
    set text [read [set channel [open $library]]]
    close $channel
    set found ""
    if {[regexp [format {pin\s*\(\s*"?%s"?\s*\)\s*\{} $pin] $text start]} {
        set body [string range $text [string first $start $text] end]
        set next [regexp -indices -start 1 {\n\s*(pin|bus)\s*\(} $body range]
        if {$next} {
            set body [string range $body 0 [lindex $range 0]]
        }
        regexp {max_clock_tree_path.*?values\s*\(\s*"([-0-9.eE+]+)[,"]} $body -> found
    }
    return $found
}

# Clock arrival at each macro clock pin against the mean of the registers, per scene, appended to a report. A
# hardened block's pin should lead the mean by the block's own insertion, every other macro pin should sit at
# the mean.
proc report_macro_clock_pins {report} {
    global quadrant_abstract
    set scenes {}
    foreach scene [layout_scenes] {
        if {[string match func_* $scene]} {
            lappend scenes $scene
        }
    }
    set macros {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros [sta::db_inst_to_sta $inst]
        }
    }
    if {![llength $macros]} return
    set channel [open $report a]
    puts $channel [format "%-40s %-8s %6s %9s %9s %9s %9s" pin clock scene arrival insertion registers offset]
    set clocks [lmap clock [all_clocks] { get_name $clock }]
    set means {}
    foreach pin [get_pins -quiet -of_objects $macros -filter is_clock] {
        foreach scene $scenes {
            set clock ""
            foreach name $clocks {
                set arrival [pin_clock_arrival $pin $name $scene]
                if {$arrival ne ""} {
                    set clock $name
                    break
                }
            }
            if {$clock eq ""} continue
            set insertion 0.0
            set master [get_property [get_cells -of_objects $pin] ref_name]
            if {$master eq "tsp_quadrant"} {
                set library $quadrant_abstract/tsp_quadrant_[string range $scene 5 end].lib
                set insertion [block_insertion $library [get_property $pin lib_pin_name]]
            }
            if {![dict exists $means $clock $scene]} {
                dict set means $clock $scene [mean_clock_arrival $clock $scene]
            }
            set registers [dict get $means $clock $scene]
            if {$insertion eq ""} {
                puts $channel [format "%-40s %-8s %6s %9.3f %9s" [get_full_name $pin] $clock $scene $arrival "none"]
                continue
            }
            puts $channel [format "%-40s %-8s %6s %9.3f %9.3f %9.3f %9.3f" [get_full_name $pin] $clock $scene \
                $arrival $insertion $registers [expr {$arrival + $insertion - $registers}]]
        }
    }
    close $channel
}

# Largest slew at a clock pin of a register or macro in one scene. The pins are ranked over all scenes first, since only
# the worst few need the slower look at a single scene.
proc worst_clock_slew {scene} {
    set ranked {}
    foreach pin [all_registers -clock_pins] {
        lappend ranked [list [get_property $pin slew_max] $pin]
    }
    set worst 0.0
    foreach entry [lrange [lsort -real -decreasing -index 0 $ranked] 0 99] {
        with_output_to_variable text [list report_slews -scenes $scene -digits 4 [lindex $entry 1]]
        foreach {-> slew} [regexp -all -inline {:([0-9.]+)} $text] {
            set worst [expr {max($worst, $slew)}]
        }
    }
    return $worst
}

# Clock pins of the macros that match the patterns, each replaced by the clock input of the gate that drives
# it where one does, since that input is the macro's sink on the tree.
proc macro_clock_sinks {patterns} {
    set sinks {}
    foreach pattern $patterns {
        foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ $pattern"] -filter is_clock] {
            set iterm [sta::sta_to_db_pin $pin]
            set driver [net_driver [$iterm getNet]]
            if {$driver ne "NULL" && [is_clock_gate $driver]} {
                set iterm [$driver findITerm CLK]
            }
            lappend sinks $iterm
        }
    }
    return $sinks
}

# Place just outside a macro's halo, opposite the macro pin on the nearest edge of the macro that is not one of
# the sides given.
proc beside_macro_pin {iterm clearance avoided} {
    set box [[$iterm getInst] getBBox]
    lassign [$iterm getAvgXY] found x y
    set gaps {}
    foreach {gap side} [list [expr {$x - [$box xMin]}] west [expr {[$box xMax] - $x}] east \
        [expr {$y - [$box yMin]}] south [expr {[$box yMax] - $y}] north] {
        if {$side ni $avoided} {
            lappend gaps $gap $side
        }
    }
    set side [lindex [lsort -integer -index 0 -stride 2 $gaps] 1]
    set step [dbu $clearance]
    switch $side {
        west { set x [expr {[$box xMin] - $step}] }
        east { set x [expr {[$box xMax] + $step}] }
        south { set y [expr {[$box yMin] - $step}] }
        north { set y [expr {[$box yMax] + $step}] }
    }
    return [list $x $y]
}

# Output of a buffer or of a clock gate's clock input that a clock network passes through, or NULL at a sink.
# Repair also puts data buffers on the tree behind the gates, so any buffer counts.
proc clock_network_output {iterm} {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {__(clk)?buf_[0-9]+$} $master]} {
        return [$inst findITerm X]
    }
    if {[is_clock_gate $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
        return [$inst findITerm GCLK]
    }
    return NULL
}

# Load pins of a clock's network from its port down, each after its depth in clock buffers and gates.
proc clock_depths {port} {
    set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
    set found {}
    for {set depth 0} {[llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                lappend found $depth $iterm
                set output [clock_network_output $iterm]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                    lappend next [$output getNet]
                }
            }
        }
        set nets $next
    }
    return $found
}

# Clock arrival at every load pin of a clock's network in the scenes given, one pin a line after its depth,
# instance and pin name.
proc write_clock_estimate {file port scenes} {
    set channel [open $file w]
    foreach {depth iterm} [clock_depths $port] {
        set pin [sta::db_to_sta_pin $iterm]
        set arrivals [lmap scene $scenes { pin_clock_arrival $pin $port $scene }]
        if {"" in $arrivals} continue
        puts $channel [list $depth [[$iterm getInst] getName] [[$iterm getMTerm] getName] {*}$arrivals]
    }
    close $channel
}
