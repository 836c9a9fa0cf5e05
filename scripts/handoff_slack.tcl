source scripts/checks.tcl

set level $::env(LEVEL)
set views $::env(VIEWS)
set corner $::env(CORNER)
set sdc $::env(SDC)
set library [corner_library $corner]

# HAND-OFF VIEWS AT ONE CORNER
read_lef [required_file $platform_dir/lef/sky130_fd_sc_hd.tlef]
read_lef [required_file $platform_dir/lef/sky130_fd_sc_hd_merged.lef]
set libraries [list $cell_kit/lib/sky130_fd_sc_hd__$library.lib]
if {$level eq "groundsel_tsp"} {
    set sram_lefs [lsort [glob -nocomplain $sram_views/*.lef]]
    if {[llength $sram_lefs] != 2} {
        fail_now "expected 2 SRAM LEFs in $sram_views, found [llength $sram_lefs]"
    }
    foreach lef $sram_lefs {
        read_lef $lef
    }
    read_lef [required_file $views/link_serializer/link_serializer.lef]
    read_lef [required_file $views/tsp_quadrant/tsp_quadrant.lef]
    lappend libraries {*}[lsort [glob -nocomplain $sram_views/*.lib]] \
        $views/link_serializer/link_serializer_$library.lib $views/tsp_quadrant/tsp_quadrant_$corner.lib
}
foreach lib $libraries {
    read_liberty [required_file $lib]
}
read_verilog [required_file $views/$level/$level.v]
link_design $level
read_spef [required_file $views/$level/${level}_$corner.spef]

# CONSTRAINTS
# The project's SDC resolves its port budgets on the built tree through the sign-off helper, with clocks
# propagated as sign-off times them. A hand-off SDC is read as it stands.
if {$::env(KIND) eq "project"} {
    set ::clock_tree_built 1
    read_sdc [required_file $sdc]
    set_propagated_clock [all_clocks]
} else {
    read_sdc [required_file $sdc]
}

# SLACK
# The worst setup and hold slack of the level, then of the paths from each input and to each output, in ns.
proc port_slack {side direction port} {
    set paths [find_timing_paths -$direction $port -path_delay $side -group_path_count 1]
    if {![llength $paths]} {
        return none
    }
    set worst [tcl::mathfunc::min {*}[lmap path $paths { $path slack }]]
    return [format %.6f [expr {$worst * 1e9}]]
}

set lines {}
foreach {name side} {setup max hold min} {
    lappend lines [format "%s * %.6f" $name [sta::worst_slack -$side]]
}
foreach {ports direction} [list [all_inputs -no_clocks] from [all_outputs] to] {
    foreach port [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $ports] {
        foreach {name side} {setup max hold min} {
            lappend lines "$name [get_full_name $port] [port_slack $side $direction $port]"
        }
    }
}
set channel [open $::env(OUTPUT).part w]
puts $channel [join $lines \n]
close $channel
file rename -force $::env(OUTPUT).part $::env(OUTPUT)
puts "[file tail $sdc] at $corner: [lindex $lines 0 2] ns setup, [lindex $lines 1 2] ns hold"
