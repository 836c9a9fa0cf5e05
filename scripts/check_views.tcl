source scripts/checks.tcl

set level $::env(LEVEL)
set views $::env(VIEWS)
set corners {ss tt ff}

# FILES OF THE LEVEL
set modes {func shift}
set files [list $level/$level.gds $level/$level.lef $level/$level.v $level/${level}_power.v]
foreach corner $corners {
    lappend files $level/${level}_$corner.lib $level/${level}_$corner.spef
    foreach mode $modes {
        lappend files $level/${level}_${mode}_$corner.sdc
    }
}
set folders [list $level]
if {$level eq "groundsel_tsp"} {
    lappend files tsp_quadrant/tsp_quadrant.lef link_serializer/link_serializer.lef \
        link_serializer/link_serializer_model.sv link_serializer/link_serializer_pkg.sv
    foreach {short library rules} $check_corners {
        lappend files link_serializer/link_serializer_$library.lib
    }
    lappend folders link_serializer
}

foreach file $files {
    if {![file isfile $views/$file]} {
        lappend failures "missing view $views/$file"
    } elseif {[file size $views/$file] == 0} {
        lappend failures "empty view $views/$file"
    }
}

# MANIFEST
# Every file in the folders of the level must be listed with its own size and checksum, and every listed file
# must be there.
set listed {}
set manifest $views/MANIFEST
if {![file readable $manifest]} {
    lappend failures "missing manifest $manifest"
} else {
    set channel [open $manifest]
    set lines [lrange [split [read $channel] \n] 2 end]
    close $channel
    foreach line $lines {
        if {[regexp {^(\S+)\s+([0-9]+)\s+([0-9a-f]{64})\s+\S} $line -> name bytes digest]} {
            dict set listed $name [list $bytes $digest]
        } elseif {[string trim $line] ne ""} {
            lappend failures "unparsed line in $manifest: $line"
        }
    }
}

