# Clock tree clean-up and timing repair after the tree
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc is_register_clock {iterm} {
    set inst [$iterm getInst]
    return [expr {[[$iterm getMTerm] getName] eq "CLK" && [string match sg13g2_*df* [[$inst getMaster] getName]]}]
}
proc center_of {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Clock root
# The tree builder puts buffers between the core_clk pin and the trunk
# buffers right inside it, which adds about 0.4 ns of insertion delay for
# a wire of a few microns. With CLOCK_ROOT_DIRECT set they go, and the pin
# drives the trunk again.
if {[info exists ::env(CLOCK_ROOT_DIRECT)] && $::env(CLOCK_ROOT_DIRECT)} {
    set port_net [[$block findBTerm core_clk] getNet]
    set net $port_net
    set root_buffers {}
    while 1 {
        set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
        if {[llength $loads] != 1} break
        set inst [[lindex $loads 0] getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} break
        if {[string match *clock_trunk* [$inst getName]]} break
        lappend root_buffers $inst
        set net [[$inst findITerm X] getNet]
    }
    if {[llength $root_buffers]} {
        set trunk_loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
        foreach iterm $trunk_loads {
            $iterm disconnect
            $iterm connect $port_net
        }
        foreach inst $root_buffers {
            set output_net [[$inst findITerm X] getNet]
            odb::dbInst_destroy $inst
            if {[llength [$output_net getITerms]] == 0} { odb::dbNet_destroy $output_net }
        }
        utl::info FLW 43 "[llength $root_buffers] buffers removed between core_clk and [llength $trunk_loads] trunk buffers"
    } else {
        utl::warn FLW 44 "no buffer between core_clk and the trunk"
    }
}

# Small clocks
# The tree builder may leave a gate or port that clocks only a few registers
# without a tree. Such a net gets buffers of its own, at most 8 loads each,
# sorted west to east so that each buffer serves its neighbours.
proc clock_source {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] in {core_clk fabric_clk}} { return 1 }
    }
    set driver [$net getFirstOutput]
    return [expr {$driver ne "NULL" && [[$driver getMTerm] getName] eq "GCLK"}]
}
set small_limit $::env(SMALL_CLOCK_SINKS)
foreach net [$block getNets] {
    if {![clock_source $net]} continue
    set sinks {}
    set others 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[is_register_clock $iterm]} { lappend sinks $iterm } else { incr others }
    }
    if {![llength $sinks] || $others || [llength $sinks] > $small_limit} continue
    set ordered [lsort -integer -index 0 [lmap iterm $sinks { concat [center_of $iterm] [list $iterm] }]]
    set groups [expr {([llength $ordered] + 7) / 8}]
    set size [expr {([llength $ordered] + $groups - 1) / $groups}]
    for {set group 0} {$group < $groups} {incr group} {
        set members [lrange $ordered [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
        set x [expr {[tcl::mathop::+ {*}[lmap entry $members { lindex $entry 0 }]] / [llength $members] / double($dbu)}]
        set y [expr {[tcl::mathop::+ {*}[lmap entry $members { lindex $entry 1 }]] / [llength $members] / double($dbu)}]
        set pins [lmap entry $members { set iterm [lindex $entry 2]; string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
        insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins $pins] -location [list $x $y] \
            -buffer_name small_clock -net_name small_clock
    }
    utl::info FLW 41 "[$net getName]: [llength $sinks] registers on $groups buffers of their own"
}

# SRAM clock pins
# A macro's read data leaves 5.3 ns after its clock at the slow corner, and
# its inputs want about a nanosecond of hold there. Each SRAM clock pin
# therefore moves SRAM_CLOCK_LEVELS buffers up the tree from the leaf net
# that the builder gave it, through a buffer of its own just below the
# macro, so that the long wire from the upper net keeps a sharp edge at the
# pin. Its inputs have ns of setup to spare.
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set clock_pin [$inst findITerm A_CLK]
    set leaf [$clock_pin getNet]
    set target $leaf
    for {set level 0} {$level < $::env(SRAM_CLOCK_LEVELS)} {incr level} {
        set driver [$target getFirstOutput]
        if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} break
        set upper [[[$driver getInst] findITerm A] getNet]
        if {[llength [$upper getITerms]] > 8} break
        set target $upper
    }
    if {$target eq $leaf} continue
    $clock_pin disconnect
    $clock_pin connect $target
    set pin_box [$clock_pin getBBox]
    set x [expr {double([$pin_box xMin] + [$pin_box xMax]) / 2 / $dbu}]
    set y [expr {double([[$inst getBBox] yMin] - $halo) / $dbu - 4.0}]
    insert_buffer -buffer_cell $::env(SRAM_CLOCK_BUFFER) -load_pins [get_pins [$inst getName]/A_CLK] \
        -location [list $x $y] -buffer_name sram_clock -net_name sram_clock
    utl::info FLW 42 "[$inst getName]: clock pin moved from [$leaf getName] to [$target getName]"
}

# out_ready capture registers
if {[info exists ::env(READY_LEAD_TARGET)]} {
    source [file join [file dirname [info script]] ready_skew.tcl]
}

# Scan shift hold
# In shift, scan_en is timed from the fabric_clk tree (about 0.3 ns) into
# core_clk flops whose tree is over a nanosecond later, so the hold check at
# SCE fails unless the scan_en tree is slowed. The rest of the flow times
# the functional mode only, so this mode is repaired here, once.
set ::clock_tree_built 1
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
source $::env(SHIFT_SDC)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

# Port budgets
# The SDC measures port delays from the registers' mean clock arrival, which
# exists only now that the tree is built.
source $::env(CLOCK_TREE_SDC)

# Timing repair at both corners
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
