source scripts/checks.tcl

set supply 1.8
set limit_share 0.02
set nets {vccd1 vssd1}

# Macro loads on the digital supply, 5 mA for each SRAM and the serializer's 3 mA of digital current. Its
# 15 mA of analog current flows on vdda and vssa, which this check leaves to sign-off.
set macro_watts {
    sky130_sram_1kbyte_1rw1r_32x256_8 0.009
    sky130_sram_2kbyte_1rw1r_32x512_8 0.009
    link_serializer 0.0054
}

# VIEWS AND POWER
# The limit is judged at the power of the sustained workload, per instance from the level's sign-off run.
# The timer's default activity at tt gives a second figure, for sensitivity only.
read_db [required_file $::env(DATABASE)]
read_corner_libraries tt
set block [ord::get_db_block]
set level [$block getName]
read_sdc [required_file constraints/${level}_func.sdc]
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
if {[has_signal_routing $block]} {
    extract_parasitics -ext_model_file [required_file [corner_rules tt]]
    set wires "extracted"
} else {
    estimate_parasitics -placement
    set wires "estimated from placement"
}
foreach net $nets {
    set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "vccd1" ? $supply : 0.0}]
}

# Power of each instance in watts from a sign-off power table, keyed by the name without escapes.
proc read_workload_power {file} {
    set channel [open [required_file $file]]
    set header [split [gets $channel] \t]
    set name_column [lsearch -exact $header instance]
    set total_column [lsearch -exact $header total_w]
    if {$name_column < 0 || $total_column < 0} {
        fail_now "$file has no instance and total_w columns"
    }
    set power [dict create]
    set line_number 1
    while {[gets $channel line] >= 0} {
        incr line_number
        set fields [split $line \t]
        set watts [lindex $fields $total_column]
        if {[llength $fields] != [llength $header] || ![string is double -strict $watts]} {
            fail_now "$file line $line_number cannot be read: $line"
        }
        dict set power [lindex $fields $name_column] $watts
    }
    close $channel
    if {![dict size $power]} {
        fail_now "$file lists no instance"
    }
    return $power
}

proc plain_name {inst} {
    return [string map {\\ {}} [$inst getName]]
}

# Gives every standard cell its workload power. An instance that the table lacks, or a table entry that the
# layout lacks, means the table is from another layout.
proc apply_workload_power {block power} {
    set missing {}
    set seen 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set name [plain_name $inst]
        if {![dict exists $power $name]} {
            lappend missing $name
            continue
        }
        set_pdnsim_inst_power -inst [$inst getName] -power [dict get $power $name]
        incr seen
    }
    if {[llength $missing]} {
        fail_now "[llength $missing] instances have no workload power, such as [lrange $missing 0 4]"
    }
    set blocks [llength [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]]
    if {$seen + $blocks != [dict size $power]} {
        fail_now "the workload table lists [dict size $power] instances, the layout $seen cells and $blocks macros"
    }
    return $seen
}

# Worst drop or rise on a net from the solver's voltage file, over the rows of the named instances or all
# rows, as {volts instance}.
proc worst_drop {net file {instances {}}} {
    set channel [open [required_file $file]]
    gets $channel
    set worst ""
    while {[gets $channel line] >= 0} {
        lassign [split $line ,] instance terminal layer x y voltage
        set instance [string map {\\ {}} $instance]
        if {[llength $instances] && $instance ni $instances} continue
        set drop [expr {$net eq "vccd1" ? $::supply - $voltage : $voltage}]
        if {$worst eq "" || $drop > [lindex $worst 0]} {
            set worst [list $drop $instance]
        }
    }
    close $channel
    if {$worst eq ""} {
        fail_now "the solver gave no voltages on $net in $file"
    }
    return $worst
}

# The solver places sources of its own where a net has no pins to feed it, which would judge a layout that
# nothing feeds. That is taken as a failure.
proc analyze_net {net file} {
    with_output_to_variable log { analyze_power_grid -net $net -voltage_file $file }
    if {[regexp {PSM-007[0-9]\]} $log]} {
        fail_now "the solver found no pin to feed $net and made up its own sources"
    }
}

