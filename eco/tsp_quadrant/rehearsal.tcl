# Two spare inverters in series on bit 0 of the register file's active threshold, which the filter copies into
# its own register when a hit starts. The net has a whole cycle in hand, and the pair keeps its function.
set net [[ord::get_db_block] findNet {u_regs.active_threshold\[0\]}]
if {$net eq "NULL"} {
    fail "no net u_regs.active_threshold\[0\]"
}
set loads {}
foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
        set box [[$iterm getInst] getBBox]
    } else {
        lappend loads [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
}

set first [nearest_spare inv_0 [microns [$box xCenter]] [microns [$box yCenter]]]
set second [string map {_inv_0 _inv_1} $first]
set middle_net [eco_net eco_rehearsal_middle]
set output_net [eco_net eco_rehearsal_output]
eco_connect $first A $net
eco_connect $first Y $middle_net
eco_connect $second A $middle_net
eco_connect $second Y $output_net
foreach load $loads {
    eco_connect {*}$load $output_net
}
