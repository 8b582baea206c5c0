# Release 1.1 change on the routed database of release 1.0
# ECO_START_ODB is 1.0's final database and ECO_CONES the cones that
# flow/eco1_cones.tcl wrote from the patched synthesis. The stage copies the
# cones in, sweeps the gates left dead, adds the spare cells, places only
# the new cells and routes only the nets whose pins changed.
source [file join [file dirname [info script]] scan_cells.tcl]
source [file join [file dirname [info script]] eco1_procs.tcl]

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach macro {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} {
    read_liberty -corner slow $sram/${macro}_slow_1p08V_125C.lib
    read_liberty -corner fast $sram/${macro}_fast_1p32V_m55C.lib
}
read_db $::env(ECO_START_ODB)
source $platform/setRC.tcl

# The stage reads the mode constraints itself, since the database carries
# none that can be trusted (1.0's floorplan stage lost two exceptions).
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set max_fanout $::env(ECO_MAX_FANOUT)

# Start state
set start_status {}
foreach inst [$block getInsts] {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
}
remove_fillers
source [file join [file dirname [info script]] layers.tcl]
global_route -start_incremental

# Cones
set cells {}
set pins {}
set leaves {}
set ports {}
set registers {}
set targets {}
set roots {}
proc eco_state {name root} { dict set ::roots $name $root }
proc eco_register {name master q} { lappend ::registers [list $name $master $q] }
proc eco_target {name pin net} { lappend ::targets [list $name $pin $net] }
proc eco_cell {name master} { lappend ::cells [list $name $master] }
proc eco_pin {cell pin net} { lappend ::pins [list $cell $pin $net] }
proc eco_leaf {net inst pin} { dict set ::leaves $net [list $inst $pin] }
proc eco_port {net port} { dict set ::ports $net $port }
source $::env(ECO_CONES)

foreach name [dict keys $roots] {
    if {[$block findInst $name] eq "NULL" && [lsearch -exact -index 0 $registers $name] < 0} {
        utl::error FLW 60 "$name of the new netlist is neither in the layout nor a register of the change"
    }
}

# Names and counters
set added {}
set touched {}
set net_index 0
proc new_net {} {
    set name "eco1_net_$::net_index"
    incr ::net_index
    set net [odb::dbNet_create $::block $name]
    lappend ::touched $name
    return $net
}
proc new_inst {master_name name} {
    set master [$::db findMaster $master_name]
    if {$master eq "NULL"} { utl::error FLW 61 "no master $master_name" }
    set inst [odb::dbInst_create $::block $master $name]
    if {$inst eq "NULL"} { utl::error FLW 62 "cannot create $name" }
    lappend ::added $inst
    return $inst
}
proc connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        lappend ::touched [[$iterm getNet] getName]
        $iterm disconnect
    }
    $iterm connect $net
    lappend ::touched [$net getName]
}
proc is_diode {inst} {
    string match *antenna* [[$inst getMaster] getName]
}
proc load_count {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![is_diode [$iterm getInst]]} { incr count }
    }
    return $count
}

# Registers: a changed one keeps its flop, a new one gets a scan flop
set new_flops {}
set net_of {}
foreach register $registers {
    lassign $register name master q
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [new_inst [dict get $::scan_twin $master] $name]
        lappend new_flops $inst
        connect $inst Q [odb::dbNet_create $block $q]
    }
}
puts "eco: [llength $new_flops] new registers"

# Ends of the cones in the layout. An input port is joined behind its port
# buffer, so that every port keeps one buffer as its only load.
dict for {name end} $leaves {
    lassign $end inst_name pin
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { utl::error FLW 63 "cone end $inst_name is not in the layout" }
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { utl::error FLW 64 "cone end $inst_name/$pin has no net" }
    dict set net_of $name $net
}
dict for {name port} $ports {
    set net [[$block findBTerm $port] getNet]
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set net [[[[lindex $loads 0] getInst] getFirstOutput] getNet]
    }
    dict set net_of $name $net
}

