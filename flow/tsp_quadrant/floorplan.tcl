source flow/common.tcl
source flow/die.tcl
source flow/scan.tcl
source flow/spares.tcl
source flow/$level/settings.tcl

read_physical_views
read_timing_views $timing_corner
read_verilog $level_dir/synth/$level.v
link_design $level

# OUTLINE
# The width is a quarter of the die's north row. The height is set so that the final cells, with scan
# flops, taps, clock tree, repair and spare cells, fill the target share of the core.
set synthesized_area [cell_area]
set scan_area [scan_area_increase]
set spare_groups [planned_spare_groups [expr {[placed_cells] * (1 + $growth_allowance)}] $spare_fraction]
set spare_area [expr {$spare_groups * [spare_group_area]}]
set tap_master_width [microns [[[ord::get_db] findMaster $tap_master] getWidth]]
set tap_share [expr {$tap_master_width / (2 * $tap_distance)}]
set final_area [expr {$synthesized_area * (1 + $growth_allowance) + $scan_area + $spare_area}]
set core_width [expr {$quadrant_width - 2 * $core_margin_x}]
set core_height [snap_up [expr {$final_area / ($target_utilization - $tap_share) / $core_width}] $row_height]
set quadrant_height [expr {$core_height + 2 * $core_margin_y}]

puts [format "outline: synthesized %.0f um2, scan %.0f um2, allowance %.1f%%, %d spare groups %.0f um2, taps %.2f%% of the core" \
    $synthesized_area $scan_area [expr {100 * $growth_allowance}] $spare_groups $spare_area [expr {100 * $tap_share}]]
puts [format "outline: %.2f x %.2f um, core %.2f x %.2f um, expected final utilization %.1f%%" \
    $quadrant_width $quadrant_height $core_width $core_height \
    [expr {100 * ($final_area / ($core_width * $core_height) + $tap_share)}]]

initialize_floorplan -site unithd \
    -die_area [list 0 0 $quadrant_width $quadrant_height] \
    -core_area [list $core_margin_x $core_margin_y \
                    [expr {$quadrant_width - $core_margin_x}] [expr {$quadrant_height - $core_margin_y}]]
source $platform_dir/make_tracks.tcl

# PINS
# The sample bus faces the matrix, the hit bus the merge in the middle band, and the ring runs west to east
# at one height, so a hop between neighbours is a straight wire across the channel.
set north [concat [ports_by_bit sample_data*] [ports_by_bit sample_pixel*] [ports_by_bit sample_bunch*] \
               sample_last sample_valid sample_ready]
set south [concat [ports_by_bit scan_in*] [ports_by_bit scan_out*] scan_en test_mode rst_n clk \
               hit_ready hit_valid [ports_by_bit hit_data*]]
set west {ring_in_data ring_in_frame ring_clk ring_rst_n}
set east {ring_out_data ring_out_frame}

# Rows of pins are centred, with every pin on a met2 track.
set north_start [snap_down [expr {($quadrant_width - ([llength $north] - 1) * $north_pin_pitch) / 2}] $site_width]
set south_start [snap_down [expr {($quadrant_width - ([llength $south] - 1) * $south_pin_pitch) / 2}] $site_width]
place_edge_pins $north north $vertical_pin_layer [expr {$north_start + $site_width / 2}] $north_pin_pitch $vertical_pin_size
place_edge_pins $south south $vertical_pin_layer [expr {$south_start + $site_width / 2}] $south_pin_pitch $vertical_pin_size
place_edge_pins $west west $horizontal_pin_layer $ring_pin_height $ring_pin_pitch $horizontal_pin_size
place_edge_pins $east east $horizontal_pin_layer $ring_pin_height $ring_pin_pitch $horizontal_pin_size

set unplaced [lmap bterm [[ord::get_db_block] getBTerms] {
    expr {[$bterm getFirstPinPlacementStatus] eq "NONE" ? [$bterm getName] : [continue]}
}]
if {[llength $unplaced]} {
    fail "ports without a place: $unplaced"
}

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master

# SCAN FLOPS
swap_scan_flops

# POWER GRID
global_connections
set_voltage_domain -name CORE -power vccd1 -ground vssd1
define_pdn_grid -name core -voltage_domains CORE -pins $strap_layer
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers [list met1 $strap_layer]
pdngen

report_design_area
write_db $level_dir/1_floorplan.odb
