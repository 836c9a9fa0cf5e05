source scripts/checks.tcl
source scripts/clock_gates.tcl

set parasitics $::env(PARASITICS)
set report_file $::env(REPORT)
set shown 10

# VIEWS, PARASITICS AND CONSTRAINTS
read_db [required_file $::env(DATABASE)]
set block [ord::get_db_block]
set level [$block getName]
define_check_corners {ss ff}
foreach corner {ss ff} {
    read_corner_libraries $corner
    if {[info exists ::env(PARTITION_VIEW)]} {
        read_liberty -corner $corner [required_file $::env(PARTITION_VIEW)_$corner.lib]
    }
}

# A macro without a timing view would cut every enable path through it.
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] && ![llength [get_lib_cells -quiet */$master]]} {
        fail_now "no timing view of $master is read, so paths through [$inst getName] are not timed"
    }
}

foreach corner {ss ff} {
    read_spef -corner $corner [required_file ${parasitics}_$corner.spef]
}
set channel [open [required_file $parasitics.parasitics]]
set origin [gets $channel]
close $channel

if {![clock_tree_built $block clk]} {
    fail_now "$::env(DATABASE) has no clock tree on clk, so no gate has a clock arrival of its own"
}
set ::clock_tree_built 1
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/${level}_func.sdc"}]
read_sdc [required_file $sdc]
set_propagated_clock [all_clocks]
puts "gate enables: $level, $::env(DATABASE), $sdc, parasitics $origin"

