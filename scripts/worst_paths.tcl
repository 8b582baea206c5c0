# Worst setup and hold paths of the routed layout, one mode and one corner
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set corner $::env(CORNER)
set mode [string map {cwd_rx_ ""} [file rootname [file tail $::env(MODE_SDC)]]]
set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set macro_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
foreach macro {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} {
    read_lef $sram/lef/$macro.lef
    read_liberty $sram/lib/${macro}_$macro_corner.lib
}
read_def $::env(ROUTED_DEF)

# Clocks
# A layout without its clock tree (CLOCKS=ideal) is timed with ideal clocks.
set clocks [expr {[info exists ::env(CLOCKS)] ? $::env(CLOCKS) : "propagated"}]
if {$clocks eq "propagated"} {
    set ::clock_tree_built 1
    read_sdc $::env(MODE_SDC)
    set_propagated_clock [all_clocks]
} elseif {$clocks eq "ideal"} {
    read_sdc $::env(MODE_SDC)
} else {
    puts "FAIL: CLOCKS is $clocks, not ideal or propagated"
    exit 1
}

# Parasitics of the corner
# The SPEF is the hand-off's, extracted by OpenROAD from the same DEF and
# scaled to the corner as the sign-off does. Before routing
# (PARASITICS=placement) the wires are estimated from the placement.
source $platform/setRC.tcl
if {[info exists ::env(PARASITICS)] && $::env(PARASITICS) eq "placement"} {
    estimate_parasitics -placement
} else {
    read_spef $::env(READ_SPEF)
}

# Unit of a pin: the top-level instance, with the generate index for lanes
proc unit_of {pin} {
    if {[get_property $pin is_port]} { return "port" }
    set parts [split [get_full_name [get_property $pin instance]] .]
    if {[string match g_* [lindex $parts 0]] && [llength $parts] > 2} {
        return [join [lrange $parts 0 1] .]
    }
    return [lindex $parts 0]
}

# Cells on the data path, from the startpoint's output on
# Delay cells count as buffers, since hold repair puts them in.
proc path_line {path_end} {
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    set cells {}
    set buffers 0
    foreach point [lrange [get_property $path_end points] 1 end] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
        set cell [get_property [get_property $pin instance] ref_name]
        lappend cells $cell
        if {[regexp {^sg13g2_(buf|dlygate)} $cell]} { incr buffers }
    }
    return [format "%8.3f  %3d  %3d  %-9s %s -> %s" [get_property $path_end slack] [llength $cells] $buffers \
        [get_property [get_property $path_end endpoint_clock] full_name] [get_full_name $start] [get_full_name $end]]
}

proc worst {paths count} {
    set sorted [lsort -command {apply {{a b} {
        expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}
    }}} $paths]
    return [lrange $sorted 0 [expr {$count - 1}]]
}

set checks [dict create setup max hold min]
puts "mode $mode, corner $corner"
foreach check {setup hold} {
    set paths [find_timing_paths -path_delay [dict get $checks $check] -group_path_count 3 -endpoint_path_count 1]
    set paths [worst $paths 3]
    if {[llength $paths] < 3} {
        puts "FAIL: only [llength $paths] $check paths found"
        exit 1
    }
    puts "$check: slack ns, cells, buffers, clock, startpoint -> endpoint"
    foreach path_end $paths {
        puts "  [path_line $path_end]"
    }
}

# Worst setup slack by kind of path
set macros [get_cells -filter "ref_name =~ RM_IHPSG13_*" *]
set macro_outputs [get_pins -of_objects $macros -filter "direction == output"]
set macro_inputs [get_pins -of_objects $macros -filter "direction == input"]
set registers [all_registers -edge_triggered]
set kinds [list \
    "SRAM read" [list -from $macro_outputs] \
    "SRAM address, data, control" [list -to $macro_inputs] \
    "input port to register" [list -from [all_inputs] -to $registers] \
    "register to output port" [list -from $registers -to [all_outputs]] \
    "register to register" [list -from $registers -to $registers]]
puts "setup by kind: slack ns, cells, buffers, clock, startpoint -> endpoint"
foreach {kind options} $kinds {
    set paths [find_timing_paths -path_delay max {*}$options]
    if {[llength $paths] == 0} {
        puts [format "  %-28s none" $kind]
        continue
    }
    puts [format "  %-28s %s" $kind [path_line [lindex [worst $paths 1] 0]]]
}

# Units of the worst setup endpoints
set endpoint_count 100
set paths [find_timing_paths -path_delay max -group_path_count $endpoint_count -endpoint_path_count 1]
set paths [worst $paths $endpoint_count]
set units [dict create]
set worst_slack [dict create]
foreach path_end $paths {
    set unit [unit_of [get_property $path_end endpoint]]
    dict incr units $unit
    if {![dict exists $worst_slack $unit]} { dict set worst_slack $unit [get_property $path_end slack] }
}
set last [lindex $paths end]
puts [format "units of the %d worst setup endpoints (slack up to %.3f ns): endpoints, worst slack ns" \
    [llength $paths] [get_property $last slack]]
foreach {unit count} [lsort -stride 2 -index 1 -integer -decreasing $units] {
    puts [format "  %-22s %3d  %6.3f" $unit $count [dict get $worst_slack $unit]]
}

# Worst setup path in full, for the record
report_checks -path_delay max -fields {fanout cap slew} -digits 3 > $::env(REPORT_DIR)/paths_${mode}_${corner}_full.txt
