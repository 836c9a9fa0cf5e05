source flow/common.tcl
source flow/die.tcl
source flow/scan.tcl
source flow/$level/settings.tcl

read_physical_views
read_timing_views $timing_corner
read_verilog $level_dir/synth/$level.v
link_design $level

set block [ord::get_db_block]
set tech [ord::get_db_tech]

# DIE
initialize_floorplan -site unithd \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y \
                    [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
source $platform_dir/make_tracks.tcl
puts [format "die: %.2f x %.2f um from a south row of %.2f um" $die_width $die_height [expr {$die_width - 2 * $die_edge_gap}]]

# MACROS BY QUERY
set row_instance [dict create \
    coef_lo    [macro_instance [dict get $masters coef] {^u_coef_lo\.}] \
    coef_hi    [macro_instance [dict get $masters coef] {^u_coef_hi\.}] \
    serializer [macro_instance [dict get $masters serializer] {^u_serializer$}]]
for {set bank 0} {$bank < 4} {incr bank} {
    dict set row_instance event$bank [macro_instance [dict get $masters event] "^u_event\\\[$bank\\\]\\."]
}
for {set quadrant 0} {$quadrant < 4} {incr quadrant} {
    lappend quadrants [macro_instance tsp_quadrant "^u_quadrant$quadrant\$"]
}
set macro_count [llength [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]]
if {$macro_count != [dict size $row_instance] + 4} {
    fail "$macro_count macros in the netlist, but the floorplan places [expr {[dict size $row_instance] + 4}]"
}

# SOUTH ROW
# SRAM top edges lie just above a multiple of the track step, where the router reached every top pin.
set serializer [dict get $row_instance serializer]
set serializer_x [snap_down [expr {[dict get $row_x serializer] + $site_width / 2}] $site_width]
set serializer_y $keepout
$serializer setOrient R0
$serializer setLocation [dbu $serializer_x] [dbu $serializer_y]
$serializer setPlacementStatus FIRM

dict for {name inst} $row_instance {
    if {$name eq "serializer"} continue
    set height [microns [[$inst getMaster] getHeight]]
    set top [expr {[snap_up [expr {$south_channel + $height - $sram_top_offset}] $sram_track_step] + $sram_top_offset}]
    set x [dict get $row_x $name]
    $inst setOrient [expr {$x > $serializer_x ? "MY" : "R0"}]
    $inst setLocation [dbu $x] [dbu [expr {$top - $height}]]
    $inst setPlacementStatus FIRM
}

# NORTH ROW
set quadrant_master [[lindex $quadrants 0] getMaster]
set quadrant_height [microns [$quadrant_master getHeight]]
set channel [snap_down $quadrant_channel $site_width]
set row_start [snap_down [expr {($die_width - 4 * $quadrant_width - 3 * $channel) / 2}] $site_width]
set quadrant_y [snap_down [expr {$die_height - $north_strip - $quadrant_height}] $row_height]
if {abs([microns [$quadrant_master getWidth]] - $quadrant_width) > 0.001} {
    fail "partition abstract is [microns [$quadrant_master getWidth]] um wide, the die gives $quadrant_width um"
}
foreach inst $quadrants {
    set x [expr {$row_start + [lsearch $quadrants $inst] * ($quadrant_width + $channel)}]
    $inst setOrient R0
    $inst setLocation [dbu $x] [dbu $quadrant_y]
    $inst setPlacementStatus FIRM
}

# KEEP-OUT
set serializer_box [$serializer getBBox]
lassign [box_list $serializer_box] body_left body_bottom body_right body_top
set keepout_box [list [expr {$body_left - [dbu $keepout]}] [expr {$body_bottom - [dbu $keepout]}] \
                     [expr {$body_right + [dbu $keepout]}] [expr {$body_top + [dbu $keepout]}]]
odb::dbBlockage_create $block {*}$keepout_box

# Serializer pin shapes in die coordinates, by layer and side.
set serializer_pins {}
lassign [$serializer getOrigin] origin_x origin_y
foreach mterm [[$serializer getMaster] getMTerms] {
    foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
            set box [list [expr {$origin_x + [$shape xMin]}] [expr {$origin_y + [$shape yMin]}] \
                         [expr {$origin_x + [$shape xMax]}] [expr {$origin_y + [$shape yMax]}]]
            set side [expr {[lindex $box 3] == $body_top ? "north" : "south"}]
            lappend serializer_pins [list [$mterm getName] [[$shape getTechLayer] getName] $side $box]
        }
    }
}