# Cone gates and their own nets
set cell_index 0
set cell_of {}
foreach cell $cells {
    lassign $cell name master
    dict set cell_of $name [new_inst $master "eco1_$cell_index"]
    incr cell_index
}
foreach pin $pins {
    lassign $pin cell pin_name net_name
    if {![dict exists $net_of $net_name]} { dict set net_of $net_name [new_net] }
    connect [dict get $cell_of $cell] $pin_name [dict get $net_of $net_name]
}

# D pins move to the new cones
set old_nets {}
foreach target $targets {
    lassign $target name pin net_name
    set inst [$block findInst $name]
    set old [[$inst findITerm $pin] getNet]
    if {$old ne "NULL"} { lappend old_nets [$old getName] }
    connect $inst $pin [dict get $net_of $net_name]
}

# Dead gates
# Starting from the nets that lost a D pin, a gate whose output no longer
# drives anything is removed, then the nets at its inputs are looked at.
set removed {}
set work $old_nets
while {[llength $work]} {
    set net [$block findNet [lindex $work 0]]
    set work [lrange $work 1 end]
    if {$net eq "NULL" || [load_count $net] > 0} continue
    set driver ""
    set diodes {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        if {[is_diode [$iterm getInst]]} { lappend diodes [$iterm getInst] }
    }
    if {$driver ne "" && ([[$driver getMaster] isSequential] || [[$driver getMaster] isBlock])} continue
    foreach diode $diodes {
        lappend removed [$diode getName]
        odb::dbInst_destroy $diode
    }
    if {$driver ne ""} {
        if {[$driver isDoNotTouch]} continue
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend work [[$iterm getNet] getName] }
        }
        lappend removed [$driver getName]
        odb::dbInst_destroy $driver
    }
    if {[$net getITermCount] == 0 && [$net getBTermCount] == 0} { odb::dbNet_destroy $net }
}
puts "eco: [llength $cells] cone gates added, [llength $removed] gates removed"
set file [open $::env(ECO_REMOVED) w]
puts $file "# generated by flow/eco1_apply.tcl: cells of 1.0 that the change removed"
foreach name [lsort $removed] { puts $file $name }
close $file

# Spare cells
# Clusters on a grid over the logic area, each a small set of gates and a
# scan flop with every input tied low. Tie cells may drive 8 pins, so the
# gates share one tie cell and the multiplexer and the flop another.
set pitch [expr {round($::env(SPARE_PITCH) * $dbu)}]
set keepout [expr {round($::env(SPARE_MACRO_KEEPOUT) * $dbu)}]
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
set spare_points {}
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
    for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
        set clear 1
        foreach macro $macros {
            set box [$macro getBBox]
            if {$x > [$box xMin] - $keepout && $x < [$box xMax] + $keepout \
                    && $y > [$box yMin] - $keepout && $y < [$box yMax] + $keepout} {
                set clear 0
            }
        }
        if {$clear} { lappend spare_points [list $x $y] }
    }
}
set spares {}
set spare_index 0
foreach point $spare_points {
    set prefix "spare_$spare_index"
    set cluster {}
    foreach {kind master} {nand sg13g2_nand2_1 nor sg13g2_nor2_1 inv sg13g2_inv_1 mux sg13g2_mux2_1
            buf sg13g2_buf_1 flop sg13g2_sdfrbpq_1 tie_gates sg13g2_tielo tie_flop sg13g2_tielo} {
        dict set cluster $kind [new_inst $master "${prefix}_$kind"]
    }
    set low_gates [odb::dbNet_create $block "${prefix}_low_gates"]
    set low_flop [odb::dbNet_create $block "${prefix}_low_flop"]
    lappend touched "${prefix}_low_gates" "${prefix}_low_flop"
    [[dict get $cluster tie_gates] findITerm L_LO] connect $low_gates
    [[dict get $cluster tie_flop] findITerm L_LO] connect $low_flop
    foreach {kind pin} {nand A nand B nor A nor B inv A buf A} {
        [[dict get $cluster $kind] findITerm $pin] connect $low_gates
    }
    foreach {kind pin} {mux A0 mux A1 mux S flop D flop SCD flop SCE flop CLK flop RESET_B} {
        [[dict get $cluster $kind] findITerm $pin] connect $low_flop
    }
    dict for {kind inst} $cluster {
        $inst setDoNotTouch 1
        lappend spares [list $inst $point]
    }
    incr spare_index
}
puts "eco: [llength $spare_points] spare clusters, [llength $spares] cells"