set present {}
foreach folder $folders {
    foreach path [glob -nocomplain -type f $views/$folder/*] {
        lappend present $folder/[file tail $path]
    }
}
dict for {name entry} $listed {
    if {[lindex [file split $name] 0] in $folders && $name ni $present && $name ni $files} {
        lappend failures "$manifest lists $name, which is missing"
    }
}
if {[file readable $manifest]} {
    foreach name [lsort -unique $present] {
        if {![dict exists $listed $name]} {
            lappend failures "$views/$name is not in $manifest"
            continue
        }
        lassign [dict get $listed $name] bytes digest
        if {[file size $views/$name] != $bytes || [lindex [exec sha256sum $views/$name] 0] ne $digest} {
            lappend failures "$views/$name differs from its entry in $manifest"
        }
    }
}

# PORTS AND PINS
# Names are compared bit by bit, and each bus also by its width and range, with supply pins left out.
proc normal_direction {direction} {
    set direction [string tolower $direction]
    return [expr {$direction eq "bidirect" ? "inout" : $direction}]
}

proc bus_ranges {pins} {
    set bits {}
    foreach name [dict keys $pins] {
        if {[regexp {^(.*)\[([0-9]+)\]$} $name -> bus bit]} {
            dict lappend bits $bus $bit
        }
    }
    set ranges {}
    dict for {bus indices} $bits {
        set indices [lsort -integer $indices]
        set range "\[[lindex $indices end]:[lindex $indices 0]\]"
        if {[lindex $indices end] - [lindex $indices 0] + 1 != [llength $indices]} {
            set range "[llength $indices] bits in $range"
        }
        dict set ranges $bus $range
    }
    return $ranges
}

proc compare_pins {view pins reference reference_name} {
    set before [llength $::failures]
    dict for {name direction} $reference {
        if {![dict exists $pins $name]} {
            lappend ::failures "$view: no pin for port $name ($direction) of $reference_name"
        } elseif {[dict get $pins $name] ne $direction} {
            lappend ::failures "$view: pin $name is [dict get $pins $name], $direction in $reference_name"
        }
    }
    foreach name [dict keys $pins] {
        if {![dict exists $reference $name]} {
            lappend ::failures "$view: pin $name is no port of $reference_name"
        }
    }
    set ranges [bus_ranges $pins]
    dict for {bus range} [bus_ranges $reference] {
        if {![dict exists $ranges $bus]} {
            lappend ::failures "$view: no bus $bus, $range in $reference_name"
        } elseif {[dict get $ranges $bus] ne $range} {
            lappend ::failures "$view: bus $bus is [dict get $ranges $bus], $range in $reference_name"
        }
    }
    if {[llength $::failures] == $before} {
        puts "$view: [dict size $pins] signal pins match $reference_name"
    }
}

proc read_view {command path} {
    if {![file isfile $path]} {
        return 0
    }
    if {[catch {$command $path} message]} {
        lappend ::failures "cannot read [file tail $path]: $message"
        return 0
    }
    return 1
}

proc lef_pins {path macro} {
    set master [[ord::get_db] findMaster $macro]
    if {$master eq "NULL"} {
        lappend ::failures "[file tail $path]: no macro $macro"
        return {}
    }
    set pins {}
    set supplies {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            lappend supplies [$mterm getName]
        } else {
            dict set pins [$mterm getName] [normal_direction [$mterm getIoType]]
        }
    }
    puts "[file tail $path]: supply pins [lsort $supplies]"
    return $pins
}

proc liberty_pins {path cell} {
    set library [file rootname [file tail $path]]
    if {![llength [get_lib_cells -quiet $library/$cell]]} {
        lappend ::failures "[file tail $path]: no cell $cell in library $library"
        return {}
    }
    set pins {}
    foreach port [get_lib_pins -quiet $library/$cell/*] {
        dict set pins [get_property $port name] [normal_direction [get_property $port direction]]
    }
    return $pins
}

# Ports of the serializer from the header of its model, with buses taken bit by bit.
proc model_ports {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    if {![regexp {module\s+link_serializer\s*\(([^;]*)\);} $text -> header]} {
        lappend ::failures "[file tail $path]: no module header of link_serializer"
        return {}
    }
    set ports {}
    foreach declaration [split $header ,] {
        if {![regexp {^\s*(input|output|inout)\s+(?:logic|wire)?\s*(?:\[([0-9]+):([0-9]+)\])?\s*(\w+)\s*$} \
                $declaration -> direction high low name]} {
            lappend ::failures "[file tail $path]: unparsed port declaration: [string trim $declaration]"
            continue
        }
        if {$high eq ""} {
            dict set ports $name $direction
        } else {
            for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
                dict set ports $name\[$bit\] $direction
            }
        }
    }
    return $ports
}

# PHYSICAL VIEWS
# The kit's views first, then for the top the SRAMs, the serializer and the partition, then the level's own.
read_lef [required_file $platform_dir/lef/sky130_fd_sc_hd.tlef]
read_lef [required_file $platform_dir/lef/sky130_fd_sc_hd_merged.lef]
if {$level eq "groundsel_tsp"} {
    set sram_lefs [lsort [glob -nocomplain $sram_views/*.lef]]
    if {[llength $sram_lefs] != 2} {
        fail_now "expected 2 SRAM LEFs in $sram_views, found [llength $sram_lefs]"
    }
    foreach lef $sram_lefs {
        read_lef $lef
    }
    set serializer_lef $views/link_serializer/link_serializer.lef
    set serializer_lef_read [read_view read_lef $serializer_lef]
    read_view read_lef $views/tsp_quadrant/tsp_quadrant.lef
}
set lef $views/$level/$level.lef
set lef_read [read_view read_lef $lef]

# TIMING VIEWS
set liberty_read {}
foreach corner $corners {
    set lib $views/$level/${level}_$corner.lib
    if {[read_view read_liberty $lib]} {
        lappend liberty_read $lib
    }
}
set serializer_libs_read {}
if {$level eq "groundsel_tsp"} {
    foreach {short library rules} $check_corners {
        set lib $views/link_serializer/link_serializer_$library.lib
        if {[read_view read_liberty $lib]} {
            lappend serializer_libs_read $lib
        }
    }
}

# NETLIST
set netlist $views/$level/$level.v
set ports {}
if {[read_view read_verilog $netlist]} {
    if {[catch {link_design $level} message]} {
        lappend failures "cannot link $level from [file tail $netlist]: $message"
    } else {
        foreach port [get_ports *] {
            dict set ports [get_property $port name] [normal_direction [get_property $port direction]]
        }
        puts "[file tail $netlist]: [dict size $ports] ports of $level"
    }
}

# COMPARISON
set reference "the netlist [file tail $netlist]"
if {[dict size $ports]} {
    if {$lef_read} {
        compare_pins [file tail $lef] [lef_pins $lef $level] $ports $reference
    }
    foreach lib $liberty_read {
        compare_pins [file tail $lib] [liberty_pins $lib $level] $ports $reference
    }
} else {
    lappend failures "no ports of $level to compare the views with"
}

# SERIALIZER
# Its views are held to the ports of its model.
set model $views/link_serializer/link_serializer_model.sv
if {$level eq "groundsel_tsp" && [file isfile $model]} {
    set model_reference "the model [file tail $model]"
    set model_ports [model_ports $model]
    if {$serializer_lef_read} {
        set pins [lef_pins $serializer_lef link_serializer]
        compare_pins [file tail $serializer_lef] $pins $model_ports $model_reference
    }
    foreach lib $serializer_libs_read {
        compare_pins [file tail $lib] [liberty_pins $lib link_serializer] $model_ports $model_reference
    }
}

# NETLIST WITH SUPPLIES
# The netlist with supplies must hold the same instances and signal connections as the one without, and have a
# port for every supply pin of the level's LEF. A supply pin of an instance that is named as one of those ports
# (vdda of the serializer, vccd1 of an SRAM) must sit on that port, and every other one (VPWR of a cell) on the
# digital supply of its kind.
set digital_supplies {POWER vccd1 GROUND vssd1}
proc verilog_module {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    regsub -all {//[^\n]*} $text {} text
    regsub -all {/\*.*?\*/} $text {} text
    set ports {}
    set instances {}
    foreach statement [split $text \;] {
        set statement [string trim [regsub -all {\s+} $statement " "]]
        if {$statement eq "" || [regexp {^(module|wire|assign|endmodule)\M} $statement]} continue
        if {[regexp {^(input|output|inout) (?:\[[0-9]+:[0-9]+\] )?(.*)$} $statement -> direction names]} {
            foreach name [split $names ,] {
                dict set ports [string trim $name] $direction
            }
        } elseif {[regexp {^(\S+) \\?(\S+) ?\((.*)\)$} $statement -> master name body]} {
            set connections {}
            foreach {- pin net} [regexp -all -inline {\.(\w+)\s*\(([^()]*)\)} $body] {
                dict set connections $pin [string trim $net]
            }
            dict set instances $name [list $master [lsort -stride 2 -index 0 $connections]]
        } else {
            lappend ::failures "[file tail $path]: unparsed statement: [string range $statement 0 80]"
        }
    }
    return [list $ports $instances]
}