# GATES IN THE NETLIST
# The netlist is counted by the Liberty's clock gate attribute, so a gate of a cell that the database query
# does not know still shows.
set gate_cells [dict create]
foreach cell [get_lib_cells */*] {
    if {[get_property $cell is_clock_gate]} {
        dict set gate_cells [get_name $cell] 1
    }
}
set netlist_gates 0
set channel [open [required_file $::env(NETLIST)]]
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(\S+)\s+\S+\s*\(} $line -> cell] && [dict exists $gate_cells $cell]} {
        incr netlist_gates
    }
}
close $channel
set gates [clock_gates $block]
puts "gate enables: [llength $gates] gates in the database, $netlist_gates in $::env(NETLIST)"
check {[llength $gates] == $netlist_gates} \
    "[llength $gates] clock gates found in the database, $netlist_gates in the netlist $::env(NETLIST)"
if {![llength $gates]} {
    fail_now "no clock gates in $level"
}

# Worst path to a pin of one check and scene, one for each path group, or the reason there is none.
proc worst_path {pin delay scene} {
    set worst ""
    foreach path [find_timing_paths -to $pin -path_delay $delay -scenes $scene -group_path_count 1] {
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
            set worst $path
        }
    }
    if {$worst ne ""} {
        return [list $worst ""]
    }
    if {[llength [find_timing_paths -to $pin -path_delay $delay -scenes $scene -unconstrained]]} {
        return [list "" unconstrained]
    }
    return [list "" untimed]
}

proc pin_arrival {pin scene} {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
        return ""
    }
    return [pin_clock_arrival $pin [get_name [lindex $clocks 0]] $scene]
}

# SLACK AND ADVANCE OF EACH GATE
# Setup is judged at ss and hold at ff. The advance is the mean arrival of the clock pins behind the gate less
# the arrival at its own clock pin, at ss.
set rows {}
foreach gate $gates {
    set inst [sta::db_inst_to_sta $gate]
    set name [get_full_name $inst]
    set enable [get_pins $name/GATE]
    set row [dict create gate $name cell [string map {sky130_fd_sc_hd__ {}} [[$gate getMaster] getName]]]
    foreach {check delay scene} {setup max ss hold min ff} {
        lassign [worst_path $enable $delay $scene] path reason
        if {$path eq ""} {
            check 0 "$name/GATE is $reason for $check at $scene"
            dict set row $check ""
            dict set row ${check}_start $reason
            dict set row ${check}_clock ""
            continue
        }
        set slack [get_property $path slack]
        set start [get_full_name [get_property $path startpoint]]
        set against [get_full_name [get_property $path endpoint_clock_pin]]
        check {$against eq "$name/CLK"} "$check at $name/GATE at $scene is checked against $against, not the gate's own clock pin"
        check {$slack >= 0} [format "%s slack %.3f ns at %s/GATE at %s, from %s" $check $slack $name $scene $start]
        dict set row $check $slack
        dict set row ${check}_start $start
        dict set row ${check}_clock [get_name [get_property $path startpoint_clock]]
    }

    set clock_pin [get_pins $name/CLK]
    set arrival [pin_arrival $clock_pin ss]
    set sinks [gated_sinks $gate]
    set behind [concat [dict get $sinks register] [dict get $sinks macro] [dict get $sinks gate]]
    set arrivals {}
    foreach iterm $behind {
        set value [pin_arrival [sta::db_to_sta_pin $iterm] ss]
        if {$value eq ""} {
            check 0 "[get_full_name [sta::db_to_sta_pin $iterm]] behind $name has no single clock arrival at ss"
            continue
        }
        lappend arrivals $value
    }
    check {$arrival ne ""} "$name/CLK has no single clock arrival at ss"
    check {[llength $behind]} "$name drives no register or macro clock pin"
    foreach iterm [dict get $sinks other] {
        check 0 "$name clocks [get_full_name [sta::db_to_sta_pin $iterm]], which is no register, macro or gate"
    }
    set mean [expr {[llength $arrivals] ? [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] : ""}]
    dict set row registers [llength [dict get $sinks register]]
    dict set row macros [llength [dict get $sinks macro]]
    dict set row arrival $arrival
    dict set row mean $mean
    dict set row advance [expr {$arrival ne "" && $mean ne "" ? $mean - $arrival : ""}]
    lappend rows $row
}

# A gate's limit is the smaller of its two slacks. The gates with an untimed check come first.
proc limit {row} {
    set slacks [lmap check {setup hold} { dict get $row $check }]
    if {"" in $slacks} {
        return ""
    }
    return [tcl::mathfunc::min {*}$slacks]
}

proc by_limit {a b} {
    set x [limit $a]
    set y [limit $b]
    if {$x eq "" || $y eq ""} {
        return [expr {($y eq "") - ($x eq "")}]
    }
    return [expr {$x < $y ? -1 : $x > $y}]
}

proc value {number} {
    if {$number eq ""} {
        return none
    }
    return [format %.3f $number]
}

set columns "%-44s %-10s %9s %6s %8s %8s %9s %8s %8s  %s"
set header [format $columns gate cell registers macros setup_ss hold_ff clock_pin behind advance \
    "start point of the smaller slack"]

proc table_line {row} {
    set check [expr {[dict get $row setup] ne "" && [dict get $row hold] ne "" && [dict get $row hold] < [dict get $row setup] \
        ? "hold" : "setup"}]
    return [format $::columns [dict get $row gate] [dict get $row cell] [dict get $row registers] [dict get $row macros] \
        [value [dict get $row setup]] [value [dict get $row hold]] [value [dict get $row arrival]] \
        [value [dict get $row mean]] [value [dict get $row advance]] \
        "[dict get $row ${check}_start] ([dict get $row ${check}_clock] $check)"]
}

set rows [lsort -command by_limit $rows]

# SUMMARY
set advances [lsort -real [lmap row $rows { expr {[dict get $row advance] eq "" ? [continue] : [dict get $row advance]} }]]
if {[llength $advances]} {
    puts [format "gate enables: advance of the gates' clock pins over their registers %.3f to %.3f ns at ss, mean %.3f ns" \
        [lindex $advances 0] [lindex $advances end] [expr {[tcl::mathop::+ {*}$advances] / [llength $advances]}]]
}
set worst_rows [dict create]
foreach {check scene} {setup ss hold ff} {
    set timed [lmap row $rows { expr {[dict get $row $check] eq "" ? [continue] : $row} }]
    if {![llength $timed]} {
        check 0 "no gate of $level has a $check check at $scene"
        continue
    }
    set worst [lindex [lsort -real -index 1 [lmap row $timed { list $row [dict get $row $check] }]] 0 0]
    puts [format "gate enables: worst %-5s at %s %7.3f ns at %s from %s (%s), clock pin %s ns, behind it %s ns, advance %s ns" \
        $check $scene [dict get $worst $check] [dict get $worst gate] [dict get $worst ${check}_start] [dict get $worst ${check}_clock] \
        [value [dict get $worst arrival]] [value [dict get $worst mean]] [value [dict get $worst advance]]]
    dict set worst_rows $check $worst
}
puts "gate enables: the $shown gates with the least slack, setup at ss or hold at ff"
puts "gate enables: $header"
foreach row [lrange $rows 0 [expr {$shown - 1}]] {
    puts "gate enables: [table_line $row]"
}

# REPORT
set report [open $report_file w]
puts $report "clock gate enables of $level, $::env(DATABASE), $sdc"
puts $report "parasitics $origin"
puts $report "[llength $gates] gates in the database, $netlist_gates in $::env(NETLIST)\n"
puts $report $header
foreach row $rows {
    puts $report [table_line $row]
}
foreach {check delay scene} {setup max ss hold min ff} {
    if {![dict exists $worst_rows $check]} continue
    set enable [get_pins [dict get $worst_rows $check gate]/GATE]
    with_output_to_variable text {
        report_checks -to $enable -path_delay $delay -scenes $scene -group_path_count 1 -format full_clock_expanded \
            -fields {slew capacitance} -digits 3
    }
    puts $report "\n[string toupper "worst $check at $scene"]\n$text"
}
close $report

finish "clock gate enables of $level, [llength $gates] gates, setup at ss and hold at ff ($report_file)"
