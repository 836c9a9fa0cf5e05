source flow/common.tcl
source flow/clock.tcl
source flow/$level/settings.tcl

set started [clock milliseconds]
set layout_corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
open_layout $::env(DATABASE) 1

# OUTPUTS
# The database and the DEF are written before extraction, which drops the router's patches.
write_db $level_dir/final.odb
write_def $level_dir/final.def
write_verilog -remove_cells [concat $fill_cells $tap_master] $level_dir/final.v

# PARASITICS
foreach {corner short} $corners {
    extract_parasitics -ext_model_file [extraction_rules_file $corner]
    write_spef $level_dir/final_$short.spef
}
foreach scene [layout_scenes] {
    read_spef -corner $scene $level_dir/final_[lindex [split $scene _] 1].spef
}

# REPORTS
set report $level_dir/reports/5_final.rpt
report_checks -path_delay max -scenes func_ss -group_path_count 10 -fields {slew capacitance fanout} -digits 3 > $report
foreach scene {func_ss func_ff shift_ss shift_ff} {
    report_checks -path_delay min -scenes $scene -group_path_count 10 -digits 3 >> $report
}
set serializer_pins [get_pins -quiet u_serializer/*]
foreach scene {func_ss func_ff} {
    if {[llength $serializer_pins]} {
        report_checks -path_delay min_max -scenes $scene -to $serializer_pins -group_path_count 40 -format end \
            -digits 3 >> $report
    }
}
foreach scene {func_ss func_tt func_ff} {
    report_clock_skew -scenes $scene -digits 3 >> $report
    report_clock_latency -scenes $scene -digits 3 >> $report
}
report_macro_clock_pins $report
set clock_slew [worst_clock_slew func_tt]

# Design rules are counted with the test inputs free, because sign-off finds slew faults on their trees that
# case analysis hides here.
foreach mode {func shift} {
    set_mode $mode
    unset_case_analysis [get_ports $test_inputs]
}
set_mode func
with_output_to_variable limits { report_check_types -max_slew -max_capacitance -max_fanout -violators }
set channel [open $report a]
puts $channel $limits
close $channel
read_constraints

report_design_area
write_metrics 5_final $started [dict create \
    clock_slew_tt_ns [format %.3f $clock_slew] \
    design_rule_violations [regexp -all {VIOLATED} $limits]]