proc master_supplies {master_name} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        return ""
    }
    set supplies {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            dict set supplies [$mterm getName] [$mterm getSigType]
        }
    }
    return $supplies
}

set power_netlist $views/$level/${level}_power.v
if {[file isfile $power_netlist] && [file isfile $netlist]} {
    set power_name [file tail $power_netlist]
    lassign [verilog_module $power_netlist] power_ports power_instances
    lassign [verilog_module $netlist] plain_ports plain_instances

    set port_kinds {}
    dict for {name kind} [master_supplies $level] {
        if {![dict exists $power_ports $name]} {
            lappend failures "$power_name: no port for the supply pin $name ($kind) of [file tail $lef]"
        } elseif {[dict get $power_ports $name] ne "inout"} {
            lappend failures "$power_name: supply port $name is [dict get $power_ports $name], not inout"
        } else {
            dict set port_kinds $name $kind
        }
    }
    if {![dict size $port_kinds]} {
        lappend failures "$power_name: no supply ports"
    }
    dict for {name direction} $plain_ports {
        if {![dict exists $power_ports $name]} {
            lappend failures "$power_name: no port $name of [file tail $netlist]"
        }
    }

    set unmatched {}
    set unknown {}
    set loose {}
    set pin_count 0
    dict for {name entry} $power_instances {
        lassign $entry master connections
        set supplies [master_supplies $master]
        if {$supplies eq ""} {
            lappend unknown "$name ($master)"
            continue
        }
        dict for {pin kind} $supplies {
            incr pin_count
            set net [expr {[dict exists $connections $pin] ? [dict get $connections $pin] : ""}]
            set port [expr {[dict exists $port_kinds $pin] ? $pin : [dict get $digital_supplies $kind]}]
            if {$net ne $port || ![dict exists $port_kinds $net] || [dict get $port_kinds $net] ne $kind} {
                lappend loose "$pin of $name on '$net', not $port"
            }
            dict unset connections $pin
        }
        if {![dict exists $plain_instances $name] || [dict get $plain_instances $name] ne [list $master $connections]} {
            lappend unmatched $name
        }
    }
    dict for {name entry} $plain_instances {
        if {![dict exists $power_instances $name]} {
            lappend unmatched $name
        }
    }
    if {[llength $unknown]} {
        lappend failures "$power_name: [llength $unknown] instances of no master in the LEFs read,\
            first [lrange $unknown 0 4]"
    }
    if {[llength $loose]} {
        lappend failures "$power_name: [llength $loose] supply pins off their supply port,\
            first [join [lrange $loose 0 4] {, }]"
    }
    if {[llength $unmatched]} {
        lappend failures "$power_name: [llength $unmatched] instances differ from [file tail $netlist] in master or\
            signal connections, first [lrange $unmatched 0 4]"
    }
    if {![llength $unknown] && ![llength $loose] && ![llength $unmatched]} {
        puts "$power_name: [dict size $power_instances] instances as in [file tail $netlist], $pin_count supply pins\
            on the ports [lsort [dict keys $port_kinds]]"
    }
}