# SOFT BLOCKAGES
# The placer would fill the channels beside the SRAMs with logic, and global routing then overflows at
# their mouths. Each channel is kept free up to some way above the row, where its wires turn.
set previous ""
set south_row_bottom ""
foreach {name kind} $south_row {
    set box [expr {$name eq "serializer" ? $keepout_box : [box_list [[dict get $row_instance $name] getBBox]]}]
    if {$previous ne ""} {
        set channel_box [list [lindex $previous 2] [expr {min([lindex $previous 1], [lindex $box 1])}] \
                             [lindex $box 0] [expr {max([lindex $previous 3], [lindex $box 3]) + [dbu $channel_mouth]}]]
        [odb::dbBlockage_create $block {*}$channel_box] setSoft
    }
    if {$name ne "serializer"} {
        set south_row_bottom [expr {$south_row_bottom eq "" ? [lindex $box 1] : min($south_row_bottom, [lindex $box 1])}]
    }
    set previous $box
}

# Logic placed in the south channel pulls the coefficient write data for both coefficient SRAMs to the
# keep-out's south edge, where nothing can cross it. The channel is kept for the wires to the SRAMs' south
# pins.
set core [$block getCoreArea]
[odb::dbBlockage_create $block [$core xMin] [$core yMin] [$core xMax] $south_row_bottom] setSoft

# PINS
# Each sample bus enters straight above its partition's own pins, with the top's port buffers in the strip.
foreach inst $quadrants {
    set quadrant [lsearch $quadrants $inst]
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![string match sample_* $pin]} continue
        set port [string replace $pin 0 5 "sample$quadrant"]
        set x [microns [[$iterm getBBox] xCenter]]
        place_edge_pins [list $port] north $vertical_pin_layer $x 0 $vertical_pin_size
    }
}

set west [concat [ports_by_bit scan_in*] [ports_by_bit scan_out*] scan_en test_mode rst_n clk ring_rst_n ring_clk \
              ring_in_data ring_in_frame ring_out_data ring_out_frame bunch_reset [lsort [ports_by_bit status_*]]]
# The west pins are centred on the middle band, on met3 tracks.
set south_row_top 0
dict for {name inst} $row_instance {
    set south_row_top [expr {max($south_row_top, [microns [[$inst getBBox] yMax]])}]
}
set band_middle [expr {($south_row_top + $quadrant_y) / 2}]
set west_start [expr {[snap_down [expr {$band_middle - ([llength $west] - 1) * $west_pin_pitch / 2}] 0.68] + 0.34}]
place_edge_pins $west west $horizontal_pin_layer $west_start $west_pin_pitch $horizontal_pin_size

# The lanes leave straight south from the serializer's own pins.
foreach pin $serializer_pins {
    lassign $pin name layer side box
    if {[string match lane* $name]} {
        set width [microns [expr {[lindex $box 2] - [lindex $box 0]}]]
        set x [microns [expr {([lindex $box 0] + [lindex $box 2]) / 2}]]
        place_edge_pins [list $name] south $layer $x 0 [list $width 2.0]
    }
}

set unplaced [lmap bterm [$block getBTerms] {
    expr {[$bterm getFirstPinPlacementStatus] eq "NONE" ? [$bterm getName] : [continue]}
}]
if {[llength $unplaced]} {
    fail "ports without a place: $unplaced"
}

# ROWS AND TAPS
# The keep-out is cut out of the rows first, so no tap lands in it.
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] <= [lindex $keepout_box 0] || [$box xMin] >= [lindex $keepout_box 2] ||
        [$box yMin] >= [lindex $keepout_box 3] || [$box yMax] <= [lindex $keepout_box 1]} continue
    set site [$row getSite]
    set site_dbu [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    lassign [$row getOrigin] x y
    set west_sites [expr {([lindex $keepout_box 0] - $x) / $site_dbu}]
    set east_x [expr {$x + (([lindex $keepout_box 2] - $x + $site_dbu - 1) / $site_dbu) * $site_dbu}]
    set east_sites [expr {([$box xMax] - $east_x) / $site_dbu}]
    odb::dbRow_destroy $row
    if {$west_sites > 0} {
        odb::dbRow_create $block ${name}_west $site $x $y $orient HORIZONTAL $west_sites $site_dbu
    }
    if {$east_sites > 0} {
        odb::dbRow_create $block ${name}_east $site $east_x $y $orient HORIZONTAL $east_sites $site_dbu
    }
}
tapcell -distance $tap_distance -tapcell_master $tap_master -halo_width_x $macro_halo -halo_width_y $macro_halo

