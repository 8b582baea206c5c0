# Current density of the supply grid at the slow corner
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set tech_lef $platform/lef/sg13g2_tech.lef
set report_dir $::env(REPORT_DIR)
set feed [expr {[info exists ::env(GRID_FEED)] ? $::env(GRID_FEED) : "pins"}]
set nets [expr {[info exists ::env(GRID_NETS)] ? $::env(GRID_NETS) : "VDD VSS"}]
set supply 1.08
file mkdir $report_dir

set failures 0
proc fail {message} {
    global failures
    incr failures
    puts "FAIL: $message"
}

# Current limits of the kit
# DCCURRENTDENSITY AVERAGE is in mA per um of width on a routing layer and
# in mA per cut on a cut layer. GRID_LIMITS can name another LEF to take
# them from.
set limit_lef [expr {[info exists ::env(GRID_LIMITS)] ? $::env(GRID_LIMITS) : $tech_lef}]
set limit [dict create]
set stream [open $limit_lef]
set layer ""
while {[gets $stream line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
        set layer $name
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
        set layer ""
    } elseif {$layer ne "" && [regexp {^\s*DCCURRENTDENSITY\s+AVERAGE\s+([0-9.eE+-]+)\s*;} $line -> value]} {
        dict set limit $layer $value
    }
}
close $stream
if {[dict size $limit] == 0} {
    fail "no DCCURRENTDENSITY found in $limit_lef"
    exit 1
}
puts "info: limits from [file tail $limit_lef]: $limit"

# Design, slow corner, extracted parasitics
read_lef $tech_lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} {
    read_lef $sram/lef/$macro.lef
    read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
}
read_def $::env(ROUTED_DEF)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
# GRID_SPEF names a SPEF of the layout to read in place of the extraction.
if {[info exists ::env(GRID_SPEF)] && $::env(GRID_SPEF) ne ""} {
    if {![file isfile $::env(GRID_SPEF)]} {
        fail "$::env(GRID_SPEF) is missing"
        exit 1
    }
    read_spef $::env(GRID_SPEF)
} else {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    set spef $report_dir/grid_slow_$feed.spef
    write_spef $spef
    read_spef $spef
}

# Workload power
# With GRID_ACTIVITY, the nets take their activity from that SAIF file of a
# bench run, read as the power script reads it.
if {[info exists ::env(GRID_ACTIVITY)] && $::env(GRID_ACTIVITY) ne ""} {
    set ::activity_procedures_only 1
    source [file join [file dirname [info script]] power_report.tcl]
    if {![file isfile $::env(GRID_ACTIVITY)]} {
        fail "$::env(GRID_ACTIVITY) is missing"
        exit 1
    }
    if {[catch {annotate_activity $::env(GRID_ACTIVITY) cwd_rx_tb/dut {}} activity]} {
        fail $activity
        exit 1
    }
    if {[dict get $activity missing] > 0} {
        fail "[dict get $activity missing] nets of $::env(GRID_ACTIVITY) are not in the layout"
        exit 1
    }
    if {[catch {check_annotation $report_dir/annotation.txt 0.95} message]} {
        fail $message
        exit 1
    }
    set power [lindex [sta::design_power [sta::cmd_scene]] 3]
    puts [format "info: activity of %d nets over %.3f us from %s gives %.2f mW" [dict get $activity nets] \
        [expr {[dict get $activity duration_ns] / 1e3}] $::env(GRID_ACTIVITY) [expr {$power * 1e3}]]
} else {
    # Without an activity file, one activity on every net and input is scaled
    # until the total equals the workload's power as the sign-off recorded it.
    # The clocks toggle at their own rate. Power is linear in that activity,
    # which two points give.
    set target [expr {$::env(GRID_POWER_MW) * 1e-3}]
    proc total_power {activity} {
        set_power_activity -global -activity $activity -duty 0.5
        set_power_activity -input -activity $activity -duty 0.5
        return [lindex [sta::design_power [sta::cmd_scene]] 3]
    }
    set idle [total_power 0.0]
    set busy [total_power 0.2]
    set activity [expr {0.2 * ($target - $idle) / ($busy - $idle)}]
    if {$activity < 0} {
        fail [format "the clocks alone draw %.2f mW, over the target of %.2f mW" [expr {$idle * 1e3}] [expr {$target * 1e3}]]
        exit 1
    }
    set power [total_power $activity]
    puts [format "info: activity %.4f per clock on data nets gives %.2f mW (target %.2f mW, clocks alone %.2f mW)" \
        $activity [expr {$power * 1e3}] [expr {$target * 1e3}] [expr {$idle * 1e3}]]
    if {abs($power - $target) > 0.01 * $target} {
        fail "power [format %.2f [expr {$power * 1e3}]] mW is not within 1% of the target"
    }
}