# CONSTRAINTS
# Each hand-off SDC is run in an interpreter that knows only SDC commands, so that a sourced file, a helper
# procedure or a variable left in it fails. Its slack is then held to that of the project's SDC of the mode,
# each timed in a session of its own with the hand-off netlist and parasitics at one corner.
set sdc_commands {
    all_clocks all_inputs all_outputs all_registers create_clock create_generated_clock current_design
    current_instance get_cells get_clocks get_lib_cells get_lib_pins get_libs get_nets get_pins get_ports
    group_path set_case_analysis set_clock_gating_check set_clock_groups set_clock_latency set_clock_sense
    set_clock_transition set_clock_uncertainty set_data_check set_disable_timing set_drive set_driving_cell
    set_false_path set_fanout_load set_ideal_latency set_ideal_network set_ideal_transition set_input_delay
    set_input_transition set_load set_logic_dc set_logic_one set_logic_zero set_max_area set_max_capacitance
    set_max_delay set_max_fanout set_max_time_borrow set_max_transition set_min_delay set_min_pulse_width
    set_multicycle_path set_operating_conditions set_output_delay set_port_fanout_number set_propagated_clock
    set_resistance set_sense set_timing_derate set_units set_wire_load_mode set_wire_load_model
}

proc sdc_object {command args} {
    return $command
}