# Placement of the new cells
# Each cone cell starts at the mean position of the cells it connects to,
# found by a few rounds of averaging, and the legalizer then takes only
# free sites, because every start cell is locked.
proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set spare_set {}
foreach spare $spares { dict set spare_set [[lindex $spare 0] getName] 1 }
set movable {}
foreach inst $added {
    if {![dict exists $spare_set [$inst getName]]} { lappend movable $inst }
}
set position {}
set core_center [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
foreach inst $movable { dict set position [$inst getName] $core_center }
for {set round 0} {$round < 40} {incr round} {
    foreach inst $movable {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > 40} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} continue
                if {[dict exists $position [$neighbour getName]]} {
                    lassign [dict get $position [$neighbour getName]] x y
                } else {
                    lassign [center $neighbour] x y
                }
                incr sum_x $x
                incr sum_y $y
                incr count
            }
        }
        if {$count} { dict set position [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] }
    }
}
foreach inst $movable {
    lassign [dict get $position [$inst getName]] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
foreach spare $spares {
    lassign [lindex $spare 1] x y
    [lindex $spare 0] setLocation $x $y
    [lindex $spare 0] setPlacementStatus PLACED
}

# Load isolation
# A cone end is a register output that also drives paths of 1.0. Where the
# new loads lie far from the driver, a buffer beside the driver takes them,
# so that the old paths see one short branch instead of a long new wire.
set new_cells {}
foreach inst $movable { dict set new_cells [$inst getName] 1 }
set isolated 0
foreach name [lsort -unique [concat [dict keys $leaves] [dict keys $ports]]] {
    set net [dict get $net_of $name]
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        if {[$iterm isInputSignal] && [dict exists $new_cells [[$iterm getInst] getName]]} { lappend loads $iterm }
    }
    if {$driver eq "" || ![llength $loads]} continue
    set sum_x 0
    set sum_y 0
    foreach iterm $loads {
        lassign [center [$iterm getInst]] x y
        incr sum_x $x
        incr sum_y $y
    }
    lassign [center $driver] driver_x driver_y
    set far [expr {abs($sum_x / [llength $loads] - $driver_x) + abs($sum_y / [llength $loads] - $driver_y)}]
    if {$far <= $::env(ECO_ISOLATE_DISTANCE) * $dbu} continue
    set buffer [new_inst $::env(ECO_ISOLATE_BUFFER) "eco1_isolate_$isolated"]
    set branch [new_net]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $branch
    }
    connect $buffer A $net
    connect $buffer X $branch
    $buffer setLocation $driver_x $driver_y
    $buffer setPlacementStatus PLACED
    incr isolated
}
puts "eco: $isolated cone ends isolated by a buffer"
legalize_new
check_placement

# Slew, load and fanout
# Cone ends join register outputs that 1.0 may have buffered, so the changed
# nets are repaired, with every start cell and every other net held.
hold_start 1
lock_start 1
estimate_parasitics -placement
repair_design
lock_start 0
legalize_new
hold_start 0
check_placement

# Clock, reset and scan enable of the new registers
# Each pin joins the net of the nearest register whose pin has the same root
# in the new netlist, where that net has room under the fanout limit.
proc distance {a b} {
    lassign [center $a] ax ay
    lassign [center $b] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}
