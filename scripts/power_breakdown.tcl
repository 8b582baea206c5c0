# Sign-off power of a layout by unit and by class
# Reads SIGNOFF_DIR (power/instances.tsv, activity/activity.tcl, report.json)
# and the layout's NETLIST, writes the tables to POWER_TABLES.

proc fail {message} {
    puts "FAIL: $message"
    exit 1
}

proc open_input {path} {
    if {![file isfile $path] || [file size $path] == 0} { fail "$path is missing or empty" }
    return [open $path r]
}

proc env_value {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
    return $::env($name)
}

# Sign-off figures
proc read_figures {path} {
    set file [open_input $path]
    set text [read $file]
    close $file
    set figures {}
    foreach name {power_mw internal_power_mw switching_power_mw leakage_power_mw
                  clock_power_mw sequential_power_mw combinational_power_mw macro_power_mw
                  period_core_clk_ns period_fabric_clk_ns} {
        if {![regexp "\"$name\": (\[-0-9.eE+\]+)" $text -> value] || ![string is double -strict $value]} {
            fail "$path has no figure $name"
        }
        dict set figures $name $value
    }
    return $figures
}

# Instance power, in watts
proc read_power {path} {
    set file [open_input $path]
    gets $file header
    if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
        fail "$path: unexpected header '$header'"
    }
    set number 1
    while {[gets $file line] >= 0} {
        incr number
        set fields [split $line \t]
        if {[llength $fields] != 6} { fail "$path line $number: [llength $fields] fields" }
        lassign $fields inst cell internal switching leakage total
        foreach value [list $internal $switching $leakage $total] {
            if {![string is double -strict $value]} { fail "$path line $number: '$value' is no number" }
        }
        if {abs($internal + $switching + $leakage - $total) > 1e-12 + 1e-6 * abs($total)} {
            fail "$path line $number: the parts of $inst do not add up to its total"
        }
        if {[info exists ::power($inst)]} { fail "$path line $number: $inst is listed twice" }
        set ::power($inst) [list $internal $switching $leakage]
        set ::power_cell($inst) $cell
    }
    close $file
    if {$number < 2} { fail "$path has no instances" }
}

# Toggle rate (per second) of every pin
# The file ends with the loop that applies the rates, so a file without it
# was cut short.
proc read_activity {path} {
    set file [open_input $path]
    set number 0
    set applied 0
    while {[gets $file line] >= 0} {
        incr number
        if {$applied} {
            if {[string match "set *" $line]} { fail "$path line $number: a rate after the applying loop" }
            continue
        }
        if {[string match "foreach *" $line]} {
            set applied 1
            continue
        }
        if {![regexp {^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$} $line -> pin rate duty]
            || ![string is double -strict $rate] || ![string is double -strict $duty]} {
            fail "$path line $number: cannot parse '$line'"
        }
        set ::activity([subst -nocommands -novariables $pin]) $rate
    }
    close $file
    if {![array size ::activity] || !$applied} { fail "$path ends before its applying loop" }
}

proc toggle_rate {pin} {
    if {![info exists ::activity($pin)]} { fail "no activity for $pin" }
    return $::activity($pin)
}

# Netlist connectivity
set output_pins {X Y Q GCLK L_HI L_LO A_DOUT}
set input_pins {A B C D A0 A1 A2 B1 B2 C1 A_N B_N S CLK SCD SCE RESET_B GATE
    A_ADDR A_BIST_ADDR A_BIST_BM A_BIST_CLK A_BIST_DIN A_BIST_EN A_BIST_MEN A_BIST_REN
    A_BIST_WEN A_BM A_CLK A_DIN A_DLY A_MEN A_REN A_WEN}

proc plain_name {name} {
    return [string trim [string trimleft $name \\]]
}

