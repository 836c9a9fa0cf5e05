source flow/common.tcl

set short_corner $::env(CORNER)
set corner ""
foreach {name short} $corners {
    if {$short eq $short_corner} {
        set corner $name
    }
}
if {$corner eq ""} {
    fail "unknown corner $short_corner"
}

# ONE CORNER
# The budgets are resolved with this corner's views and parasitics alone, as sign-off reads the SDC, because with
# several corners loaded one register is chosen for all of them and sits off the mean at each.
read_timing_views $corner
read_db $::env(DATABASE)
read_spef $level_dir/final_$short_corner.spef

# RESOLVED CONSTRAINTS
# The project's SDC takes its port budgets from the built tree, and the written copy holds them as numbers with
# the reference pin that was chosen, so it needs no helper.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
write_sdc -digits 6 $::env(OUTPUT)
puts "[file tail $::env(OUTPUT)]: [file tail $::env(SDC)] at $corner, worst setup slack\
    [format %.4f [sta::worst_slack -max]] ns, hold [format %.4f [sta::worst_slack -min]] ns"
