source scripts/checks.tcl

set mode $::env(MODE)
set top $::env(TOP)
set partition $::env(PARTITION)
set report_file $::env(REPORT)
set quadrants {u_quadrant0 u_quadrant1 u_quadrant2 u_quadrant3}

proc read_state {prefix} {
    set channel [open [required_file $prefix.state]]
    set state [dict create {*}[read $channel]]
    close $channel
    return $state
}

proc first_line {path} {
    set channel [open [required_file $path]]
    set line [gets $channel]
    close $channel
    return $line
}

# VIEWS AND NETLISTS
define_check_corners {ss ff}
foreach corner {ss ff} {
    read_corner_libraries $corner
}
read_physical_libraries
read_verilog [required_file $partition.v]
read_verilog [required_file $top.v]
link_design -hier groundsel_tsp

# PARASITICS
# Each partition copy takes the partition's own file under its instance path.
set spef_messages ""
foreach corner {ss ff} {
    with_output_to_variable messages { read_spef -corner $corner [required_file ${top}_$corner.spef] }
    append spef_messages $messages
    foreach quadrant $quadrants {
        with_output_to_variable messages {
            read_spef -corner $corner -path $quadrant [required_file ${partition}_$corner.spef]
        }
        append spef_messages $messages
    }
}
set mismatches 0
foreach line [split $spef_messages \n] {
    if {[string match {\[WARNING*} $line] && [string match {*.spef:*} $line]} {
        incr mismatches
    }
}
if {$mismatches} {
    fail_now "$mismatches nets or pins of the parasitics are not in the netlists, so they were written from other databases"
}

# Tie cell outputs carry no wire worth timing, and the estimate leaves them out.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set bare {}
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name] || [regexp {/(HI|LO)$} $name]} continue
    set pin [get_pins -quiet $name]
    set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : {}}]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        lappend bare $name
    }
}
check {![llength $bare]} "[llength $bare] driven nets have no parasitics, the first [lrange $bare 0 4]"

