source scripts/checks.tcl

set parasitics $::env(PARASITICS)
set report_file $::env(REPORT)

# VIEWS AND PARASITICS
read_db [required_file $::env(DATABASE)]
define_check_corners {ss ff}
foreach corner {ss ff} {
    read_corner_libraries $corner
}
set block [ord::get_db_block]
foreach corner {ss ff} {
    read_spef -corner $corner [required_file ${parasitics}_$corner.spef]
}
set channel [open [required_file $parasitics.parasitics]]
set origin [gets $channel]
close $channel

set tree [clock_tree_built $block clk]
set ::clock_tree_built $tree
read_sdc [required_file constraints/groundsel_tsp_func.sdc]
if {$tree} {
    set_propagated_clock [all_clocks]
}
puts "serializer: $::env(DATABASE), parasitics $origin"
puts "serializer: clocks [expr {$tree ? "propagated" : "ideal, no clock tree yet"}]"

# SLACK AT THE INPUT PINS
set pins [get_pins -quiet {u_serializer/data[*] u_serializer/enable}]
if {[llength $pins] != 33} {
    fail_now "[llength $pins] data and enable pins on u_serializer, not 33"
}
set analyses {setup max ss setup max ff hold min ss hold min ff}
set report [open $report_file w]
puts $report "parasitics $origin"
puts $report [format "%-22s %9s %9s %9s %9s" pin setup_ss setup_ff hold_ss hold_ff]
set worst [dict create]
foreach pin $pins {
    set name [get_full_name $pin]
    set row [list $name]
    foreach {check delay scene} $analyses {
        set paths [find_timing_paths -to $pin -path_delay $delay -scenes $scene -group_path_count 1]
        if {![llength $paths]} {
            check 0 "no timed $check path ends at $name at $scene"
            lappend row none
            continue
        }
        set slack [get_property [lindex $paths 0] slack]
        set start [get_full_name [get_property [lindex $paths 0] startpoint]]
        lappend row [format %.3f $slack]
        check {$slack >= 0} [format "%s slack %.3f ns at %s at %s, from %s" $check $slack $name $scene $start]
        set key "$check $scene"
        if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
            dict set worst $key [list $slack $name $start]
        }
    }
    puts $report [format "%-22s %9s %9s %9s %9s" {*}$row]
}

# WORST OF EACH CHECK AND CORNER
# Each of the four is held to zero on its own, and a check or corner without a timed path fails.
puts $report ""
foreach {check delay scene} $analyses {
    set key "$check $scene"
    if {![dict exists $worst $key]} {
        check 0 "no worst $check slack at $scene"
        puts "serializer: worst $check at $scene: no timed path"
        continue
    }
    lassign [dict get $worst $key] slack name start
    check {$slack >= 0} [format "worst %s slack at %s is %.3f ns at %s, from %s" $check $scene $slack $name $start]
    set line [format "worst %-5s at %s %7.3f ns at %-21s from %s" $check $scene $slack $name $start]
    puts "serializer: $line"
    puts $report $line
}

# FULL PATHS
# The clock paths are expanded because the hold window hangs on the insertion to both ends.
foreach {check delay scene} $analyses {
    with_output_to_variable text {
        report_checks -to $pins -path_delay $delay -scenes $scene -group_path_count 1 -format full_clock_expanded \
            -fields {slew capacitance} -digits 3
    }
    set key "$check $scene"
    if {![regexp {(-?[0-9.]+) +slack \((MET|VIOLATED)\)} $text -> reported]} {
        check 0 "the report of the worst $check path at $scene holds no slack"
    } elseif {[dict exists $worst $key] && abs($reported - [lindex [dict get $worst $key] 0]) > 0.0015} {
        check 0 "the worst $check path at $scene is reported at $reported ns, and [lindex [dict get $worst $key] 0] ns at the pins"
    }
    puts $report "\n[string toupper "worst $check at $scene"]\n$text"
}
close $report

finish "serializer setup and hold at ss and ff ($report_file)"