# SCAN FLOPS
swap_scan_flops

# POWER GRID
# Left and right of the met4 stub over a serializer supply pin, centred on the pin.
proc stub_span {box} {
    set middle [expr {([lindex $box 0] + [lindex $box 2]) / 2}]
    set half [expr {max([dbu [expr {$::serializer_stub_width / 2}]], ([lindex $box 2] - [lindex $box 0]) / 2)}]
    return [list [expr {$middle - $half}] [expr {$middle + $half}]]
}

# The grid is built under full blockages over the keep-out, and over the two stub corridors north of it on
# met4, so that no strap enters them. Those blockages are taken out again afterwards.
global_connections
add_global_connection -net vdda -inst_pattern {^u_serializer$} -pin_pattern {^vdda$} -power
add_global_connection -net vssa -inst_pattern {^u_serializer$} -pin_pattern {^vssa$} -ground
global_connect

set core [$block getCoreArea]
set keepout_top [microns [lindex $keepout_box 3]]
set first_strap [expr {$keepout_top + $stub_clearance}]
set upper_strap_offset [expr {fmod($first_strap - [microns [$core yMin]], $upper_strap_pitch)}]
set stub_top [expr {$first_strap + 2 * $upper_strap_width + $upper_strap_spacing + ($serializer_feed_straps - 1) * $upper_strap_pitch}]

set met4 [$tech findLayer met4]
set met5 [$tech findLayer met5]
set temporary {}
foreach layer [list $met4 $met5] {
    lappend temporary [odb::dbObstruction_create $block $layer {*}$keepout_box]
}
foreach pin $serializer_pins {
    lassign $pin name layer side box
    if {$name in {vccd1 vssd1}} {
        lassign [stub_span $box] stub_left stub_right
        lappend temporary [odb::dbObstruction_create $block $met4 \
            [expr {$stub_left - [dbu $strap_width]}] [lindex $keepout_box 3] \
            [expr {$stub_right + [dbu $strap_width]}] [dbu [expr {$stub_top + $strap_width}]]]
    }
}

set_voltage_domain -name CORE -power vccd1 -ground vssd1
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $strap_width -pitch $strap_pitch -offset $strap_offset
# Wider met5 above the south row, where few signals route on it. Over the row the straps stay narrow, clear
# of the ways into the SRAMs' south pins. Both keep one pitch, and the wider straps sit 2.5 um further south.
set south_straps [expr {int(ceil(($south_row_top - [microns [$core yMin]] - $upper_strap_offset) / $upper_strap_pitch))}]
set middle_strap_offset [expr {$upper_strap_offset + $south_straps * $upper_strap_pitch \
                                   - ($middle_strap_width - $upper_strap_width) / 2}]
add_pdn_stripe -grid core -layer met5 -width $upper_strap_width -pitch $upper_strap_pitch \
    -spacing $upper_strap_spacing -offset $upper_strap_offset -number_of_straps $south_straps -extend_to_boundary
add_pdn_stripe -grid core -layer met5 -width $middle_strap_width -pitch $upper_strap_pitch \
    -spacing $middle_strap_spacing -offset $middle_strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}
define_pdn_grid -name srams -macro -cells {sky130_sram_.*} -grid_over_boundary
add_pdn_connect -grid srams -layers {met4 met5}
define_pdn_grid -name quadrants -macro -cells {tsp_quadrant} -grid_over_boundary
add_pdn_connect -grid quadrants -layers {met4 met5}
pdngen -dont_add_pins

foreach obstruction $temporary {
    odb::dbObstruction_destroy $obstruction
}

# SERIALIZER SUPPLIES
# vccd1 and vssd1 reach the serializer by wide met4 stubs from its north pins through the first met5 straps of
# their net above the keep-out, which share its digital current. vdda and vssa run from its south pins
# straight to pins on the south edge.
proc straps_above {net y count} {
    set straps {}
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "met5" || [$sbox yMin] < $y} continue
            lappend straps [list [$sbox yMin] $sbox]
        }
    }
    return [lmap entry [lrange [lsort -integer -index 0 $straps] 0 [expr {$count - 1}]] { lindex $entry 1 }]
}

