source scripts/checks.tcl
source scripts/clock_gates.tcl

set activity_file $::env(ACTIVITY)
set report_file $::env(REPORT)
set shown 20

read_db [required_file $::env(DATABASE)]
set block [ord::get_db_block]
set level [$block getName]

# ACTIVITY OF THE SIGN-OFF POWER RUN
# Each pin's toggle rate (transitions a second) and the share of time it is high, one line each, as the power
# run set them. The lines that apply them to the design follow the last pin. A line of any other form before
# or among the pins fails the check.
set activity [dict create]
set channel [open [required_file $activity_file]]
set number 0
set other {}
set unparsed {}
while {[gets $channel line] >= 0} {
    incr number
    if {[string is space $line]} continue
    if {[regexp {^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$} $line -> name rate duty] \
            && [string is double -strict $rate] && [string is double -strict $duty]} {
        lappend unparsed {*}$other
        set other {}
        dict set activity [subst -nocommands -novariables $name] $rate
    } elseif {[string match {set "::*} $line]} {
        lappend unparsed $number
    } else {
        lappend other $number
    }
}
close $channel
check {![llength $unparsed]} "lines of $activity_file that hold no pin activity: [lrange $unparsed 0 4]"
if {![dict size $activity]} {
    fail_now "$activity_file holds no pin activity"
}
puts "gate activity: $level, $::env(DATABASE), [dict size $activity] pins in $activity_file, [llength $other] lines after them not read"

# SHARE OF CLOCK EDGES EACH GATE PASSES
# The share is the toggle rate of the gate's output over that of its clock pin.
set gates [clock_gates $block]
if {![llength $gates]} {
    fail_now "no clock gates in $level"
}
set rows {}
set known [dict create]
foreach gate $gates {
    set name [plain_name $gate]
    dict set known $name 1
    set missing 0
    foreach pin {CLK GCLK} {
        if {![dict exists $activity $name.$pin]} {
            check 0 "no activity at $name/$pin"
            set missing 1
        }
    }
    if {$missing} continue
    set clock [dict get $activity $name.CLK]
    set output [dict get $activity $name.GCLK]
    if {$clock <= 0} {
        check 0 "the clock at $name/CLK never toggles in the workload"
        continue
    }
    set sinks [gated_sinks $gate]
    set registers [llength [dict get $sinks register]]
    set macros [llength [dict get $sinks macro]]
    lappend rows [list $name [string map {sky130_fd_sc_hd__ {}} [[$gate getMaster] getName]] $registers $macros \
        $clock $output [expr {$output / $clock}]]
}

# An output in the activity that the database does not have shows activity of another netlist.
set stale {}
foreach name [dict keys $activity *.GCLK] {
    if {![dict exists $known [string range $name 0 end-5]]} {
        lappend stale $name
    }
}
check {![llength $stale]} "[llength $stale] gate outputs in the activity are not in $::env(DATABASE), the first [lrange $stale 0 2]"

# TOTALS
# Edges are counted over all gates, and over all clock pins behind them.
set rows [lsort -real -decreasing -index 6 $rows]
set clock_edges 0.0
set passed_edges 0.0
set register_edges 0.0
set register_passed 0.0
set closed 0
set open 0
foreach row $rows {
    lassign $row name cell registers macros clock output share
    set clock_edges [expr {$clock_edges + $clock}]
    set passed_edges [expr {$passed_edges + $output}]
    set register_edges [expr {$register_edges + ($registers + $macros) * $clock}]
    set register_passed [expr {$register_passed + ($registers + $macros) * $output}]
    if {$output == 0} {
        incr closed
    }
    if {$share >= 0.999} {
        incr open
    }
}

proc table_line {row} {
    lassign $row name cell registers macros clock output share
    return [format "%-44s %-10s %9d %6d %10.4f %10.4f %8.3f%%" $name $cell $registers $macros [expr {$clock / 2e6}] \
        [expr {$output / 2e6}] [expr {100.0 * $share}]]
}

set header [format "%-44s %-10s %9s %6s %10s %10s %9s" gate cell registers macros clock_MHz output_MHz passed]
set lines {}
lappend lines [format "%d gates, %d registers and %d macro clock pins behind them" [llength $rows] \
    [tcl::mathop::+ 0 {*}[lmap row $rows { lindex $row 2 }]] [tcl::mathop::+ 0 {*}[lmap row $rows { lindex $row 3 }]]]
if {$clock_edges > 0} {
    lappend lines [format "gates pass %.3f%% of their clock edges, the clock pins behind them %.3f%% of theirs" \
        [expr {100.0 * $passed_edges / $clock_edges}] [expr {$register_edges > 0 ? 100.0 * $register_passed / $register_edges : 0.0}]]
}
lappend lines "$closed gates pass no edge, $open pass every edge"
foreach line $lines {
    puts "gate activity: $line"
}
puts "gate activity: the $shown most open gates"
puts "gate activity: $header"
foreach row [lrange $rows 0 [expr {$shown - 1}]] {
    puts "gate activity: [table_line $row]"
}

# REPORT
set report [open $report_file w]
puts $report "clock gate activity of $level, $::env(DATABASE), $activity_file"
foreach line $lines {
    puts $report $line
}
puts $report "\n$header"
foreach row $rows {
    puts $report [table_line $row]
}
close $report

finish "clock gate activity of $level, [llength $gates] gates ($report_file)"