proc sdc_leftovers {path} {
    set interpreter [interp create]
    foreach command [interp eval $interpreter {info commands}] {
        interp hide $interpreter $command
    }
    foreach command $::sdc_commands {
        interp alias $interpreter $command {} ::sdc_object $command
    }
    interp alias $interpreter list {} ::list
    set channel [open $path]
    set lines [split [read $channel] \n]
    close $channel
    set found {}
    set statement ""
    set number 0
    foreach line $lines {
        incr number
        if {$statement eq ""} {
            set first $number
        }
        append statement $line \n
        if {![info complete $statement]} continue
        if {[catch {interp eval $interpreter $statement} message]} {
            lappend found "[file tail $path]: $message at line $first"
        }
        set statement ""
    }
    if {[string trim $statement] ne ""} {
        lappend found "[file tail $path]: unfinished command at line $first"
    }
    interp delete $interpreter
    return $found
}

# {kind port} slack in ns, or none where no path is timed
proc read_slack {path} {
    set slack {}
    set channel [open $path]
    foreach line [split [read $channel] \n] {
        if {[string trim $line] eq ""} continue
        if {![regexp {^(setup|hold) (\S+) (none|-?[0-9.]+)$} $line -> kind port value]} {
            close $channel
            lappend ::failures "[file tail $path]: unparsed line: $line"
            return {}
        }
        dict set slack [list $kind $port] $value
    }
    close $channel
    return $slack
}

set slack_dirs [dict create project $::env(SLACK_PROJECT) handoff $::env(SLACK_HANDOFF)]
set tolerance 0.001
foreach mode $modes {
    set project_sdc constraints/${level}_$mode.sdc
    foreach corner $corners {
        set sdc $level/${level}_${mode}_$corner.sdc
        set name [file tail $sdc]
        if {![file isfile $views/$sdc]} continue
        lappend failures {*}[sdc_leftovers $views/$sdc]

        set measured {}
        foreach kind {project handoff} {
            set result [dict get $slack_dirs $kind]/${level}_${mode}_$corner.$kind
            if {![file readable $result]} {
                lappend failures "$name: no slack from the $kind SDC at $corner, see $result.log"
                continue
            }
            dict set measured $kind [read_slack $result]
        }
        if {[dict size $measured] != 2} continue
        set reference [dict get $measured project]
        set written [dict get $measured handoff]
        if {![dict exists $reference {setup *}] || ![dict exists $written {setup *}]} {
            lappend failures "$name: no worst slack at $corner"
            continue
        }

        set before [llength $failures]
        foreach kind {setup hold} {
            set expected [dict get $reference [list $kind *]]
            set found [dict get $written [list $kind *]]
            if {abs($found - $expected) > $tolerance} {
                lappend failures "$name: worst $kind slack is $found ns at $corner, not $expected ns as with $project_sdc"
            }
        }
        set differing {}
        dict for {key expected} $reference {
            if {[lindex $key 1] eq "*"} continue
            set found [expr {[dict exists $written $key] ? [dict get $written $key] : "missing"}]
            if {$found eq $expected} continue
            if {$found in {none missing} || $expected eq "none" || abs($found - $expected) > $tolerance} {
                lappend differing "[lindex $key 0] [lindex $key 1] $found ns, not $expected"
            }
        }
        dict for {key found} $written {
            if {![dict exists $reference $key]} {
                lappend differing "[lindex $key 0] [lindex $key 1] has no slack with $project_sdc"
            }
        }
        if {[llength $differing]} {
            lappend failures "$name: [llength $differing] port slacks differ from $project_sdc at $corner,\
                first [join [lrange $differing 0 4] {; }]"
        }
        if {[llength $failures] == $before} {
            puts [format "%s: worst setup %+.4f ns, hold %+.4f ns and setup and hold at %d ports as with %s, within %.0f ps" \
                $name [dict get $written {setup *}] [dict get $written {hold *}] [expr {([dict size $written] - 2) / 2}] \
                $project_sdc [expr {$tolerance * 1000}]]
        }
    }
}

finish "hand-off views of $level"
