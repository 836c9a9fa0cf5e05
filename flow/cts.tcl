source flow/common.tcl
source flow/clock.tcl
source flow/$level/settings.tcl

set started [clock milliseconds]
open_layout $level_dir/2_place.odb 0
set block [ord::get_db_block]

# SRAM PORT CLOCK GATES
# Each SRAM port's clock gate is moved beside the SRAM's clock pin, so that it drives a short wire to the
# pin, and takes the strongest gate of the library. The long wire is then on the gate's input, where the
# tree's own buffers drive it. A gate of a pin on the SRAM row's south edge goes into the channel beside the
# SRAM instead of under it, because the strip under the row is reached only through those channels.
set moved 0
foreach pattern $gated_clock_macros {
    foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ $pattern"] -filter is_clock] {
        set iterm [sta::sta_to_db_pin $pin]
        set gate [net_driver [$iterm getNet]]
        if {$gate eq "NULL" || ![is_clock_gate $gate]} {
            fail "[get_full_name $pin] is not driven by a clock gate"
        }
        $gate swapMaster [[ord::get_db] findMaster $macro_clock_gate]
        $gate setLocation {*}[beside_macro_pin $iterm [expr {$macro_halo + 2.0}] $clock_gate_avoided_sides]
        $gate setPlacementStatus PLACED
        incr moved
    }
}
if {$moved} {
    detailed_placement
    puts "clock tree: $moved SRAM port clock gates stand beside their pins"
}

# MACRO CLOCK PINS
# The tree builder clocks a macro early by the insertion that its view states. The serializer's hold must not
# rest on such an advance, so its clock pin leaves the net while the tree is built and joins the register
# leaf nearest to it afterwards. The SRAM port clock gates do the same at the top, because as sinks at both
# ends of the die they spread the tree over its whole width and came out up to 0.5 ns after the registers.
# The partitions stay in the tree, early by their own insertion.
set detached {}
foreach iterm [macro_clock_sinks $leaf_clocked_macros] {
    lappend detached $iterm [$iterm getNet]
    $iterm disconnect
}
puts "clock tree: [expr {[llength $detached] / 2}] macro clock sinks kept off the tree"

# TOP CLOCK DISTRIBUTION
# Where the level has a designed trunk, the tree builder grows trees from the trunk's root net and from the
# other clocks' ports only, and the trunk's buffers stay as they are.
set clock_tree_nets {}
if {[info exists clock_trunk_port]} {
    source flow/clock_trunk.tcl
    foreach root [build_clock_trunk $clock_trunk_port] {
        lappend clock_tree_nets [$root getName]
    }
    foreach clock [all_clocks] {
        foreach port [get_ports -quiet [get_property $clock sources]] {
            if {[get_name $port] ne $clock_trunk_port} {
                lappend clock_tree_nets [get_name [get_nets -of_objects $port]]
            }
        }
    }
}

# CLOCK TREES
# A tree builder with skew and slew limits of its own takes them in a hook. The trees behind the clock gates
# are built first, so that the trees above them allow for their delay.
set gated_nets {}
foreach inst [$block getInsts] {
    if {[is_clock_gate $inst] && [[$inst findITerm CLK] getNet] ne "NULL"} {
        lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
# The small trees behind the gates get no non-default rule, because the gates stand close together in the
# middle band's centre, where their rules overflowed global routing.
set level_rule $clock_rule
set tree_passes [expr {[llength $clock_tree_nets] ? [list $gated_nets none $clock_tree_nets $level_rule] : [list {} $level_rule]}]
foreach {clock_tree_nets clock_rule} $tree_passes {
    if {[info exists ::env(CLOCK_TREE_HOOK)]} {
        source $::env(CLOCK_TREE_HOOK)
    } else {
        clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -apply_ndr $clock_rule
    }
}
set clock_rule $level_rule

foreach {iterm net} $detached {
    set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set leaf [nearest_leaf $iterm $net]
    if {$leaf eq "NULL"} {
        fail "no register leaf of [$net getName] near $pin_name"
    }
    $iterm connect $leaf
    puts "clock tree: $pin_name joins [$leaf getName]"
}

# An SRAM port clock gate takes the place of a leaf buffer, so it is fed from the input of the leaf that it
# joined. Its SRAM pin is then clocked at the level of the registers and not a stage later.
foreach iterm [macro_clock_sinks $buffered_clock_macros] {
    if {![is_clock_gate [$iterm getInst]]} continue
    set feed [[[net_driver [$iterm getNet]] findITerm A] getNet]
    $iterm disconnect
    $iterm connect $feed
}

# A leaf that reaches a macro clock sink from far off gives it a slow edge, so such a sink gets a buffer of
# its own beside it, on the same leaf. The leaves of the sparse registers along the SRAM row span up to
# 1.4 mm, and a buffer beside the leaf's driver left the wire and the slow edge on the sink's side.
foreach iterm [macro_clock_sinks $buffered_clock_macros] {
    set pin [sta::db_to_sta_pin $iterm]
    set driver [net_driver [$iterm getNet]]
    if {$driver eq "NULL" || [microns [distance $iterm $driver]] <= $macro_clock_reach} continue
    set box [$iterm getBBox]
    insert_buffer -buffer_cell $macro_clock_buffer -load_pins $pin \
        -location [list [microns [$box xCenter]] [microns [$box yCenter]]] \
        -buffer_name clkbuf_macro -net_name clknet_macro
    puts "clock tree: [get_full_name $pin] gets a buffer of its own"
}

# The port budgets follow the tree from here on.
set ::clock_tree_built 1
read_constraints

# The partitions' registers and the top's are brought together by pad buffers in the trunk.
if {[info exists clock_trunk_port]} {
    estimate_parasitics -placement
    balance_trunk $clock_trunk_port $quadrant_abstract/tsp_quadrant_ss.lib {estimate_parasitics -placement}
}

# TIMING REPAIR
# Setup and hold are repaired in both modes at both corners, with a hold margin that covers the step from
# estimated to extracted wires at the fast corner.
estimate_parasitics -placement
repair_design_rules
repair_timing -setup -hold -hold_margin $hold_margin
detailed_placement
improve_placement
check_placement

# REPORTS
estimate_parasitics -placement
set report $level_dir/reports/3_cts.rpt
report_clock_skew -scenes func_ss -digits 3 > $report
report_clock_latency -scenes func_ss -digits 3 >> $report
report_macro_clock_pins $report
report_port_tree scan_en $report
report_checks -path_delay max -scenes func_ss -group_path_count 5 -fields {slew capacitance fanout} -digits 3 >> $report
foreach scene {func_ss func_ff shift_ff} {
    report_checks -path_delay min -scenes $scene -group_path_count 5 -digits 3 >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area
write_metrics 3_cts $started

write_db $level_dir/3_cts.odb
