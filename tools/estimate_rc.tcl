source flow/common.tcl
source flow/$level/settings.tcl
open_layout $::env(DATABASE) 1
set scene func_ss
set corner ss_100C_1v60

# NETS UNDER THE TRUNK RULE
set trunk_nets {}
foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
        lappend trunk_nets [$net getName]
    }
}
if {![llength $trunk_nets]} {
    fail "$::env(DATABASE) has no net under the clock_trunk rule"
}

# Global route length of each net, in all and on met5
set met5_nets {}
foreach net $trunk_nets {
    with_output_to_variable text [list report_wire_length -net $net -global_route -verbose]
    if {![regexp {wire length: ([0-9.]+)um} $text -> total]} {
        fail "no global route for $net"
    }
    set on_met5 0.0
    regexp {Layer met5 : *([0-9.]+)um} $text -> on_met5
    dict set lengths $net [list $total $on_met5]
    if {$on_met5 >= 0.9 * $total} {
        lappend met5_nets $net
    }
}

proc wire_capacitance {net} {
    with_output_to_variable text [list report_net -scene $::scene -digits 5 $net]
    if {![regexp {Wire capacitance: ([-0-9.eE+]+)} $text -> capacitance]} {
        fail "no wire capacitance for $net"
    }
    return $capacitance
}

proc met5_per_micron {case} {
    set capacitance 0.0
    set length 0.0
    foreach net $::met5_nets {
        set capacitance [expr {$capacitance + [dict get $::results $case $net]}]
        set length [expr {$length + [lindex [dict get $::lengths $net] 1]}]
    }
    return [expr {$capacitance / $length}]
}

proc estimate_case {case} {
    puts "\nestimate: $case"
    report_layer_rc -corner $::scene
    estimate_parasitics -global_routing
    foreach net $::trunk_nets {
        dict set ::results $case $net [wire_capacitance $net]
    }
    lappend ::cases $case
}

# ESTIMATES AT SS
set cases {}
estimate_case platform

set_extraction_rules_file [extraction_rules_file $corner]
estimate_case rules

set scaled_rules $level_dir/estimate_rules_$corner.calibre
if {![file readable $scaled_rules]} {
    fail "no $scaled_rules, which the route stage writes"
}
set_extraction_rules_file $scaled_rules
estimate_case "rules, met5 scaled"

# The value given for met5 is what the scaled rules come to per micron of met5 on the trunk.
set met5_value [met5_per_micron "rules, met5 scaled"]
puts [format "\nestimate: met5 given as %.4e pF/um" $met5_value]
set_extraction_rules_file [extraction_rules_file $corner]
set_layer_rc -layer met5 -capacitance $met5_value -fitted
estimate_case "rules, met5 fitted"

set_layer_rc -layer met5 -capacitance $met5_value
estimate_case "rules, met5 given"

# FIRST EXTRACTION
read_spef $::env(PARASITICS)_ss.spef
foreach net $trunk_nets {
    dict set results extracted $net [wire_capacitance $net]
}
lappend cases extracted

# TABLES
puts "\nestimate: wire capacitance of the trunk nets at ss (pF); lengths of global route (um)"
set header [format "%-32s %8s %8s" net route met5]
foreach case $cases {
    append header [format " %19s" $case]
}
puts $header
foreach net $trunk_nets {
    lassign [dict get $lengths $net] total on_met5
    set line [format "%-32s %8.1f %8.1f" $net $total $on_met5]
    foreach case $cases {
        append line [format " %19.4f" [dict get $results $case $net]]
    }
    puts $line
}
set line [format "%-50s" "met5 nets, pF/um of met5"]
foreach case $cases {
    append line [format " %19.3e" [met5_per_micron $case]]
}
puts $line
set line [format "%-50s" "met5 nets, against extracted"]
foreach case $cases {
    append line [format " %+18.1f%%" [expr {100.0 * ([met5_per_micron $case] / [met5_per_micron extracted] - 1)}]]
}
puts $line
