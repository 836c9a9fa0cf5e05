source flow/common.tcl
source flow/$level/settings.tcl

# Routes the nets of a metal-only ECO alone. The router would move neighbouring wires, clock trunks too, to
# make way, so every other net becomes a special net here with its shapes as special wires, which the router
# leaves where they are. Only the edited nets' wiring is taken from this session.
set eco_output $::env(OUTPUT)
read_physical_views
read_def $eco_output.edited.def
set block [ord::get_db_block]
set tech [ord::get_db_tech]

set eco_nets {}
set channel [open $eco_output.nets]
foreach line [split [string trim [read $channel]] \n] {
    switch [lindex $line 0] {
        routing_layers { lassign [lrange $line 1 end] low high }
        held_layers { set held_layers [lrange $line 1 end] }
        net { lappend eco_nets [lindex $line 1] }
    }
}
close $channel

# OTHER NETS HELD
set held 0
set held_wires {}
foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || [$net getName] in $eco_nets} continue
    if {$wire eq "NULL"} {
        $net setSpecial
        continue
    }
    set special [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            odb::dbSBox_create $special $via $x $y NONE
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    lappend held_wires $special
    incr held
}
puts "eco: $held nets held as special wires, [llength $eco_nets] nets to route"

# ROUTING
set_routing_layers -signal $low-$high
global_route -congestion_report_file $eco_output.congestion.rpt
if {[info exists ::env(ECO_ROUTE_HOOK)]} {
    source $::env(ECO_ROUTE_HOOK)
} else {
    detailed_route -output_drc $eco_output.drc.rpt -bottom_routing_layer $low -top_routing_layer $high -verbose 1
}
set violations [detailed_route_num_drvs]
set antennas [check_antennas -report_file $eco_output.antenna.rpt]

# WIRES OF THE EDITED NETS
set report [open $eco_output.route.rpt w]
set misplaced {}
foreach name $eco_nets {
    set net [$block findNet $name]
    set layers {}
    if {[$net getWire] ne "NULL"} {
        set shapes [odb::dbWireShapeItr]
        set shape [odb::dbShape]
        $shapes begin [$net getWire]
        while {[$shapes next $shape]} {
            if {![$shape isVia]} {
                lappend layers [[$shape getTechLayer] getName]
                continue
            }
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            foreach box [$via getBoxes] {
                lappend layers [[$box getTechLayer] getName]
            }
        }
    }
    set layers [lsort -unique $layers]
    set pins [llength [$net getITerms]]
    if {$pins > 1 && ![llength $layers]} {
        lappend misplaced "$name is not routed"
    }
    foreach layer $layers {
        if {$layer in $held_layers} {
            lappend misplaced "$name uses held layer $layer"
        }
    }
    puts $report [format "  %-48s %3d pins  %s" $name $pins [join $layers {, }]]
}
puts $report "router violations: $violations, antenna violations: $antennas"
close $report
puts [read [set channel [open $eco_output.route.rpt]]]
close $channel
# Only the edited nets are taken from this session. The held copies go first, because some of the router's
# small patches cannot be written as special wires.
foreach special $held_wires {
    odb::dbSWire_destroy $special
}
write_def $eco_output.routed.def

if {[llength $misplaced]} {
    fail [join $misplaced {; }]
}
if {$violations || $antennas} {
    fail "the ECO's routes leave $violations router violations and $antennas antenna violations"
}