set block [ord::get_db_block]
set dbu [$block getDefUnits]
foreach net_name $nets {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        fail "net $net_name is missing"
        continue
    }
    set volts [expr {[$net getSigType] eq "GROUND" ? 0.0 : $supply}]
    set_pdnsim_net_voltage -net $net_name -voltage $volts

    # Feed points
    # pins: the TopMetal1 pins along their whole length. ends, south: a 4 um
    # source at both ends or the south end of each strap. A number: sources
    # at that pitch in um along every strap, as where TopMetal2 straps cross
    # them.
    set pins {}
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    if {[llength $pins] == 0} {
        fail "$net_name has no block pins"
        continue
    }

    set options {}
    if {$feed ne "pins"} {
        set points {}
        foreach pin $pins {
            lassign $pin x0 y0 x1 y1
            set x [expr {($x0 + $x1) / 2.0 / $dbu}]
            set bottom [expr {$y0 / double($dbu) + 2.0}]
            set top [expr {$y1 / double($dbu) - 2.0}]
            switch -- $feed {
                ends { lappend points $x $bottom $x $top }
                south { lappend points $x $bottom }
                default {
                    for {set y [expr {$feed / 2.0}]} {$y < $top} {set y [expr {$y + $feed}]} {
                        if {$y > $bottom} { lappend points $x $y }
                    }
                }
            }
        }
        set vsrc $report_dir/${net_name}_$feed.vsrc
        set stream [open $vsrc w]
        foreach {x y} $points { puts $stream [format "%.3f, %.3f, 4, %.3f" $x $y $volts] }
        close $stream
        set options [list -vsrc $vsrc]
        puts "info: $net_name fed at [expr {[llength $points] / 2}] points ($feed)"
    } else {
        puts "info: $net_name fed over [llength $pins] pins along their length"
    }

    set stem $report_dir/${net_name}_$feed
    file delete $stem.current.csv $stem.voltage.csv
    analyze_power_grid -net $net_name -enable_em -em_outfile $stem.current.csv -voltage_file $stem.voltage.csv {*}$options

    # Static drop
    if {![file exists $stem.voltage.csv]} {
        fail "$net_name: no voltage file"
        continue
    }
    set worst $volts
    set sum 0.0
    set count 0
    set stream [open $stem.voltage.csv]
    gets $stream
    while {[gets $stream line] >= 0} {
        set value [lindex [split $line ,] 5]
        if {![string is double -strict $value]} {
            fail "$net_name: unread voltage line '$line'"
            break
        }
        incr count
        set sum [expr {$sum + abs($value - $volts)}]
        if {abs($value - $volts) > abs($worst - $volts)} { set worst $value }
    }
    close $stream
    if {$count == 0} {
        fail "$net_name: the voltage file is empty"
        continue
    }
    puts [format "info: %s drop worst %.3f mV (%.3f%%), mean %.3f mV, over %d pins" $net_name \
        [expr {abs($worst - $volts) * 1e3}] [expr {abs($worst - $volts) / $supply * 100}] [expr {$sum / $count * 1e3}] $count]

    # Shapes of the grid
    # Straps, rails and the macros' supply pins are kept by layer in 10 um
    # tiles, vias with their cut count. A via that shares its centre with a
    # Via1 belongs to a rail stack.
    set tile [expr {10 * $dbu}]
    array unset wires
    array unset vias
    set rail_bases {}
    set wire_list {}
    set via_list {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            if {![$box isVia]} {
                lappend wire_list [list [[$box getTechLayer] getName] {*}$rect]
                continue
            }
            set via [$box getBlockVia]
            if {$via eq "NULL"} { set via [$box getTechVia] }
            set cuts 0
            foreach cut [$via getBoxes] {
                if {[[$cut getTechLayer] getType] eq "CUT"} {
                    incr cuts
                    set cut_layer [[$cut getTechLayer] getName]
                }
            }
            set center [format "%d,%d" [expr {([$box xMin] + [$box xMax]) / 20}] [expr {([$box yMin] + [$box yMax]) / 20}]]
            if {$cut_layer eq "Via1"} { dict set rail_bases $center 1 }
            set pair [[$via getBottomLayer] getName]-[[$via getTopLayer] getName]
            lappend via_list [list $pair $cut_layer $cuts $center {*}$rect]
        }
    }
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $net_name} continue
            foreach geometry [$iterm getGeometries] {
                lassign $geometry layer rect
                lappend wire_list [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
            }
        }
    }
    foreach shape $wire_list {
        lassign $shape layer x0 y0 x1 y1
        for {set tx [expr {$x0 / $tile}]} {$tx <= $x1 / $tile} {incr tx} {
            for {set ty [expr {$y0 / $tile}]} {$ty <= $y1 / $tile} {incr ty} {
                lappend wires($layer,$tx,$ty) [lrange $shape 1 end]
            }
        }
    }
    foreach shape $via_list {
        lassign $shape pair cut_layer cuts center x0 y0 x1 y1
        set class [expr {[dict exists $rail_bases $center] ? "rail stack" : "grid"}]
        for {set tx [expr {$x0 / $tile}]} {$tx <= $x1 / $tile} {incr tx} {
            for {set ty [expr {$y0 / $tile}]} {$ty <= $y1 / $tile} {incr ty} {
                lappend vias($pair,$tx,$ty) [list $cut_layer $cuts $class $x0 $y0 $x1 $y1]
            }
        }
    }

    # Current of every piece against its limit
    # A wire piece takes the narrow side of the shape that holds both its
    # ends. Short pieces on Metal1 outside the rails join a cell's own pin
    # to the rail, so they are counted apart and not judged here. A via
    # piece takes the nearest via between its layers, within 5 um, because
    # the solver puts some nodes beside a via where a macro grid meets the
    # core grid.
    if {![file exists $stem.current.csv]} {
        fail "$net_name: no current file"
        continue
    }
    set worst_ratio [dict create]
    set cell_links 0
    set cell_link_current 0.0
    set unmatched 0
    set topvia_current 0.0
    set rows 0
    set stream [open $stem.current.csv]
    gets $stream
    while {[gets $stream line] >= 0} {
        lassign [split $line ,] layer0 x0 y0 layer1 x1 y1 current
        if {![string is double -strict $current] || ![string is double -strict $y1]} {
            fail "$net_name: unread current line '$line'"
            break
        }
        incr rows
        foreach name {x0 y0 x1 y1} { set $name [expr {round([set $name] * $dbu)}] }
        set current [expr {abs($current) * 1e3}]
        set found ""
        if {$layer0 eq $layer1} {
            set key $layer0,[expr {$x0 / $tile}],[expr {$y0 / $tile}]
            set width 0
            if {[info exists wires($key)]} {
                foreach shape $wires($key) {
                    lassign $shape left bottom right top
                    if {$x0 < $left || $x0 > $right || $x1 < $left || $x1 > $right} continue
                    if {$y0 < $bottom || $y0 > $top || $y1 < $bottom || $y1 > $top} continue
                    set narrow [expr {min($right - $left, $top - $bottom)}]
                    if {$width == 0 || $narrow < $width} { set width $narrow }
                }
            }
            if {$width == 0} {
                if {$layer0 eq "Metal1" && hypot($x1 - $x0, $y1 - $y0) <= 2 * $dbu} {
                    incr cell_links
                    set cell_link_current [expr {max($cell_link_current, $current)}]
                } else {
                    if {$unmatched < 5} { puts "info: no shape for $line" }
                    incr unmatched
                }
                continue
            }
            set element "$layer0 wire"
            set density [expr {$current / ($width / double($dbu))}]
            set cut_layer $layer0
            set unit "mA/um"
        } else {
            set nearest [expr {5 * $dbu}]
            foreach {x y} [list $x0 $y0 $x1 $y1] {
                for {set tx [expr {$x / $tile - 1}]} {$tx <= $x / $tile + 1} {incr tx} {
                    for {set ty [expr {$y / $tile - 1}]} {$ty <= $y / $tile + 1} {incr ty} {
                        foreach pair [list $layer0-$layer1 $layer1-$layer0] {
                            if {![info exists vias($pair,$tx,$ty)]} continue
                            foreach shape $vias($pair,$tx,$ty) {
                                lassign $shape cut_layer cuts class left low right high
                                set dx [expr {max($left - $x, 0, $x - $right)}]
                                set dy [expr {max($low - $y, 0, $y - $high)}]
                                set distance [expr {hypot($dx, $dy)}]
                                if {$distance <= $nearest} {
                                    set nearest $distance
                                    set found $shape
                                }
                            }
                        }
                    }
                }
            }
            if {$found eq ""} {
                if {$unmatched < 5} { puts "info: no shape for $line" }
                incr unmatched
                continue
            }
            lassign $found cut_layer cuts class
            set element "$cut_layer $class"
            set density [expr {$current / $cuts}]
            set unit "mA/cut"
            if {$cut_layer eq "TopVia1"} { set topvia_current [expr {$topvia_current + $current}] }
        }
        if {![dict exists $limit $cut_layer]} {
            fail "$net_name: no current limit for $cut_layer"
            dict set limit $cut_layer 0.0
        }
        set layer_limit [dict get $limit $cut_layer]
        set ratio [expr {$layer_limit > 0 ? $density / $layer_limit : 1e9}]
        if {![dict exists $worst_ratio $element] || $ratio > [lindex [dict get $worst_ratio $element] 0]} {
            dict set worst_ratio $element [list $ratio $density $layer_limit $unit \
                [format "%.2f %.2f" [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]]
        }
    }
    close $stream

    # Verdict
    if {$rows == 0} { fail "$net_name: the current file is empty" }
    if {$unmatched > 0} { fail "$net_name: $unmatched pieces of the current file match no shape of the grid" }
    set total_current [expr {$power / $supply * 1e3}]
    puts [format "info: %s %d pieces, %.2f mA through TopVia1 against %.2f mA drawn" $net_name $rows $topvia_current $total_current]
    if {$topvia_current < 0.95 * $total_current} {
        fail "$net_name: TopVia1 carries [format %.2f $topvia_current] mA, under the [format %.2f $total_current] mA drawn"
    }
    puts [format "info: %s %d cell pin links, worst %.4f mA, not judged" $net_name $cell_links $cell_link_current]
    foreach element [lsort [dict keys $worst_ratio]] {
        lassign [dict get $worst_ratio $element] ratio density layer_limit unit place
        set verdict [expr {$ratio <= 1.0 ? "pass" : "FAIL"}]
        if {$verdict eq "FAIL"} { incr failures }
        puts [format "%s: %s %-18s %8.4f %-6s limit %5.2f  ratio %.3f  at %s" \
            $verdict $net_name $element $density $unit $layer_limit $ratio $place]
    }
}

exit [expr {$failures > 0}]
