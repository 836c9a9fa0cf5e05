source scripts/checks.tcl

set level $::env(LEVEL)
set views $::env(VIEWS)
set corners {ss tt ff}

# FILES OF THE LEVEL
set files [list $level/$level.gds $level/$level.lef $level/$level.v]
foreach mode {func shift} {
    lappend files $level/${level}_$mode.sdc
}
foreach corner $corners {
    lappend files $level/${level}_$corner.lib $level/${level}_$corner.spef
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

finish "hand-off views of $level"