set flops [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] in [dict values $::scan_twin] && [dict exists $roots [$inst getName]] ? $inst : [continue]}
}]
foreach inst $new_flops {
    set want [dict get $roots [$inst getName]]
    foreach pin {CLK RESET_B SCE} index {0 1 -1} {
        set best ""
        foreach other $flops {
            if {$other in $new_flops} continue
            if {$index >= 0 && [lindex [dict get $roots [$other getName]] $index] ne [lindex $want $index]} continue
            set net [[$other findITerm $pin] getNet]
            if {$net eq "NULL" || [load_count $net] >= $max_fanout} continue
            set d [distance $inst $other]
            if {$best eq "" || $d < [lindex $best 0]} { set best [list $d $net] }
        }
        if {$best eq ""} { utl::error FLW 65 "no net for [$inst getName]/$pin" }
        connect $inst $pin [lindex $best 1]
    }
}

# Scan chain
# The new flops go into the chain of the nearest core_clk flop, right after
# it and in order of position. That flop must not be a synchronizer's first
# stage, whose output may feed only its second stage.
proc scan_source {net} {
    while 1 {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return $inst
        }
    }
}
if {[llength $new_flops]} {
    set follower {}
    foreach other $flops {
        set net [[$other findITerm SCD] getNet]
        if {$net eq "NULL"} continue
        set source [scan_source $net]
        if {$source ne "" && $source ni $new_flops} { dict set follower [$source getName] $other }
    }
    set first [lindex $new_flops 0]
    set best ""
    foreach other $flops {
        if {$other in $new_flops || ![dict exists $follower [$other getName]]} continue
        if {[lindex [dict get $roots [$other getName]] 0] ne [lindex [dict get $roots [$first getName]] 0]} continue
        set next [dict get $follower [$other getName]]
        if {[[$other findITerm Q] getNet] eq [[$next findITerm D] getNet]} continue
        set d [distance $first $other]
        if {$best eq "" || $d < [lindex $best 0]} { set best [list $d $other $next] }
    }
    if {$best eq ""} { utl::error FLW 66 "no chain flop for the new registers" }
    lassign $best d previous next
    set order {}
    set left $new_flops
    set here $previous
    while {[llength $left]} {
        set nearest [lindex [lsort -integer -index 0 [lmap inst $left { list [distance $here $inst] $inst }]] 0 1]
        lappend order $nearest
        set left [lsearch -all -inline -not -exact $left $nearest]
        set here $nearest
    }
    set link [[$next findITerm SCD] getNet]
    foreach inst $order {
        connect $inst SCD $link
        set link [[$inst findITerm Q] getNet]
    }
    connect $next SCD $link
    puts "eco: new flops in the chain after [$previous getName], before [$next getName]"
}

# Routing of the nets whose pins changed
set reroute {}
foreach name $touched {
    set net [$block findNet $name]
    if {$net ne "NULL"} { dict set reroute $name $net }
}
foreach net [dict values $reroute] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
set unrouted {}
foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
        lappend unrouted [$net getName]
    }
}
set file [open $::env(ECO_REROUTED) w]
puts $file "# generated by flow/eco1_apply.tcl: nets that the change leaves to route"
foreach name [lsort $unrouted] { puts $file $name }
close $file
puts "eco: [llength $unrouted] nets to route"
global_route -end_incremental
write_db $::env(ECO_PLACED_ODB)

detailed_route -output_drc $::env(ECO_DRC) -verbose 1

# Antennas
# Rerouted long nets can break the antenna rule again, so diodes go in and
# the router runs again until none is left.
for {set round 1} {$round <= $::env(ECO_ANTENNA_ROUNDS)} {incr round} {
    set violations [check_antennas -report_file $::env(ECO_ANTENNAS)]
    puts "eco: antenna round $round, $violations nets over the ratio"
    if {$violations == 0} break
    if {$round == $::env(ECO_ANTENNA_ROUNDS)} { utl::error FLW 67 "antenna violations left after repair" }
    repair_antennas sg13g2_antennanp
    legalize_new
    detailed_route -output_drc $::env(ECO_DRC) -verbose 1
}
set file [open $::env(ECO_ADDED) w]
puts $file "# generated by flow/eco1_apply.tcl: cells that the change added"
foreach inst [$block getInsts] {
    if {![dict exists $start_status [$inst getName]]} { puts $file [$inst getName] }
}
close $file
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(ECO_ROUTED_ODB)
