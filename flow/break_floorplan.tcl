source flow/common.tcl
source flow/scan.tcl
source flow/$level/settings.tcl

read_db $::env(DATABASE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set expected {}                      ;# what the check must say about each planted fault

# PLAIN REGISTER
odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__dfxtp_1] planted_plain_flop
lappend expected "register planted_plain_flop is still a plain"

# SPARE REGISTER ON THE CLOCK
# The spare's tie net is dont_touch, which would stop the edit.
set spares {}
foreach inst [$block getInsts] {
    if {[string match spare_*_sdfxtp [$inst getName]]} {
        lappend spares [$inst getName]
    }
}
set spare [lindex [lsort $spares] 0]
set clock_pin [[$block findInst $spare] findITerm CLK]
[$clock_pin getNet] setDoNotTouch 0
$clock_pin disconnect
$clock_pin connect [[$block findBTerm clk] getNet]
lappend expected "spare register $spare has CLK untied"

# PIN ON THE WRONG EDGE
set signals {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] eq "SIGNAL"} {
        lappend signals [$bterm getName]
    }
}
set port [lindex [lsort $signals] 0]
lassign [ord::get_die_area] x_min y_min x_max y_max
place_pin -pin_name $port -layer met3 -location [list [expr {$x_max - 0.5}] [expr {($y_min + $y_max) / 2 + 0.34}]] \
    -pin_size {1.0 0.3}
lappend expected "port $port lies on the east edge"

# LOCKUP LATCHES
# Chain 1's lockup latch is bypassed, and a latch on ring_clk, 200 um off, goes between two clk registers.
set latch [$block findInst scan_lockup_1]
set through [[$latch findITerm D] getNet]
foreach iterm [[[$latch findITerm Q] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $through
    }
}
odb::dbInst_destroy $latch
lappend expected "chain 1 passes from ring_clk to clk"

foreach inst [$block getInsts] {
    set input [$inst findITerm SCD]
    if {$input eq "NULL" || [string match spare_* [$inst getName]] || [$input getNet] eq "NULL"} continue
    set driver NULL
    foreach iterm [[$input getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver ne "NULL" && [$driver findITerm SCD] ne "NULL" &&
        [clock_port [[$driver findITerm CLK] getNet]] eq "clk" && [clock_port [[$inst findITerm CLK] getNet]] eq "clk"} break
}
set planted [odb::dbInst_create $block [[ord::get_db] findMaster $scan_lockup_latch] planted_lockup]
lassign [$driver getLocation] x y
set core [$block getCoreArea]
set x [expr {$x + [dbu 200] < [$core xMax] - [dbu 10] ? $x + [dbu 200] : $x - [dbu 200]}]
$planted setLocation $x $y
$planted setPlacementStatus PLACED
[$planted findITerm D] connect [$input getNet]
[$planted findITerm GATE_N] connect [[$block findBTerm ring_clk] getNet]
$input disconnect
$input connect [odb::dbNet_create $block planted_lockup_Q]
[$planted findITerm Q] connect [$input getNet]
lappend expected "lockup latch planted_lockup of chain" "is clocked from 'ring_clk', its launching register from 'clk'" \
    "lies 200.0 um from" "stands between two registers on clk"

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
    foreach cell [$block getInsts] {
        if {![[$cell getMaster] isBlock]} break
    }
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
    set routed 0
    foreach net [$block getNets] {
        if {[$net getWire] ne "NULL"} {
            set routed 1
            break
        }
    }
    if {$routed} {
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
