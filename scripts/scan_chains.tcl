source scripts/checks.tcl

read_db [required_file $::env(DATABASE)]
read_corner_libraries ss
set block [ord::get_db_block]
set level [$block getName]
read_sdc [required_file constraints/${level}_shift.sdc]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [[$inst getMaster] getName]
    }
}
set macros [lsort -unique $macros]

# The scan registers and lockup latches of each clock are counted by the timer, not by following the
# stitched connections, and the chains must hold exactly these.
set rows {}
foreach clock {clk ring_clk} {
    set registers {}
    foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered] {
        if {[get_property $cell ref_name] ni $macros && ![string match spare_* [get_full_name $cell]]} {
            lappend registers $cell
        }
    }
    set scan 0
    foreach cell $registers {
        if {[llength [get_pins -quiet -of_objects $cell -filter "name == SCD"]]} {
            incr scan
        }
    }
    if {$scan != [llength $registers]} {
        fail_now "[expr {[llength $registers] - $scan}] registers on $clock in $level have no scan input"
    }
    if {!$scan} {
        fail_now "no scan registers on $clock in $level"
    }
    set latches [llength [all_registers -clock [get_clocks $clock] -level_sensitive]]
    lappend rows [list $level $clock $scan $latches]
}

# The top's table also holds the partition's rows.
if {$level eq "groundsel_tsp"} {
    set channel [open [required_file $::env(PARTITION_CHAINS)]]
    foreach row [split [string trim [read $channel]] \n] {
        lappend rows $row
    }
    close $channel
}

set channel [open $::env(OUTPUT) w]
foreach row $rows {
    puts $channel [join $row " "]
    puts "scan registers of [lindex $row 0] on [lindex $row 1]: [lindex $row 2], with [lindex $row 3] lockup latches"
}
close $channel