set via [$tech findVia M4M5_PR]
foreach pin $serializer_pins {
    lassign $pin name layer side box
    lassign $box left bottom right top
    set net [$block findNet $name]
    if {$name in {vccd1 vssd1}} {
        set straps [straps_above $net [lindex $keepout_box 3] $serializer_feed_straps]
        if {[llength $straps] != $serializer_feed_straps} {
            fail "[llength $straps] met5 straps of $name above the keep-out, not $serializer_feed_straps"
        }
        lassign [stub_span $box] stub_left stub_right
        # Inside the keep-out the stub keeps to its pin's column, and it widens from the keep-out's edge.
        set widening [lindex $keepout_box 3]
        set wire [odb::dbSWire_create $net ROUTED]
        odb::dbSBox_create $wire $met4 $left $bottom $right $widening STRIPE
        odb::dbSBox_create $wire $met4 $stub_left $widening $stub_right [[lindex $straps end] yMax] STRIPE
        # via4 cuts of 0.8 um at their least pitch of 1.6 um over each crossing
        set half_cut [dbu 0.8]
        set cut_pitch [dbu 1.6]
        foreach strap $straps {
            for {set x [expr {$stub_left + $half_cut}]} {$x + $half_cut <= $stub_right} {incr x $cut_pitch} {
                for {set y [expr {[$strap yMin] + $half_cut}]} {$y + $half_cut <= [$strap yMax]} {incr y $cut_pitch} {
                    odb::dbSBox_create $wire $via $x $y STRIPE
                }
            }
        }
    } elseif {$name in {vdda vssa}} {
        set wire [odb::dbSWire_create $net ROUTED]
        odb::dbSBox_create $wire $met4 $left 0 $right $top STRIPE
        set bterm [odb::dbBTerm_create $net $name]
        $bterm setIoType INOUT
        $bterm setSigType [$net getSigType]
        $bterm setSpecial
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $met4 $left 0 $right [dbu 2.0]
        $bpin setPlacementStatus FIRM
    }
}

# Top supply pins lie on the ends of the met5 straps at the west and east edges.
set die [$block getDieArea]
foreach name {vccd1 vssd1} {
    set net [$block findNet $name]
    set bterm [odb::dbBTerm_create $net $name]
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
    $bterm setSpecial
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "met5"} continue
            foreach {edge end} [list [$die xMin] [expr {[$die xMin] + [dbu $supply_pin_length]}] \
                                     [expr {[$die xMax] - [dbu $supply_pin_length]}] [$die xMax]] {
                if {[$sbox xMin] <= $edge && [$sbox xMax] >= $end} {
                    set bpin [odb::dbBPin_create $bterm]
                    odb::dbBox_create $bpin $met5 $edge [$sbox yMin] $end [$sbox yMax]
                    $bpin setPlacementStatus FIRM
                }
            }
        }
    }
}

# Routing blockages over the keep-out on met1 to met4, opened only above and below the serializer's pins.
foreach layer_name {met1 met2 met3 met4} {
    set layer [$tech findLayer $layer_name]
    lassign $keepout_box keep_left keep_bottom keep_right keep_top
    odb::dbObstruction_create $block $layer $keep_left $body_bottom $body_left $body_top
    odb::dbObstruction_create $block $layer $body_right $body_bottom $keep_right $body_top
    foreach {side band_bottom band_top} [list south $keep_bottom $body_bottom north $body_top $keep_top] {
        set spans {}
        foreach pin $serializer_pins {
            lassign $pin name pin_layer pin_side box
            if {$pin_layer eq $layer_name && $pin_side eq $side} {
                lappend spans [list [expr {[lindex $box 0] - [dbu $opening_clearance]}] \
                                   [expr {[lindex $box 2] + [dbu $opening_clearance]}]]
            }
        }
        set x $keep_left
        foreach span [concat [lsort -integer -index 0 $spans] [list [list $keep_right $keep_right]]] {
            if {[lindex $span 0] > $x} {
                odb::dbObstruction_create $block $layer $x $band_bottom [lindex $span 0] $band_top
            }
            set x [expr {max($x, [lindex $span 1])}]
        }
    }
}

report_design_area
write_db $level_dir/1_floorplan.odb
