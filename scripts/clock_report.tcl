# Clock tree figures of the routed layout at one corner and one mode
# With WRITE_SPEF set, the script only extracts the layout into that file.
# Otherwise it reads ROUTED_DEF with the SPEF named by READ_SPEF, and exits 1
# when a figure is over its limit.

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist}

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $sram/lef/$macro.lef
}

# Extraction
# The rules file has one corner, so one SPEF serves both corners and modes.
if {[info exists ::env(WRITE_SPEF)]} {
    read_def $::env(ROUTED_DEF)
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $::env(WRITE_SPEF)
    exit 0
}

# Timing at the corner
set corner $::env(CORNER)
set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set macro_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
foreach macro $macros {
    read_liberty $sram/lib/${macro}_$macro_corner.lib
}
read_def $::env(ROUTED_DEF)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
read_spef $::env(READ_SPEF)

set skew_limit $::env(CLOCK_SKEW_LIMIT)
set insertion_limit $::env(CLOCK_INSERTION_LIMIT)
set spread_limit $::env(PORT_SPREAD_LIMIT)
set mode [file rootname [file tail $::env(MODE_SDC)]]
set failures 0
proc figure {name value limit} {
    global failures
    set verdict [expr {$value <= $limit ? "pass" : "FAIL"}]
    if {$verdict eq "FAIL"} { incr failures }
    puts [format "%s: %-44s %7.3f ns  limit %.3f" $verdict $name $value $limit]
}

# Cells of the tree and of the logic
set block [ord::get_db_block]
proc is_register {inst} {
    return [string match sg13g2_*df* [[$inst getMaster] getName]]
}

# Registers on port paths
# Every input and output port that is not a clock is traced through logic
# to the first registers. In shift mode scan_en and the reset bypass reach
# nearly every flop, so the set is close to the whole tree there.
set clock_ports {core_clk fabric_clk}
set port_registers {}
set seen {}
set queue {}
foreach bterm [$block getBTerms] {
    if {[$bterm getName] in $clock_ports || [$bterm getNet] eq "NULL"} continue
    lappend queue [list [$bterm getNet] [$bterm getIoType]]
}
while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net direction
    if {[dict exists $seen [$net getId],$direction]} continue
    dict set seen [$net getId],$direction 1
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} continue
        if {$direction eq "INPUT" && [$iterm isInputSignal]} {
            if {[is_register $inst]} {
                dict set port_registers [$inst getName] 1
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [list [$output getNet] INPUT] }
            }
        } elseif {$direction eq "OUTPUT" && [$iterm isOutputSignal]} {
            if {[is_register $inst]} {
                dict set port_registers [$inst getName] 1
                continue
            }
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend queue [list [$input getNet] OUTPUT] }
            }
        }
    }
}

# Latency of each register, midway between early and late
puts "clock report, $mode, $corner corner"
foreach clock [all_clocks] {
    set name [get_name $clock]
    set latencies {}
    foreach pin [all_registers -clock $name -rise_clock $name -clock_pins] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {[[$inst getMaster] isBlock]} continue
        set cell [$inst getName]
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        dict set latencies $cell [expr {($late + $early) / 2.0}]
    }
    if {![dict size $latencies]} continue
    set values [dict values $latencies]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set spread 0.0
    set ports 0
    dict for {register latency} $latencies {
        if {![dict exists $port_registers $register]} continue
        incr ports
        set spread [expr {max($spread, abs($latency - $mean))}]
    }
    puts [format "%s: %d registers, latency %.3f to %.3f ns, mean %.3f ns, %d on port paths" \
        $name [llength $values] $low $high $mean $ports]
    figure "$name skew" [expr {$high - $low}] $skew_limit
    figure "$name insertion delay" $high $insertion_limit
    figure "$name port registers from the mean" $spread $spread_limit
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set pin [get_pins [$inst getName]/A_CLK]
        set latency [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
        if {$name eq "core_clk"} {
            puts [format "info: %-44s %7.3f ns before the mean" "[$inst getName] clock" [expr {$mean - $latency}]]
        }
    }
}

# Clock slew
# The limit is taken from set_max_transition -clock_path in the SDC, and
# every pin of the tree is measured: buffers, inverters, gates and the
# clock pins of registers and macros.
set channel [open $::env(MODE_SDC)]
set text [read $channel]
close $channel
set slew_limit ""
foreach {line value} [regexp -all -inline -line {^\s*set_max_transition\s+([0-9.]+)\s+.*-clock_path.*$} $text] {
    set slew_limit [expr {$slew_limit eq "" ? $value : min($slew_limit, $value)}]
}
if {$slew_limit eq ""} {
    puts "info: $mode sets no clock slew limit (set_max_transition -clock_path)"
} else {
    set tree_pins {}
    set seen {}
    set queue [get_nets $clock_ports]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen [get_full_name $net]]} continue
        dict set seen [get_full_name $net] 1
        foreach pin [get_pins -of_objects $net] {
            lappend tree_pins $pin
            if {[get_property $pin direction] ne "input"} continue
            set cell [get_cells -of_objects $pin]
            if {![regexp {^sg13g2_(buf|inv|dlygate|.*lgcp)} [get_name [get_lib_cells -of_objects $cell]]]} continue
            foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                lappend tree_pins $output
                lappend queue {*}[get_nets -quiet -of_objects $output]
            }
        }
    }
    set worst 0.0
    set worst_pin ""
    set over 0
    foreach pin $tree_pins {
        set slew [get_property $pin slew_max]
        if {$slew > $slew_limit} { incr over }
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
    }
    puts "info: worst clock slew at $worst_pin, $over pins over the limit"
    figure "clock slew" $worst $slew_limit
}

puts [expr {$failures ? "clock report: $failures over the limit" : "clock report: all within the limits"}]
exit [expr {$failures ? 1 : 0}]