proc read_netlist {path} {
    set file [open_input $path]
    set text [read $file]
    close $file
    set start [string first ");" $text [string first module $text]]
    set end [string last endmodule $text]
    if {$start < 0 || $end < $start} { fail "$path has no module" }
    set body [string range $text [expr {$start + 2}] [expr {$end - 1}]]

    foreach statement [split [string map {";\n" \x01} $body] \x01] {
        set statement [string trim $statement]
        if {$statement eq "" || [regexp {^(input|output|inout|wire)\s} $statement]} continue
        if {![regexp {^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> cell inst connections]} {
            fail "$path: cannot parse '[string range $statement 0 80]'"
        }
        set inst [plain_name $inst]
        set ::cell($inst) $cell
        set ::pins($inst) {}
        foreach {- pin value} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $connections] {
            if {$pin in $::output_pins} {
                set direction out
            } elseif {$pin in $::input_pins} {
                set direction in
            } else {
                fail "$path: pin $pin of $cell has no known direction"
            }
            foreach bit [split [string trim $value "{} \n"] ,] {
                set net [plain_name $bit]
                if {$net eq ""} continue
                lappend ::pins($inst) $pin $direction $net
                if {$direction eq "out"} {
                    if {[info exists ::driver($net)]} { fail "$path: net $net has two drivers" }
                    set ::driver($net) $inst
                } else {
                    lappend ::loads($net) $inst $pin
                }
            }
        }
    }
    if {![array size ::cell]} { fail "$path has no instances" }
}

proc is_register {inst} { string match sg13g2_*dfr* $::cell($inst) }
proc is_macro {inst} { string match RM_* $::cell($inst) }

# Units by instance name
set unit_order {lanes NCO "adder trees" CIC "half-band engine" "DC canceller"
    "output stage" command "enable and resets" "spare cells" SRAMs "clock tree" other}

proc unit_of_name {inst {macros SRAMs}} {
    if {$macros eq "SRAMs" && [is_macro $inst]} { return SRAMs }
    foreach {pattern unit} {
        g_lane* lanes u_nco.* NCO u_tree_* "adder trees" u_cic_* CIC
        u_halfband.* "half-band engine" u_dc.* "DC canceller" u_output.* "output stage"
        u_command.* command u_enable.* "enable and resets" u_core_reset.* "enable and resets"
        u_fabric_reset.* "enable and resets" spare_* "spare cells"
    } {
        if {[string match $pattern $inst]} { return $unit }
    }
    return ""
}

# Clock tree from the clock ports to the register and SRAM clock pins
proc trace_clocks {} {
    set queue {}
    foreach {port domain} {core_clk core fabric_clk fabric} {
        if {![info exists ::loads($port)]} { fail "clock port $port drives nothing" }
        lappend queue $port $domain ""
    }
    while {[llength $queue]} {
        set next {}
        foreach {net domain parent} $queue {
            foreach {inst pin} [expr {[info exists ::loads($net)] ? $::loads($net) : {}}] {
                if {[is_register $inst] || [is_macro $inst]} {
                    if {$pin ni {CLK A_CLK A_BIST_CLK}} {
                        fail "clock net $net reaches pin $pin of $inst"
                    }
                    set ::sink_domain($inst) $domain
                    set ::sink_parent($inst) $parent
                    continue
                }
                if {[info exists ::clock_cell($inst)]} continue
                set ::clock_cell($inst) $domain
                set ::clock_parent($inst) $parent
                foreach {- direction output} $::pins($inst) {
                    if {$direction eq "out"} { lappend next $output $domain $inst }
                }
            }
        }
        set queue $next
    }

    foreach sink [array names ::sink_parent] {
        set cell $::sink_parent($sink)
        while {$cell ne ""} {
            lappend ::below($cell) $sink
            set cell $::clock_parent($cell)
        }
    }
}

# Logic cells by the unit of the registers their outputs reach first, and
# those that reach none by the unit of the registers that drive them
proc attribute_logic {} {
    set frontier {}
    foreach inst [array names ::cell] {
        set unit [unit_of_name $inst]
        if {[info exists ::clock_cell($inst)] && $unit eq ""} {
            set ::cell_unit($inst) "clock tree"
        } elseif {$unit ne ""} {
            set ::cell_unit($inst) $unit
            set ::vote_unit($inst) [unit_of_name $inst owner]
            lappend frontier $inst
        } elseif {![llength $::pins($inst)]} {
            set ::cell_unit($inst) other
        }
    }
    set anchors $frontier

    foreach direction {in out} {
        set frontier $anchors
        while {[llength $frontier]} {
            array unset votes
            foreach inst $frontier {
                foreach {- pin_direction net} $::pins($inst) {
                    if {$pin_direction ne $direction} continue
                    if {$direction eq "in"} {
                        set reached [expr {[info exists ::driver($net)] ? [list $::driver($net)] : {}}]
                    } else {
                        set reached [expr {[info exists ::loads($net)] ? [dict keys $::loads($net)] : {}}]
                    }
                    foreach other $reached {
                        if {[info exists ::cell_unit($other)]} continue
                        dict incr votes($other) $::vote_unit($inst)
                    }
                }
            }
            set frontier {}
            foreach inst [lsort [array names votes]] {
                set best ""
                set most 0
                dict for {unit count} $votes($inst) {
                    if {$count > $most || ($count == $most && $unit < $best)} {
                        set best $unit
                        set most $count
                    }
                }
                set ::cell_unit($inst) $best
                set ::vote_unit($inst) $best
                lappend frontier $inst
            }
        }
    }
    foreach inst [array names ::cell] {
        if {![info exists ::cell_unit($inst)]} { set ::cell_unit($inst) other }
    }
}

