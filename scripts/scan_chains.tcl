source scripts/checks.tcl

# Chains by the interface: at each level chain 0 holds the core-clock registers and chain 1 the ring-clock
# registers, and the top's chains 2 + 2Q and 3 + 2Q pass through partition Q alone.
set own_chains {0 clk 1 ring_clk}

read_db [required_file $::env(DATABASE)]
read_corner_libraries ss
set block [ord::get_db_block]
set level [$block getName]
read_sdc [required_file constraints/${level}_shift.sdc]
set macros [lsort -unique [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] ? [[$inst getMaster] getName] : [continue]}
}]]

# The expected length of a chain is the number of scan registers that its clock reaches, counted by the
# timer rather than by following the stitched connections.
set table {}
foreach {chain clock} $own_chains {
    set registers [all_registers -clock [get_clocks $clock] -edge_triggered]
    set registers [lmap cell $registers { expr {[get_property $cell ref_name] in $macros ? [continue] : $cell} }]
    set scan [lmap cell $registers {
        expr {[llength [get_pins -quiet -of_objects $cell -filter "name == SCD"]] ? $cell : [continue]}
    }]
    if {[llength $scan] != [llength $registers]} {
        fail_now "[expr {[llength $registers] - [llength $scan]}] registers on $clock in $level have no scan input"
    }
    if {![llength $scan]} {
        fail_now "no scan registers on $clock in $level"
    }
    lappend table [list $chain $clock [llength $scan] $level $chain]
}

if {$level eq "groundsel_tsp"} {
    set channel [open [required_file $::env(PARTITION_CHAINS)]]
    set partition [split [string trim [read $channel]] \n]
    close $channel
    for {set quadrant 0} {$quadrant < 4} {incr quadrant} {
        foreach row $partition {
            lassign $row chain clock length
            lappend table [list [expr {2 + 2 * $quadrant + $chain}] $clock $length u_quadrant$quadrant $chain]
        }
    }
}

set channel [open $::env(OUTPUT) w]
foreach row [lsort -integer -index 0 $table] {
    puts $channel $row
    puts "scan chain [lindex $row 0]: [lindex $row 2] registers on [lindex $row 1] in [lindex $row 3]"
}
close $channel
