source scripts/checks.tcl

# BOUNDS
# Every register is held to sign-off's port-register window of 0.30 ns about its level's mean arrival,
# because the boundary budgets assume both sides are clocked at the mean. SRAM and serializer pins get the
# macro window. The 5% derates on unshared clock branches cost up to a tenth of the insertion, and 5.0 ns
# at ss keeps that loss under 0.5 ns. The top's own clk registers are held 0.5 ns inside that bound, on the
# first extraction too.
set register_window 0.30
set macro_window 0.50
set insertion_limit 5.0
set top_insertion_limit 4.5
set estimate_error 0.05

set corner $::env(CORNER)
set parasitics $::env(PARASITICS)

read_db [required_file $::env(DATABASE)]
read_corner_libraries $corner
if {[info exists ::env(PARTITION_LIB)]} {
    read_liberty [required_file $::env(PARTITION_LIB)]
}
set block [ord::get_db_block]
set level [$block getName]
if {![clock_tree_built $block clk]} {
    fail_now "$::env(DATABASE) has no clock tree on clk"
}
read_spef [required_file ${parasitics}_$corner.spef]
set channel [open [required_file $parasitics.parasitics]]
set origin [gets $channel]
close $channel
set ::clock_tree_built 1
read_sdc [required_file constraints/${level}_func.sdc]
set_propagated_clock [all_clocks]

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [get_full_name [sta::db_inst_to_sta $inst]]
    }
}

# Clock arrival at a pin, midway between its early and late rising edge.
proc arrival {pin} {
    return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
}

proc summary {values} {
    set sorted [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    return [list $mean [lindex $sorted 0] [lindex $sorted end] [llength $values]]
}

puts "clock tree: $level at $corner, $::env(DATABASE), parasitics $origin"

# REGISTERS OF THIS LEVEL
set result [dict create]
foreach clock {clk ring_clk} {
    set arrivals {}
    foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
        if {[get_full_name [get_cells -of_objects $pin]] in $macros} continue
        lappend arrivals [arrival $pin]
    }
    if {![llength $arrivals]} {
        fail_now "no registers on $clock in $level"
    }
    lassign [summary $arrivals] mean lowest highest count
    dict set result $clock [list $mean $lowest $highest $count]
    puts [format "clock tree: %-8s %5d registers, insertion %.3f to %.3f ns, mean %.3f ns, skew %.3f ns" \
        $clock $count $lowest $highest $mean [expr {$highest - $lowest}]]
    check {$highest - $mean <= $register_window && $mean - $lowest <= $register_window} \
        [format "%s registers of %s at %s reach from %.3f to %.3f ns, over %.2f ns from their mean of %.3f ns" \
            $clock $level $corner $lowest $highest $register_window $mean]
    set limit [expr {$level eq "groundsel_tsp" && $clock eq "clk" ? $top_insertion_limit : $insertion_limit}]
    if {$corner eq "ss"} {
        check {$highest <= $limit} [format "%s insertion in %s is %.3f ns at ss, over %.1f ns" \
            $clock $level $highest $limit]
    }
}

if {$level eq "tsp_quadrant"} {
    set channel [open $::env(OUTPUT) w]
    puts $channel $result
    close $channel
    finish "clock tree of $level at $corner"
    exit 0
}

# PARTITIONS AT THE TOP
# A partition's registers are clocked at the top's arrival on its clock pin plus their arrival inside it.
set channel [open [required_file $::env(PARTITION_RESULT)]]
set partition [read $channel]
close $channel
foreach clock {clk ring_clk} {
    lassign [dict get $result $clock] top_mean
    lassign [dict get $partition $clock] inner_mean inner_lowest inner_highest
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "tsp_quadrant"} continue
        set pin [get_pins [$inst getName]/$clock]
        set at_pin [arrival $pin]
        set lowest [expr {$at_pin + $inner_lowest}]
        set highest [expr {$at_pin + $inner_highest}]
        puts [format "clock tree: %-8s %s pin %.3f ns, registers %.3f to %.3f ns, mean %+.3f ns from the top's" \
            $clock [$inst getName] $at_pin $lowest $highest [expr {$at_pin + $inner_mean - $top_mean}]]
        check {$highest - $top_mean <= $register_window && $top_mean - $lowest <= $register_window} \
            [format "%s registers of %s at %s reach from %.3f to %.3f ns, over %.2f ns from the top's mean of %.3f ns" \
                $clock [$inst getName] $corner $lowest $highest $register_window $top_mean]
        if {$corner eq "ss"} {
            check {$highest <= $insertion_limit} [format "%s insertion through %s is %.3f ns at ss, over %.1f ns" \
                $clock [$inst getName] $highest $insertion_limit]
        }
    }
}

# SRAM AND SERIALIZER CLOCK PINS
lassign [dict get $result clk] top_mean
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match sky130_sram_* $master] && $master ne "link_serializer"} continue
    foreach pin [get_pins -quiet -of_objects [sta::db_inst_to_sta $inst] -filter is_clock] {
        set offset [expr {[arrival $pin] - $top_mean}]
        puts [format "clock tree: %-36s %+.3f ns from the registers' mean" [get_full_name $pin] $offset]
        check {abs($offset) <= $macro_window} [format "%s is clocked %+.3f ns from the registers' mean at %s, over %.2f ns" \
            [get_full_name $pin] $offset $corner $macro_window]
    }
}

# ESTIMATE AGAINST EXTRACTION
# The mean arrival at each depth of the tree on the global routes that the route stage built it on, against
# the same pins extracted.
if {[info exists ::env(CLOCK_ESTIMATE)]} {
    set depths {}
    set channel [open [required_file $::env(CLOCK_ESTIMATE)]]
    while {[gets $channel line] >= 0} {
        set inst [$block findInst [lindex $line 1]]
        if {$inst eq "NULL" || [$inst findITerm [lindex $line 2]] eq "NULL"} {
            fail_now "the estimate names [lindex $line 1]/[lindex $line 2], which $::env(DATABASE) does not have"
        }
        set pin [sta::db_to_sta_pin [$inst findITerm [lindex $line 2]]]
        dict lappend depths [lindex $line 0] [list [lindex $line 3] [arrival $pin]]
    }
    close $channel
    if {![dict size $depths]} {
        fail_now "$::env(CLOCK_ESTIMATE) lists no pins"
    }
    puts [format "clock tree: %5s %6s %9s %9s %9s" depth pins estimate extracted error]
    foreach depth [lsort -integer [dict keys $depths]] {
        set pairs [dict get $depths $depth]
        set estimated [expr {[tcl::mathop::+ {*}[lmap pair $pairs { lindex $pair 0 }]] / [llength $pairs]}]
        set extracted [expr {[tcl::mathop::+ {*}[lmap pair $pairs { lindex $pair 1 }]] / [llength $pairs]}]
        puts [format "clock tree: %5d %6d %9.3f %9.3f %+9.3f" $depth [llength $pairs] $estimated $extracted \
            [expr {$extracted - $estimated}]]
        check {abs($extracted - $estimated) <= $estimate_error} [format \
            "depth %d of the tree comes out %+.3f ns from its estimate at %s, over %.2f ns" $depth \
            [expr {$extracted - $estimated}] $corner $estimate_error]
    }
}

finish "clock tree of $level at $corner"
