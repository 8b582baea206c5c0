# Floorplan and scan check of the placed design against the flow's settings
# PIN_LISTS may name other pin lists than the flow's,
# MACRO_OUTPUT_BUFFER, MACRO_OUTPUT_BUFFER_1 and MACRO_OUTPUT_BANK_CHANNEL
# the banks of an output buffer in two, MACRO_OUTPUT_BAND another band
# below it, and FLOORPLAN_UTILIZATION another target. With DIE_ASPECT the
# die must have that aspect within 0.1%, and the core the flow's within 2%;
# with DIE_AREA_MAX the die may cover at most that many um2.

set root [file normalize [file join [file dirname [info script]] ..]]
set failures 0
proc check {ok text} {
    global failures
    if {$ok} {
        puts "pass: $text"
    } else {
        puts "FAIL: $text"
        incr failures
    }
}

# Settings of the flow
set settings {}
set channel [open $root/flow/config.mk]
set text [string map [list "\\\n" " "] [read $channel]]
close $channel
foreach line [split $text "\n"] {
    if {[regexp {^export\s+(\w+)\s*=\s*(.*)$} $line -> name value]} {
        dict set settings $name [string map [list {$(PROJECT_DIR)} $root] [string trim $value]]
    }
}
if {[info exists ::env(PIN_LISTS)]} { dict set settings PIN_LISTS $::env(PIN_LISTS) }
foreach name {MACRO_OUTPUT_BUFFER MACRO_OUTPUT_BUFFER_1 MACRO_OUTPUT_BANK_CHANNEL MACRO_OUTPUT_BAND FLOORPLAN_UTILIZATION} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { dict set settings $name $::env($name) }
}

# Layout
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram/RM_IHPSG13_1P_256x48_c2_bm_bist.lef
read_lef $sram/RM_IHPSG13_1P_256x16_c2_bm_bist.lef
read_def $::env(PLACED_DEF)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set die [$block getDieArea]
proc um {value} { return [expr {$value / $::dbu}] }

# Outline
set width [um [$core dx]]
set height [um [$core dy]]
if {[info exists ::env(DIE_ASPECT)] && $::env(DIE_ASPECT) ne ""} {
    set die_width [um [$die dx]]
    set die_height [um [$die dy]]
    check [expr {abs($die_width / $die_height - $::env(DIE_ASPECT)) <= 0.001 * $::env(DIE_ASPECT)}] \
        [format "die %.2f x %.2f um, aspect %.4f, target %s within 0.1%%" $die_width $die_height \
            [expr {$die_width / $die_height}] $::env(DIE_ASPECT)]
    set aspect [dict get $settings FLOORPLAN_ASPECT]
    check [expr {abs($width / $height - $aspect) <= 0.02 * $aspect}] \
        [format "core %.2f x %.2f um, aspect %.3f, target %s within 2%%" $width $height [expr {$width / $height}] $aspect]
} else {
    check [expr {abs($width / $height - [dict get $settings FLOORPLAN_ASPECT]) < 0.02}] \
        [format "core %.1f x %.1f um, aspect %.3f" $width $height [expr {$width / $height}]]
}
if {[info exists ::env(DIE_AREA_MAX)] && $::env(DIE_AREA_MAX) ne ""} {
    set die_area [expr {[um [$die dx]] * [um [$die dy]]}]
    check [expr {$die_area <= $::env(DIE_AREA_MAX)}] [format "die area %.0f um2, at most %s" $die_area $::env(DIE_AREA_MAX)]
}

set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} { lappend macros $inst }
}
set utilization [expr {100.0 * $cell_area / ($width * $height)}]
set target [dict get $settings FLOORPLAN_UTILIZATION]
check [expr {abs($utilization - $target) <= 5.0}] \
    [format "utilization %.1f%% of the core, target %s%% within 5 points" $utilization $target]

# Macros
proc macro {pattern} {
    foreach inst $::macros {
        if {[string match $pattern [$inst getName]]} { return $inst }
    }
    return ""
}
set north {}
foreach name {MACRO_STATE_I MACRO_COEFFICIENTS MACRO_STATE_Q} {
    set inst [macro [dict get $settings $name]]
    check [expr {$inst ne ""}] "$name found"
    if {$inst ne ""} { lappend north $inst }
}
set output_buffer [macro [dict get $settings MACRO_OUTPUT_BUFFER]]
if {[dict exists $settings MACRO_OUTPUT_BUFFER_1]} {
    set output_bank [macro [dict get $settings MACRO_OUTPUT_BUFFER_1]]
    check [expr {$output_buffer ne "" && $output_bank ne "" && [llength $macros] == 5}] \
        "output buffer found in two banks, five macros in all"
} else {
    set output_bank ""
    check [expr {$output_buffer ne "" && [llength $macros] == 4}] "output buffer found, four macros in all"
}