# CONSTRAINTS
# Both levels must be at the same stage, since an ideal clock on one side of the boundary and a propagated
# one on the other would time the crossing against nothing real.
set top_state [read_state $top]
set partition_state [read_state $partition]
set tree [dict get $top_state clock_tree]
if {[dict get $partition_state clock_tree] != $tree} {
    fail_now "the clock tree is built at one level only ([dict get $top_state database], [dict get $partition_state database])"
}
set ::clock_tree_built $tree
# A copy with planted faults names its own constraints.
read_sdc [required_file [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/groundsel_tsp_$mode.sdc"}]]
if {$tree} {
    set_propagated_clock [all_clocks]
}

set clocks [expr {$tree ? "propagated through both levels' trees" : "ideal, no clock tree yet"}]
set top_origin [first_line $top.parasitics]
set partition_origin [first_line $partition.parasitics]
puts "flat timing, mode $mode: clocks $clocks"
puts "  top parasitics $top_origin"
puts "  partition parasitics $partition_origin"

# SLACK OF THE WHOLE DESIGN
set report [open $report_file w]
puts $report "mode $mode, clocks $clocks"
puts $report "top parasitics $top_origin"
puts $report "partition parasitics $partition_origin\n"

foreach {check scene} {setup ss hold ss hold ff} {
    set delay [expr {$check eq "setup" ? "max" : "min"}]
    set worst [sta::worst_slack -$delay -scene $scene]
    set total [sta::total_negative_slack -$delay -scene $scene]
    puts [format "  %-5s %s  worst %8.3f ns  total %9.3f ns" $check $scene $worst $total]
    check {$worst >= 0} [format "$mode $check at $scene: worst slack %.3f ns, total %.3f ns" $worst $total]
    puts $report [format "%s %s worst slack %.3f ns, total %.3f ns" $check $scene $worst $total]
}

# SCAN ENABLE
# In the scan enable constraints scan_en is free and changes only inside the tester's window. Every scan
# enable pin of both levels, the scan flops' and the clock gates' test enables, must be reached from the port
# and met, but for those of the spare cells, which a tie cell holds.
if {$mode eq "scan_enable"} {
    set port [get_ports scan_en]
    set targets {}
    set tied 0
    foreach pin [get_pins -hierarchical */SCE] {
        set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {[llength $drivers] && [string match *__conb_* [get_property [get_cells -of_objects [lindex $drivers 0]] ref_name]]} {
            incr tied
            continue
        }
        dict set targets [get_full_name $pin] 1
    }
    if {![dict size $targets]} {
        fail_now "no scan enable pins in the design"
    }
    puts "  scan enable: [dict size $targets] pins, $tied tied pins of spare cells left out"
    foreach {check scene} {setup ss hold ss hold ff} {
        set delay [expr {$check eq "setup" ? "max" : "min"}]
        set paths [find_timing_paths -from $port -path_delay $delay -scenes $scene -group_path_count 1000000 \
            -endpoint_path_count 1 -unique_paths_to_endpoint]
        set reached {}
        set worst ""
        foreach path $paths {
            dict set reached [get_full_name [get_property $path endpoint]] 1
            if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
                set worst $path
            }
        }
        set missing {}
        foreach pin [dict keys $targets] {
            if {![dict exists $reached $pin]} {
                lappend missing $pin
            }
        }
        check {![llength $missing]} "$check at $scene: [llength $missing] scan enable pins are not timed from scan_en, the first [lrange $missing 0 2]"
        if {$worst eq ""} {
            fail_now "no $check path from scan_en at $scene"
        }
        set slack [get_property $worst slack]
        set to [get_full_name [get_property $worst endpoint]]
        puts [format "  scan enable %-5s %s  worst %8.3f ns at %s, %d pins" $check $scene $slack $to [dict size $reached]]
        check {$slack >= 0} [format "scan_en $check at $scene: %.3f ns at $to" $slack]
        with_output_to_variable text {
            report_checks -from $port -path_delay $delay -scenes $scene -group_path_count 1 -digits 3
        }
        puts $report [format "\nscan_en, %s at %s, %d pins reached" $check $scene [dict size $reached]]
        puts $report $text
    }
}

# PATHS ACROSS THE BOUNDARY
# Paths through the partition's pins, into it and out of it, for each copy. The clock pins carry the tree and
# are left out.
puts [format "  %-12s %-4s %-5s %-3s %8s  %s" partition side check at slack path]
foreach quadrant $quadrants {
    foreach side {input output} {
        set pins [get_pins -quiet $quadrant/* -filter "direction == $side"]
        set pins [lmap pin $pins { expr {[get_property $pin name] in {clk ring_clk} ? [continue] : $pin} }]
        if {![llength $pins]} {
            fail_now "no $side pins on $quadrant"
        }
        foreach {check scene} {setup ss hold ss hold ff} {
            set delay [expr {$check eq "setup" ? "max" : "min"}]
            set paths [find_timing_paths -through $pins -path_delay $delay -scenes $scene -group_path_count 1]
            set worst ""
            foreach path $paths {
                if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
                    set worst $path
                }
            }
            if {$worst eq ""} {
                puts [format "  %-12s %-4s %-5s %-3s %8s" $quadrant [string range $side 0 2] $check $scene none]
                continue
            }
            set slack [get_property $worst slack]
            set from [get_full_name [get_property $worst startpoint]]
            set to [get_full_name [get_property $worst endpoint]]
            puts [format "  %-12s %-4s %-5s %-3s %8.3f  %s -> %s" $quadrant [string range $side 0 2] $check $scene $slack $from $to]
            check {$slack >= 0} [format "$mode $check at $scene across $quadrant: %.3f ns from $from to $to" $slack]
            with_output_to_variable text {
                report_checks -through $pins -path_delay $delay -scenes $scene -group_path_count 1 \
                    -fields {slew capacitance fanout} -digits 3
            }
            puts $report [format "\n%s %s pins, %s at %s" $quadrant $side $check $scene]
            puts $report $text
        }
    }
}
close $report

finish "flat timing of both levels in mode $mode ($report_file)"
