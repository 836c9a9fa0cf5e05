source flow/common.tcl
source flow/$level/settings.tcl

set layout_corners {ss_100C_1v60 ff_n40C_1v95}
set edits $::env(ECO_EDITS)
set eco_output $::env(OUTPUT)
file mkdir [file dirname $eco_output]
open_layout $::env(DATABASE) 1
set block [ord::get_db_block]

# BASE LAYERS BEFORE
# Every instance, fill and taps too, with its master, place and orientation. A metal-only change keeps all of
# them as they are, which the last step of the stage compares.
set channel [open $eco_output.base w]
foreach inst [$block getInsts] {
    puts $channel [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
close $channel

# EDITS
# The edits reconnect spare cells by name. Every net whose pins they change is routed again, and no other. An
# edit script may set routing_layers, the lowest and highest layer for those nets, and held_layers, the
# metal and cut layers that must keep every shape, so that their masks stay as they are.
set touched_nets {}
set new_nets {}
set routing_layers [list $min_routing_layer $max_routing_layer]
set held_layers {}

proc eco_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} {
        fail "net $name exists already"
    }
    lappend ::new_nets $name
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

# A spare is unused while its output is open. The tie cell holds its group's inputs and counts as unused.
proc spare_used {inst} {
    if {[string match *_tie [$inst getName]]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return 1
        }
    }
    return 0
}

# The unused spare of a kind whose group centre lies nearest a point, in microns.
proc nearest_spare {cell x y} {
    set best ""
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match "spare_*_$cell" [$inst getName]] || [spare_used $inst]} continue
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

# Metal and cut layers that a net's wire uses.
proc wire_layers {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set layers {}
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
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
    return [lsort -unique $layers]
}

# The edits run in a procedure of their own, so that their variables leave the stage's alone.
proc apply_edits {file} {
    source $file
}

apply_edits $edits
set touched_nets [lsort -unique $touched_nets]
if {![llength $touched_nets]} {
    fail "$edits changes no connection"
}

# NETS TO ROUTE AGAIN
# Their wires are taken out here and the next step routes them alone. A net with a shape on a held layer
# would lose it, so the edits must reach such a signal through a net that has none.
set on_held {}
foreach net $touched_nets {
    set used [lmap layer [wire_layers $net] { expr {$layer in $held_layers ? $layer : [continue]} }]
    if {[llength $used]} {
        lappend on_held "[$net getName] ([join $used {, }])"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
if {[llength $on_held]} {
    fail "edited nets have wires on held layers: [join $on_held {; }]"
}

write_def $eco_output.edited.def
set channel [open $eco_output.nets w]
puts $channel [list routing_layers {*}$routing_layers]
puts $channel [list held_layers {*}$held_layers]
foreach net $touched_nets {
    puts $channel [list net [$net getName]]
}
foreach name $new_nets {
    puts $channel [list new $name]
}
close $channel
puts "eco: [llength $touched_nets] nets to route on [join $routing_layers { to }], held layers: [join $held_layers {, }]"
