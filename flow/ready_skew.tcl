# Clock of the out_ready capture registers
# The registers that capture out_ready must not be clocked more than
# 0.09 ns before the mean register arrival. Next to the clock pin the tree
# can clock some of them earlier, so each leaf net that clocks such a
# register more than READY_LEAD_TARGET ns before the mean gets one buffer
# ahead of its sinks. The target stays below the limit because routing
# adds about 0.04 ns to the lead of these leaves.
set block [ord::get_db_block]
set ::clock_tree_built 1
source $::env(CLOCK_TREE_SDC)
estimate_parasitics -placement

proc ready_arrivals {} {
    set arrivals {}
    foreach pin [all_registers -clock core_clk -rise_clock core_clk -clock_pins] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {[[$inst getMaster] isBlock]} continue
        dict set arrivals [$inst getName] \
            [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
    }
    return $arrivals
}

# Registers behind out_ready, through buffers and gates
set captures {}
set seen {}
set queue [list [[$block findBTerm out_ready] getNet]]
while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || ![$iterm isInputSignal]} continue
        if {[string match sg13g2_*df* [$master getName]]} {
            dict set captures [$inst getName] 1
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
        }
    }
}
if {![dict size $captures]} {
    utl::error FLW 45 "out_ready reaches no register"
}

# Early leaves
set arrivals [ready_arrivals]
set values [dict values $arrivals]
set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
set leaves {}
foreach register [dict keys $captures] {
    set lead [expr {$mean - [dict get $arrivals $register]}]
    if {$lead <= $::env(READY_LEAD_TARGET)} continue
    set leaf [[[$block findInst $register] findITerm CLK] getNet]
    dict set leaves [$leaf getName] $lead
}

# One buffer ahead of each early leaf's sinks
foreach {name lead} $leaves {
    set net [$block findNet $name]
    set pins {}
    set x 0.0
    set y 0.0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
        set box [$inst getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set x [expr {$x / [llength $pins] / [$block getDbUnitsPerMicron]}]
    set y [expr {$y / [llength $pins] / [$block getDbUnitsPerMicron]}]
    insert_buffer -buffer_cell $::env(READY_LEAF_BUFFER) -load_pins [get_pins $pins] -location [list $x $y] \
        -buffer_name ready_clock -net_name ready_clock
    utl::info FLW 46 [format "%s: %d sinks behind a buffer, out_ready register %.3f ns before the mean" \
        $name [llength $pins] $lead]
}

set arrivals [ready_arrivals]
set worst -1.0
foreach register [dict keys $captures] {
    set worst [expr {max($worst, $mean - [dict get $arrivals $register])}]
}
utl::info FLW 47 [format "%d leaves delayed, out_ready registers at most %.3f ns before the former mean" \
    [dict size $leaves] $worst]
