# REVISION tie cells beside the response register
# Each tie cell that feeds a bit of REVISION moves next to that bit's flop,
# and a spare tie cell of the other value goes next to it, so that a later
# metal-only change can set the bit by moving one connection.
if {!$::env(REVISION_TIES)} {
    puts "revision ties: skipped, REVISION_TIES is 0"
    return
}
source [file join [file dirname [info script]] revision_cone.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set entries [revision_ties 1]

proc tie_pin {tie} {
    return [expr {[[$tie getMaster] getName] eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]
}

# Targets east of each flop, in its row
foreach entry $entries {
    lassign $entry bit flop tie
    set other [expr {[[$tie getMaster] getName] eq "sg13g2_tiehi" ? "sg13g2_tielo" : "sg13g2_tiehi"}]
    set spare [odb::dbInst_create $block [$db findMaster $other] "spare_revision_$bit"]
    set box [$flop getBBox]
    set x [$box xMax]
    foreach inst [list $tie $spare] {
        $inst setOrient [$flop getOrient]
        $inst setLocation $x [$box yMin]
        $inst setPlacementStatus PLACED
        incr x [[$inst getMaster] getWidth]
    }
}
global_connect
foreach entry $entries {
    [$block findInst "spare_revision_[lindex $entry 0]"] setDoNotTouch 1
}

# Legalization
# The legalizer keeps a connected cell near its loads, which would pull each
# tie cell back to the logic that reads it, so the tie cells leave their
# nets while it runs. Cells already legal stay unless they must give way.
set tie_nets {}
foreach entry $entries {
    set tie [lindex $entry 2]
    set net [[$tie findITerm [tie_pin $tie]] getNet]
    dict set tie_nets [$tie getName] $net
    $tie setDoNotTouch 0
    $net setDoNotTouch 0
    [$tie findITerm [tie_pin $tie]] disconnect
}
detailed_placement
foreach entry $entries {
    set tie [lindex $entry 2]
    set net [dict get $tie_nets [$tie getName]]
    [$tie findITerm [tie_pin $tie]] connect $net
    $tie setDoNotTouch 1
    $net setDoNotTouch 1
}
check_placement -verbose

# Distances from the flop's outline
proc gap {inst flop} {
    set a [$inst getBBox]
    set b [$flop getBBox]
    set dx [expr {max(0, [$a xMin] - [$b xMax], [$b xMin] - [$a xMax])}]
    set dy [expr {max(0, [$a yMin] - [$b yMax], [$b yMin] - [$a yMax])}]
    return [expr {double($dx + $dy) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
set limit $::env(REVISION_TIE_DISTANCE)
set report [open $::env(REPORTS_DIR)/revision_ties.txt w]
puts $report "# bit, flop, tie cell and its gap to the flop in um, spare tie cell and its gap"
set worst 0.0
set far {}
foreach entry $entries {
    lassign $entry bit flop tie
    set spare [$block findInst "spare_revision_$bit"]
    set tie_gap [gap $tie $flop]
    set spare_gap [gap $spare $flop]
    puts $report [format "%2d %s %s %s %.2f %s %s %.2f" $bit [$flop getName] [$tie getName] \
        [[$tie getMaster] getName] $tie_gap [$spare getName] [[$spare getMaster] getName] $spare_gap]
    set worst [expr {max($worst, $tie_gap, $spare_gap)}]
    if {max($tie_gap, $spare_gap) > $limit} { lappend far $bit }
}
close $report
if {[llength $far]} {
    utl::error FLW 94 "REVISION bits $far have a tie cell more than $limit um from the flop"
}
puts [format "revision ties: %d tie cells and %d spare tie cells placed, at most %.2f um from their flops" \
    [llength $entries] [llength $entries] $worst]