# Clock pin energy of a register, per clock edge
# The figure is the median over registers whose Q changes on fewer than one
# in a thousand clock edges. It depends on the state held (about 4.7 uW
# to 6.1 uW at the full core rate), so a unit whose registers mostly sit
# in the cheaper state can show a small negative remainder.
proc clock_pin_energy {} {
    set samples {}
    foreach inst [array names ::sink_domain] {
        if {![is_register $inst]} continue
        set clock [toggle_rate $inst.CLK]
        set q [expr {[info exists ::activity($inst.Q)] ? $::activity($inst.Q) : 0.0}]
        if {$clock > 0 && $q < 1e-3 * $clock} {
            lappend samples [expr {[lindex $::power($inst) 0] / $clock}]
        }
    }
    if {[llength $samples] < 10} { fail "too few static registers ([llength $samples]) for the clock pin power" }
    set sorted [lsort -real $samples]
    set ::pin_energy [lindex $sorted [expr {[llength $sorted] / 2}]]
    set ::pin_samples [llength $sorted]
}

proc register_clock_power {inst} {
    if {![info exists ::sink_domain($inst)]} { return 0.0 }
    return [expr {$::pin_energy * [toggle_rate $inst.CLK]}]
}

# Every source read and joined
proc load_design {} {
    set signoff [env_value SIGNOFF_DIR]
    set ::figures [read_figures $signoff/report.json]
    read_power $signoff/power/instances.tsv
    read_activity $signoff/activity/activity.tcl
    read_netlist [env_value NETLIST]

    foreach inst [array names ::cell] {
        if {![info exists ::power($inst)]} { fail "$inst of the netlist has no power figure" }
        if {$::power_cell($inst) ne $::cell($inst)} { fail "$inst is $::cell($inst), its power row says $::power_cell($inst)" }
    }
    foreach inst [array names ::power] {
        if {![info exists ::cell($inst)]} { fail "$inst has a power figure but is not in the netlist" }
    }
    set core_hz [expr {1e3 / [dict get $::figures period_core_clk_ns]}]
    set fabric_hz [expr {1e3 / [dict get $::figures period_fabric_clk_ns]}]
    set ::clock_hz [dict create core [expr {$core_hz * 1e6}] fabric [expr {$fabric_hz * 1e6}]]

    trace_clocks
    attribute_logic
    clock_pin_energy

    # Tree power shared equally by the sinks below each clock cell
    foreach inst [array names ::clock_cell] {
        lassign $::power($inst) internal switching
        set ::tree_power($inst) [expr {$internal + $switching}]
        if {![info exists ::below($inst)]} continue
        set share [expr {$::tree_power($inst) / [llength $::below($inst)]}]
        foreach sink $::below($inst) {
            set ::tree_share($sink) [expr {[info exists ::tree_share($sink)] ? $::tree_share($sink) + $share : $share}]
        }
    }
}

proc mw {watts} { format %.3f [expr {$watts * 1e3}] }

proc list_table {out title header rows} {
    puts $out ".. list-table:: $title"
    puts $out "   :header-rows: 1"
    puts $out ""
    foreach row [linsert $rows 0 $header] {
        set first 1
        foreach value $row {
            puts $out [expr {$first ? "   * - $value" : "     - $value"}]
            set first 0
        }
    }
    puts $out ""
}

if {[info exists power_procs_only]} return

load_design
set classes {"clock tree" "register clock pins" "other register internal"
    "logic internal" "data switching" SRAMs leakage}