set out $::env(OUTPUT)
file mkdir [file dirname $out]
set workload [read_workload_power $::env(POWER)]
puts "ir: $::env(DATABASE), wires $wires, workload power from $::env(POWER)"

if {$level eq "tsp_quadrant"} {
    # PARTITION
    # The solver feeds the partition over its whole met4 supply pins. The drop up to those pins is the top's.
    set default_watts [lindex [sta::design_power [sta::cmd_scene]] 3]
    set result [dict create database $::env(DATABASE) wires $wires]
    foreach activity {default workload} {
        if {$activity eq "workload"} {
            apply_workload_power $block $workload
            set watts [tcl::mathop::+ {*}[dict values $workload]]
        } else {
            set watts $default_watts
        }
        dict set result $activity watts $watts
        foreach net $nets {
            analyze_net $net ${out}_${activity}_$net.csv
            lassign [worst_drop $net ${out}_${activity}_$net.csv] drop instance
            dict set result $activity $net [list $drop $instance]
            puts [format "ir: partition %-8s %s worst %.3f mV at %s, %.2f mW" $activity $net [expr {1e3 * $drop}] \
                $instance [expr {1e3 * $watts}]]
        }
    }
    set channel [open $out.result w]
    puts $channel $result
    close $channel
    puts "ir: partition result in $out.result"
    exit 0
}

# TOP
# Every copy of the partition draws the partition's own power, spread by the solver over its supply pins.
set channel [open [required_file $::env(PARTITION_RESULT)]]
set partition [read $channel]
close $channel
set quadrants {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "tsp_quadrant"} {
        lappend quadrants [$inst getName]
    }
}
if {[llength $quadrants] != 4} {
    fail_now "[llength $quadrants] partition instances in $::env(DATABASE), not 4"
}

set limit [expr {$limit_share * $supply}]
puts [format "ir: limit %.0f mV (2%% of %.1f V) on the sum of both levels, judged at the workload's power" \
    [expr {1e3 * $limit}] $supply]
puts "ir: partition [dict get $partition database], wires [dict get $partition wires]"
puts [format "ir: %-8s %-6s %9s %9s %9s %9s  %s" activity net partition top sum top_worst "worst partition copy"]
foreach activity {default workload} {
    if {$activity eq "workload"} {
        apply_workload_power $block $workload
    }
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {$master eq "tsp_quadrant"} {
            set_pdnsim_inst_power -inst [$inst getName] -power [dict get $partition $activity watts]
        } elseif {[dict exists $macro_watts $master]} {
            set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_watts $master]
        }
    }
    foreach net $nets {
        analyze_net $net ${out}_${activity}_$net.csv
        lassign [worst_drop $net ${out}_${activity}_$net.csv $quadrants] top_drop quadrant
        lassign [worst_drop $net ${out}_${activity}_$net.csv] top_worst top_worst_instance
        set partition_drop [lindex [dict get $partition $activity $net] 0]
        set sum [expr {$partition_drop + $top_drop}]
        puts [format "ir: %-8s %-6s %6.2f mV %6.2f mV %6.2f mV %6.2f mV  %s (top worst at %s)" $activity $net \
            [expr {1e3 * $partition_drop}] [expr {1e3 * $top_drop}] [expr {1e3 * $sum}] [expr {1e3 * $top_worst}] \
            $quadrant $top_worst_instance]
        if {$activity eq "workload"} {
            check {$sum <= $limit} [format "%s: %.2f mV in the partition and %.2f mV at the pins of %s give %.2f mV, over %.0f mV" \
                $net [expr {1e3 * $partition_drop}] [expr {1e3 * $top_drop}] $quadrant [expr {1e3 * $sum}] [expr {1e3 * $limit}]]
        }
    }
}

finish "summed static IR drop of both levels at the workload's power"
