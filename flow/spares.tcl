# Spare-cell clusters, added after global placement
# One cluster every SPARE_PITCH um each way over the core, none within
# SPARE_MACRO_KEEPOUT um of an SRAM, at the density of release 1.1. The
# gates share one tie cell and the multiplexer and the flop another, so no
# tie cell drives more than the kit's fanout limit of 8. Outputs stay open
# and every cell is dont_touch. Detailed placement legalizes the clusters.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set pitch [expr {round($::env(SPARE_PITCH) * $dbu)}]
set keepout [expr {round($::env(SPARE_MACRO_KEEPOUT) * $dbu)}]
set core [$block getCoreArea]

# Cluster points, numbered from the south-west corner row by row
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros [$inst getBBox] }
}
set points {}
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
    for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
        set clear 1
        foreach box $macros {
            if {$x > [$box xMin] - $keepout && $x < [$box xMax] + $keepout
                    && $y > [$box yMin] - $keepout && $y < [$box yMax] + $keepout} {
                set clear 0
            }
        }
        if {$clear} { lappend points [list $x $y] }
    }
}
if {[llength $points] != $::env(SPARE_CLUSTERS)} {
    utl::error FLW 80 "the core has room for [llength $points] spare clusters, not $::env(SPARE_CLUSTERS)"
}

# Clusters
# Cells are set dont_touch only once connected, supplies included.
set spares {}
set index 0
foreach point $points {
    set prefix "spare_$index"
    set cluster {}
    foreach {kind master} {nand sg13g2_nand2_1 nor sg13g2_nor2_1 inv sg13g2_inv_1 mux sg13g2_mux2_1
            buf sg13g2_buf_1 flop sg13g2_sdfrbpq_1 tie_gates sg13g2_tielo tie_flop sg13g2_tielo} {
        set inst [odb::dbInst_create $block [$db findMaster $master] "${prefix}_$kind"]
        $inst setLocation {*}$point
        $inst setPlacementStatus PLACED
        dict set cluster $kind $inst
        lappend spares $inst
    }

    set low_gates [odb::dbNet_create $block "${prefix}_low_gates"]
    set low_flop [odb::dbNet_create $block "${prefix}_low_flop"]
    [[dict get $cluster tie_gates] findITerm L_LO] connect $low_gates
    [[dict get $cluster tie_flop] findITerm L_LO] connect $low_flop
    foreach {kind pin} {nand A nand B nor A nor B inv A buf A} {
        [[dict get $cluster $kind] findITerm $pin] connect $low_gates
    }
    foreach {kind pin} {mux A0 mux A1 mux S flop D flop SCD flop SCE flop CLK flop RESET_B} {
        [[dict get $cluster $kind] findITerm $pin] connect $low_flop
    }
    incr index
}
global_connect
foreach inst $spares { $inst setDoNotTouch 1 }
utl::info FLW 81 "$index spare clusters of 8 cells added"
