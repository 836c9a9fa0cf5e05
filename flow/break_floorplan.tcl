source flow/common.tcl

read_db $::env(DATABASE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set expected {}                      ;# what the check must say about each planted fault

# PLAIN REGISTER
odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__dfxtp_1] planted_plain_flop
lappend expected "register planted_plain_flop is still a plain"

# SPARE REGISTER ON THE CLOCK
# The spare's tie net is dont_touch, which would stop the edit.
set spare [lindex [lsort [lmap inst [$block getInsts] {
    expr {[string match spare_*_sdfxtp [$inst getName]] ? [$inst getName] : [continue]}
}]] 0]
set clock_pin [[$block findInst $spare] findITerm CLK]
[$clock_pin getNet] setDoNotTouch 0
$clock_pin disconnect
$clock_pin connect [[$block findBTerm clk] getNet]
lappend expected "spare register $spare has CLK untied"

# PIN ON THE WRONG EDGE
set port [lindex [lsort [lmap bterm [$block getBTerms] { expr {[$bterm getSigType] eq "SIGNAL" ? [$bterm getName] : [continue]} }]] 0]
lassign [ord::get_die_area] x_min y_min x_max y_max
place_pin -pin_name $port -layer met3 -location [list [expr {$x_max - 0.5}] [expr {($y_min + $y_max) / 2 + 0.34}]] \
    -pin_size {1.0 0.3}
lappend expected "port $port lies on the east edge"

if {$level eq "groundsel_tsp"} {
    # MIRRORED SRAM TURNED BACK
    set sram [macro_instance sky130_sram_1kbyte_1rw1r_32x256_8 {^u_coef_hi\.}]
    set box [box_list [$sram getBBox]]
    $sram setPlacementStatus PLACED
    $sram setOrient R0
    $sram setLocation [lindex $box 0] [lindex $box 1]
    $sram setPlacementStatus FIRM
    lappend expected "[$sram getName] is R0, not MY"

    # CELL, STRAP AND OPENING IN THE KEEP-OUT
    set serializer [macro_instance link_serializer {^u_serializer$}]
    lassign [box_list [$serializer getBBox]] left bottom right top
    set cell [lindex [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? [continue] : $inst} }] 0]
    $cell setLocation [expr {($left + $right) / 2}] [expr {$top + [dbu 10.88]}]
    lappend expected "[$cell getName] lies in the keep-out"

    set wire [odb::dbSWire_create [$block findNet vssd1] ROUTED]
    odb::dbSBox_create $wire [$tech findLayer met4] [expr {$left - [dbu 20]}] $bottom [expr {$left - [dbu 18.4]}] $top STRIPE
    lappend expected "vssd1 has a supply shape on met4 in the keep-out"

    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] eq "met3" && [$box xMax] <= $left} {
            odb::dbObstruction_destroy $obstruction
            break
        }
    }
    lappend expected "points of the keep-out are open to routing on met3"

    # SIGNAL WIRE IN THE KEEP-OUT
    set routed [lmap net [$block getNets] { expr {[$net getWire] ne "NULL" ? $net : [continue]} }]
    if {[llength $routed]} {
        set net [odb::dbNet_create $block planted_net]
        set encoder [odb::dbWireEncoder]
        $encoder begin [odb::dbWire_create $net]
        $encoder newPath [$tech findLayer met3] ROUTED
        $encoder addPoint [expr {$left - [dbu 20]}] [expr {$top + [dbu 10.2]}]
        $encoder addPoint [expr {$left + [dbu 20]}] [expr {$top + [dbu 10.2]}]
        $encoder end
        lappend expected "planted_net has a wire on met3 in the keep-out"
    }
} else {
    # OVERFULL OUTLINE
    set buffer [[ord::get_db] findMaster sky130_fd_sc_hd__buf_16]
    for {set index 0} {$index < 10000} {incr index} {
        odb::dbInst_create $block $buffer planted_buffer_$index
    }
    lappend expected "placed utilization"
}

write_db $::env(OUTPUT)
set file [open $::env(OUTPUT).expected w]
puts $file [join $expected \n]
close $file
