# REVISION tie cells kept through the floorplan
# The floorplan gives each load of a tie cell a tie cell of its own and
# removes the old one, but leaves a dont_touch cell or net alone.
if {!$::env(REVISION_TIES)} {
    puts "revision ties: skipped, REVISION_TIES is 0"
    return
}
source [file join [file dirname [info script]] revision_cone.tcl]

foreach entry [revision_ties 0] {
    set tie [lindex $entry 2]
    $tie setDoNotTouch 1
    foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal]} { [$iterm getNet] setDoNotTouch 1 }
    }
}
puts "revision ties: $::env(REVISION_BITS) tie cells and their nets set dont_touch"