foreach inst $macros {
    set box [$inst getBBox]
    if {$inst ne $output_bank} {
        check [expr {[$inst getOrient] eq "R0"}] "[$inst getName] in R0"
    }
    check [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}] \
        "[$inst getName] inside the core"
    foreach other $macros {
        if {$other eq $inst} continue
        set them [$other getBBox]
        check [expr {[$box xMax] <= [$them xMin] || [$them xMax] <= [$box xMin] || [$box yMax] <= [$them yMin] || [$them yMax] <= [$box yMin]}] \
            "[$inst getName] clear of [$other getName]"
    }
}
set previous ""
foreach inst $north {
    set box [$inst getBBox]
    check [expr {[$box yMax] == [$core yMax]}] "[$inst getName] against the north edge"
    if {$previous ne ""} {
        set gap [um [expr {[$box xMin] - [[$previous getBBox] xMax]}]]
        check [expr {$gap >= [dict get $settings MACRO_CHANNEL]}] \
            [format "channel of %.1f um east of [$previous getName]" $gap]
    }
    set previous $inst
}
if {$output_buffer ne ""} {
    set box [$output_buffer getBBox]
    set band [um [expr {[$box yMin] - [$core yMin]}]]
    set east_channel [um [expr {[$core xMax] - [$box xMax]}]]
    check [expr {abs($east_channel - [dict get $settings MACRO_CHANNEL]) < 1}] \
        [format "channel of %.1f um east of the output buffer" $east_channel]
    check [expr {abs($band - [dict get $settings MACRO_OUTPUT_BAND]) < 4}] [format "band of %.1f um below the output buffer" $band]
}
if {$output_buffer ne "" && $output_bank ne ""} {
    set box [$output_buffer getBBox]
    set bank_box [$output_bank getBBox]
    set gap [um [expr {[$box yMin] - [$bank_box yMax]}]]
    check [expr {[$bank_box xMax] == [$box xMax]}] "second output bank flush with the east side of the first"
    check [expr {[$output_bank getOrient] eq "MX"}] "second output bank mirrored, its pins facing the first"
    check [expr {abs($gap - [dict get $settings MACRO_OUTPUT_BANK_CHANNEL]) < 1}] \
        [format "channel of %.1f um between the output banks" $gap]
}

# Halos and channel blockages
set halo [expr {round([dict get $settings MACRO_HALO] * $dbu)}]
set hard {}
set soft 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} { incr soft } else { lappend hard [$blockage getBBox] }
}
foreach inst $macros {
    set box [$inst getBBox]
    set covered 0
    foreach area $hard {
        if {[$area xMin] <= max([$box xMin] - $halo, [$core xMin]) && [$area xMax] >= min([$box xMax] + $halo, [$core xMax])
            && [$area yMin] <= max([$box yMin] - $halo, [$core yMin]) && [$area yMax] >= min([$box yMax] + $halo, [$core yMax])} {
            set covered 1
        }
    }
    check $covered "[$inst getName] has a halo of [dict get $settings MACRO_HALO] um"
}
check [expr {$soft >= [llength $north]}] "$soft soft blockages for the channels between the north macros and east of the output buffer"
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set cell [$inst getBBox]
    foreach macro $macros {
        set box [$macro getBBox]
        if {[$cell xMax] > [$box xMin] - $halo && [$cell xMin] < [$box xMax] + $halo
            && [$cell yMax] > [$box yMin] - $halo && [$cell yMin] < [$box yMax] + $halo} {
            incr intruders
        }
    }
}
check [expr {$intruders == 0}] "$intruders cells inside a macro halo"

