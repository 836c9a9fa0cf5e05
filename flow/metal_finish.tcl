source flow/common.tcl
source flow/$level/settings.tcl

set started [clock milliseconds]
set layout_corners {ss_100C_1v60 ff_n40C_1v95}
set eco_output $::env(OUTPUT)

# The patched layout is read from its DEF, as the routing step wrote it, with the views and both modes.
foreach corner $layout_corners {
    read_timing_views $corner
}
read_physical_views
read_def $eco_output.spliced.def
set ::clock_tree_built 1
read_constraints
source $platform_dir/setRC.tcl
set block [ord::get_db_block]

# BASE LAYERS AFTER
set before [dict create]
set channel [open $eco_output.base]
foreach line [split [string trim [read $channel]] \n] {
    dict set before [lindex $line 0] [lrange $line 1 end]
}
close $channel
set after [dict create]
foreach inst [$block getInsts] {
    dict set after [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set changed {}
dict for {name entry} $before {
    if {![dict exists $after $name]} {
        lappend changed "$name removed"
    } elseif {[dict get $after $name] ne $entry} {
        lappend changed "$name moved or changed from $entry to [dict get $after $name]"
    }
}
dict for {name entry} $after {
    if {![dict exists $before $name]} {
        lappend changed "$name added"
    }
}

write_db $eco_output.odb
write_def $eco_output.def
write_verilog -remove_cells [concat $fill_cells $tap_master] $eco_output.v

# TIMING ON EXTRACTED WIRES
foreach {corner short} $corners {
    if {$corner ni $layout_corners} continue
    extract_parasitics -ext_model_file [extraction_rules_file $corner]
    write_spef ${eco_output}_$short.spef
}
foreach scene [layout_scenes] {
    read_spef -corner $scene ${eco_output}_[lindex [split $scene _] 1].spef
}

set eco_nets {}
set new_nets {}
set channel [open $eco_output.nets]
foreach line [split [string trim [read $channel]] \n] {
    switch [lindex $line 0] {
        net { lappend eco_nets [lindex $line 1] }
        new { lappend new_nets [lindex $line 1] }
    }
}
close $channel

set report [open $eco_output.rpt w]
puts $report "metal-only ECO of $::env(DATABASE) by $::env(ECO_EDITS)"
puts $report "nets routed again: [llength $eco_nets]"
puts $report [string trimright [read [set channel [open $eco_output.route.rpt]]]]
close $channel
puts $report "base-layer changes: [llength $changed]"
foreach line $changed {
    puts $report "  $line"
}
foreach scene [layout_scenes] {
    puts $report [format "%-9s setup %7.3f ns  hold %7.3f ns" $scene \
        [sta::worst_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]]
}

# Setup and hold of the paths through the new nets, in both modes at both corners.
set pins {}
foreach name $new_nets {
    lappend pins {*}[get_pins -quiet -of_objects [get_nets -quiet [string map {\\ {}} $name]] -filter "direction == input"]
}
foreach scene [layout_scenes] {
    foreach delay {max min} {
        with_output_to_variable paths {
            report_checks -through $pins -path_delay $delay -scenes $scene -format end -group_path_count 20 -digits 3
        }
        puts $report "paths through the new nets, $scene, [expr {$delay eq "max" ? "setup" : "hold"}]:"
        puts $report [string trimright $paths]
    }
}
puts $report [format "run time %.1f min" [expr {([clock milliseconds] - $started) / 60000.0}]]
close $report
puts [read [open $eco_output.rpt]]

if {[llength $changed]} {
    fail "the ECO changed [llength $changed] cells of the base layers, listed in $eco_output.rpt"
}