# Classes by instance
set clock_pin_total 0.0
foreach inst [array names cell] {
    lassign $power($inst) internal switching leakage
    set owner $cell_unit($inst)
    set parts [dict create leakage $leakage]
    if {[info exists clock_cell($inst)]} {
        dict set parts "clock tree" [expr {$internal + $switching}]
        set owner "clock tree"
    } elseif {[is_macro $inst]} {
        dict set parts SRAMs [expr {$internal + $switching}]
    } elseif {[is_register $inst]} {
        set clock_pins [register_clock_power $inst]
        set clock_pin_total [expr {$clock_pin_total + $clock_pins}]
        dict set parts "register clock pins" $clock_pins
        dict set parts "other register internal" [expr {$internal - $clock_pins}]
        dict set parts "data switching" $switching
        incr registers($owner)
    } else {
        dict set parts "logic internal" $internal
        dict set parts "data switching" $switching
    }
    incr cells($owner)
    dict for {class value} $parts {
        set key [list $owner $class]
        set by_unit($key) [expr {[info exists by_unit($key)] ? $by_unit($key) + $value : $value}]
        set by_class($class) [expr {[info exists by_class($class)] ? $by_class($class) + $value : $value}]
    }
}

# Totals against the sign-off
set total 0.0
foreach class $classes {
    if {![info exists by_class($class)]} { set by_class($class) 0.0 }
    set total [expr {$total + $by_class($class)}]
}
set signoff_mw [dict get $figures power_mw]
set difference [expr {$total * 1e3 - $signoff_mw}]
puts [format "classes add up to %.3f mW, sign-off power_mw %.3f mW, difference %.4f mW" \
    [expr {$total * 1e3}] $signoff_mw $difference]
if {abs($difference) > 0.1} { fail "the classes miss the sign-off power by [format %.3f $difference] mW" }

# Tree power over the units of its sinks
foreach inst [array names clock_cell] {
    if {![info exists below($inst)]} {
        set sink_power(other) [expr {[info exists sink_power(other)] ? $sink_power(other) + $tree_power($inst) : $tree_power($inst)}]
    }
}
foreach sink [array names tree_share] {
    set sink_unit [unit_of_name $sink]
    set sink_power($sink_unit) [expr {[info exists sink_power($sink_unit)] ? $sink_power($sink_unit) + $tree_share($sink) : $tree_share($sink)}]
    incr sink_count($sink_unit)
}

# Tables
set out [open [env_value POWER_TABLES] w]
puts $out ".. Generated by scripts/power_breakdown.tcl from [env_value SIGNOFF_DIR] and [env_value NETLIST]."
puts $out ""

set rows {}
foreach class $classes {
    lappend rows [list $class [mw $by_class($class)] [format %.1f [expr {100.0 * $by_class($class) / $total}]]]
}
lappend rows [list total [mw $total] 100.0]
list_table $out "Workload power by class" {Class "Power (mW)" "Share (%)"} $rows

set rows {}
set unit_classes [lreplace $classes 0 0]
foreach unit $unit_order {
    if {![info exists cells($unit)]} continue
    set row [list $unit $cells($unit) [expr {[info exists registers($unit)] ? $registers($unit) : 0}]]
    set sum 0.0
    foreach class $classes {
        set value [expr {[info exists by_unit([list $unit $class])] ? $by_unit([list $unit $class]) : 0.0}]
        set sum [expr {$sum + $value}]
        lappend row [mw $value]
    }
    lappend rows [lappend row [mw $sum]]
}
list_table $out "Workload power by unit (mW), logic cells by the registers they feed" \
    [concat Unit Cells Registers $classes Total] $rows

set rows {}
foreach unit $unit_order {
    if {![info exists sink_power($unit)]} continue
    set count [expr {[info exists sink_count($unit)] ? $sink_count($unit) : 0}]
    lappend rows [list $unit $count  [mw $sink_power($unit)] \
        [expr {$count ? [format %.2f [expr {$sink_power($unit) / $count * 1e6}]] : "none"}]]
}
list_table $out "Clock tree power over the units of its sinks" \
    {"Sink unit" Sinks "Tree power (mW)" "Per sink (uW)"} $rows

puts $out [format "Clock pin power of a register clocked every core cycle: %.2f uW (median of %d registers whose Q changes on fewer than 0.1%% of clock edges)." \
    [expr {$pin_energy * [dict get $clock_hz core] * 2 * 1e6}] $pin_samples]
close $out

foreach class $classes { puts [format "%-24s %8s mW" $class [mw $by_class($class)]] }
foreach name {clock_power_mw sequential_power_mw combinational_power_mw macro_power_mw} {
    puts [format "sign-off %-22s %8.3f mW" $name [dict get $figures $name]]
}
puts "PASS: tables in [env_value POWER_TABLES]"