# Pins
proc read_list {file} {
    set channel [open $file]
    set names [lsearch -all -inline -not [split [read $channel] "\n"] {}]
    close $channel
    return $names
}
set order {}
foreach file [dict get $settings PIN_LISTS] { lappend order {*}[read_list $file] }
lappend order {*}[dict get $settings PINS_REMAINING]
set placed {}
set off_edge 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set pin [lindex [$bterm getBPins] 0]
    set box [$pin getBBox]
    if {[$box yMin] != [$die yMin]} { incr off_edge }
    dict set placed [$bterm getName] [expr {([$box xMin] + [$box xMax]) / 2}]
}
check [expr {$off_edge == 0}] "$off_edge pins off the south edge"
check [expr {[lsort $order] eq [lsort [dict keys $placed]]}] "the pin lists name every port once"
set by_position [lmap entry [lsort -integer -index 1 [lmap name [dict keys $placed] { list $name [dict get $placed $name] }]] { lindex $entry 0 }]
set wrong [lsearch -all -inline -not -exact [lmap listed $order actual $by_position { expr {$listed eq $actual ? "" : "$listed/$actual"} }] {}]
check [expr {![llength $wrong]}] "pins west to east in list order[expr {[llength $wrong] ? ", first out of place: [lindex $wrong 0]" : ""}]"

# Routing layers
check [expr {[dict get $settings MAX_ROUTING_LAYER] eq "Metal5"}] "signals end on Metal5"
check [expr {[dict get $settings MIN_ROUTING_LAYER] in {Metal1 Metal2}}] "signals start at [dict get $settings MIN_ROUTING_LAYER]"
set top_metal2 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getName] eq "TopMetal2"} { incr top_metal2 }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getName] eq "TopMetal2"} { incr top_metal2 }
        }
    }
}
check [expr {$top_metal2 == 0}] "$top_metal2 shapes on TopMetal2"

# Supplies
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr unconnected }
    }
}
check [expr {$unconnected == 0}] "$unconnected supply pins unconnected"

# Scan chains
proc clock_port {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv)_} $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[string match sg13g2_*lgcp_* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            return ""
        }
    }
    return ""
}
# Loads that a net reaches through buffers, delay cells and inverters, each
# with its count of inversions; ports as "port NAME". Hold repair may put a
# delay cell between two flops of a chain.
proc reached {net {inversions 0}} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
            lappend found {*}[reached [[$inst findITerm X] getNet] $inversions]
        } elseif {[string match sg13g2_inv_* $master]} {
            lappend found {*}[reached [[$inst findITerm Y] getNet] [expr {$inversions + 1}]]
        } else {
            lappend found [list $iterm $inversions]
        }
    }
    foreach bterm [$net getBTerms] { lappend found [list port [$bterm getName] $inversions] }
    return $found
}

set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    # Spare flops have their scan pins tied and sit in no chain.
    if {[string match sg13g2_sdf* $master] && ![regexp {^spare_\d+_flop$} [$inst getName]]} { incr scan_flops }
    if {[regexp {^sg13g2_df} $master]} { incr plain_flops }
}
check [expr {$plain_flops == 0}] "$plain_flops flops without scan"

set chains [dict get $settings SCAN_CHAINS]
set fabric_chain [dict get $settings SCAN_FABRIC_CHAIN]
set stitched 0
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set clocks {}
    set length 0
    set last ""
    set end ""
    while {$length <= $scan_flops} {
        set next ""
        foreach load [reached $net] {
            if {[lindex $load 0] eq "port"} {
                if {[string match scan_out* [lindex $load 1]] && [lindex $load 2] % 2 == 0} { set end [lindex $load 1] }
            } elseif {[[[lindex $load 0] getMTerm] getName] eq "SCD" && [lindex $load 1] % 2 == 0} {
                set next [[lindex $load 0] getInst]
            }
        }
        if {$next eq ""} break
        incr length
        dict incr clocks [clock_port [[$next findITerm CLK] getNet]]
        set last $next
        set net [[$next findITerm Q] getNet]
    }
    incr stitched $length
    lappend lengths $length
    set expected [expr {$chain == $fabric_chain ? "fabric_clk" : "core_clk"}]
    check [expr {$end eq "scan_out\[$chain\]"}] "chain $chain runs from scan_in\[$chain\] to [expr {$end eq "" ? "nowhere" : $end}], $length flops"
    check [expr {[dict keys $clocks] eq [list $expected]}] "chain $chain clocked by [join [dict keys $clocks] {, }] alone"
    check [expr {$last eq "" || ![string match *stage1* [$last getName]]}] "chain $chain ends on [expr {$last eq "" ? "nothing" : [$last getName]}], no synchronizer first stage"
}
check [expr {$stitched == $scan_flops}] "$stitched of $scan_flops scan flops in the chains"
set core_lengths [lreplace $lengths $fabric_chain $fabric_chain]
check [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] <= 1}] \
    "core chains balanced: [join $core_lengths {, }]"

puts [expr {$failures ? "floorplan check: $failures failed" : "floorplan check: all passed"}]
exit [expr {$failures ? 1 : 0}]
