source flow/common.tcl
source flow/$level/settings.tcl

set started [clock milliseconds]
set layout_corners {ss_100C_1v60 ff_n40C_1v95}
set edits $::env(ECO_EDITS)
set eco_output $::env(OUTPUT)
file mkdir [file dirname $eco_output]
open_layout $::env(DATABASE) 1
set block [ord::get_db_block]

# BASE LAYERS BEFORE
# Every instance, fill and taps too, with its master, place and orientation. A metal-only change keeps all of
# them as they are.
proc base_layers {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $cells
}
set cells_before [base_layers]

# EDITS
# The edits reconnect spare cells by name. Every net whose pins they change is routed again, and no other.
set touched_nets {}

proc eco_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} {
        fail "net $name exists already"
    }
    return $net
}

proc eco_connect {inst_name pin net} {
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} {
        fail "no instance $inst_name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        fail "no pin $pin on $inst_name"
    }
    # Spare cells and their tie nets are dont_touch, which also bars new connections, so the cell and both
    # nets are freed for the edit and marked again after it.
    set old [$iterm getNet]
    set held [lmap object [list $inst $old $net] { expr {$object ne "NULL" && [$object isDoNotTouch] ? $object : [continue]} }]
    foreach object $held {
        $object setDoNotTouch 0
    }
    if {$old ne "NULL"} {
        lappend ::touched_nets $old
        $iterm disconnect
    }
    $iterm connect $net
    lappend ::touched_nets $net
    foreach object $held {
        $object setDoNotTouch 1
    }
    puts "eco: $inst_name/$pin from [expr {$old eq "NULL" ? "nothing" : [$old getName]}] to [$net getName]"
}

# The unused spare of a kind whose group centre lies nearest a point, in microns. A spare is unused while its
# output is open.
proc nearest_spare {cell x y} {
    set best ""
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match "spare_*_$cell" [$inst getName]]} continue
        set used 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set used 1
            }
        }
        if {$used} continue
        set box [$inst getBBox]
        set distance [expr {hypot([microns [$box xCenter]] - $x, [microns [$box yCenter]] - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance [$inst getName]]
        }
    }
    if {$best eq ""} {
        fail "no unused spare $cell is left"
    }
    return [lindex $best 1]
}

# The edits run in a procedure of their own, so that their variables leave the stage's alone.
proc apply_edits {file} {
    source $file
}

global_route -start_incremental
apply_edits $edits
set touched_nets [lsort -unique $touched_nets]
if {![llength $touched_nets]} {
    fail "$edits changes no connection"
}

# ROUTING OF THE EDITED NETS
# Only the wires of the edited nets are taken out. The router may still move a few neighbouring wires, which
# a metal-only change allows.
foreach net $touched_nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -output_drc $eco_output.drc.rpt \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1
set violations [detailed_route_num_drvs]
set antennas [check_antennas -report_file $eco_output.antenna.rpt]

# BASE LAYERS AFTER
set cells_after [base_layers]
set changed {}
dict for {name entry} $cells_before {
    if {![dict exists $cells_after $name]} {
        lappend changed "$name removed"
    } elseif {[dict get $cells_after $name] ne $entry} {
        lappend changed "$name moved or changed from $entry to [dict get $cells_after $name]"
    }
}
dict for {name entry} $cells_after {
    if {![dict exists $cells_before $name]} {
        lappend changed "$name added"
    }
}

# WIRES OF THE EDITED NETS
set routed {}
foreach net $touched_nets {
    set layers {}
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set shapes [odb::dbWireShapeItr]
        set shape [odb::dbShape]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {![$shape isVia]} {
                lappend layers [[$shape getTechLayer] getName]
            }
        }
        set layers [lsort -unique $layers]
    }
    lappend routed [list [$net getName] [llength [$net getITerms]] $layers]
    puts "eco: net [$net getName], [llength [$net getITerms]] pins, routed on [join $layers {, }]"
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
set report [open $eco_output.rpt w]
puts $report "metal-only ECO of $::env(DATABASE) by $edits"
puts $report "nets routed again: [llength $touched_nets]"
foreach entry $routed {
    puts $report [format "  %-48s %3d pins  %s" {*}$entry]
}
puts $report "router violations: $violations, antenna violations: $antennas"
puts $report "base-layer changes: [llength $changed]"
foreach line $changed {
    puts $report "  $line"
}
foreach scene [layout_scenes] {
    puts $report [format "%-9s setup %7.3f ns  hold %7.3f ns" $scene \
        [sta::worst_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]]
}
foreach net $touched_nets {
    set pins [get_pins -quiet -of_objects [get_nets [$net getName]] -filter "direction == input"]
    foreach pin $pins {
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && $slack < 1e6} {
            puts $report [format "  %-48s setup slack %.3f ns" [get_full_name $pin] $slack]
        }
    }
}
puts $report [format "run time %.1f min" [expr {([clock milliseconds] - $started) / 60000.0}]]
close $report
puts [read [open $eco_output.rpt]]

if {[llength $changed]} {
    fail "the ECO changed [llength $changed] cells of the base layers, listed in $eco_output.rpt"
}
if {$violations || $antennas} {
    fail "the ECO leaves $violations router violations and $antennas antenna violations"
}
