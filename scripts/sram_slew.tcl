source scripts/checks.tcl

set parasitics $::env(PARASITICS)
set report_file $::env(REPORT)
set limit 0.5                        ;# ns, the plan's slew limit on every SRAM input

# VIEWS AND PARASITICS
read_db [required_file $::env(DATABASE)]
read_corner_libraries ss
set block [ord::get_db_block]
read_spef [required_file ${parasitics}_ss.spef]
set channel [open [required_file $parasitics.parasitics]]
set origin [gets $channel]
close $channel

set tree [clock_tree_built $block clk]
set ::clock_tree_built $tree
read_sdc [required_file constraints/groundsel_tsp_func.sdc]
if {$tree} {
    set_propagated_clock [all_clocks]
}
puts "SRAM inputs: $::env(DATABASE), parasitics $origin"

# SLEW AT EVERY SRAM INPUT
# The clock pins are held to the clock slew limit with the tree, so only address, data, mask, select and write
# enable pins are read here. A pin that is not driven has no slew and fails.
set macros {}
foreach inst [$block getInsts] {
    if {[string match sky130_sram_* [[$inst getMaster] getName]]} {
        lappend macros $inst
    }
}
set macros [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $macros]
if {[llength $macros] != 6} {
    fail_now "[llength $macros] SRAM instances in [$block getName], not 6"
}

set report [open $report_file w]
puts $report "parasitics $origin"
puts $report [format "%-40s %6s %9s %s" macro pins worst_ns pin]
foreach inst $macros {
    set worst -1.0
    set worst_pin ""
    set count 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set name [[$iterm getMTerm] getName]
        if {[string match clk* $name]} continue
        set pin_name "[$inst getName]/$name"
        if {[$iterm getNet] eq "NULL"} {
            check 0 "$pin_name is not connected"
            continue
        }
        set pin [get_pins $pin_name]
        set slew [get_property $pin slew_max]
        if {![string is double -strict $slew]} {
            check 0 "$pin_name has no slew"
            continue
        }
        incr count
        check {$slew <= $limit} [format "%s slew %.3f ns at ss, above %.2f ns" $pin_name $slew $limit]
        if {$slew > $worst} {
            set worst $slew
            set worst_pin $name
        }
    }
    if {!$count} {
        check 0 "no input pin of [$inst getName] was read"
        continue
    }
    set line [format "%-40s %6d %9.3f %s" [$inst getName] $count $worst $worst_pin]
    puts $report $line
    puts "SRAM inputs: $line"
}
close $report

finish [format "SRAM input slew at most %.2f ns at ss (%s)" $limit $report_file]
