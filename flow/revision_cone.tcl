# REVISION tie cells, found through the fan-in of the response register
# The tie cell of bit N lies in the logic before the D pin of bit N of
# REVISION_REGISTER, back to registers, ports and macros, and its value
# reaches that pin and no other register, port or macro. Other tie cells in
# that logic, from synthesis or from the floorplan's tie repair, serve more
# than that bit. With kept set, a tie cell must also be dont_touch, which
# the floorplan step sets on the ones that it finds. The list holds bit,
# flop and tie cell for every bit.

# Registers, ports and macro pins that a net's value reaches
proc reached_endpoints {net} {
    set endpoints {}
    set visited {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL" || [dict exists $visited [$net getName]]} continue
        dict set visited [$net getName] 1
        foreach bterm [$net getBTerms] { lappend endpoints [$bterm getName] }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isSequential] || [$master isBlock]} {
                lappend endpoints "[$inst getName]/[[$iterm getMTerm] getName]"
            } else {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} { lappend nets [$output getNet] }
                }
            }
        }
    }
    return [lsort -unique $endpoints]
}

proc revision_ties {kept} {
    set block [ord::get_db_block]
    set register $::env(REVISION_REGISTER)

    set flops {}
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {[regexp {^(.*)\[(\d+)\]} $name -> base bit] && $base eq $register
                && [[$inst getMaster] isSequential]} {
            dict set flops $bit $inst
        }
    }
    if {[dict size $flops] != $::env(REVISION_BITS)} {
        utl::error FLW 90 "$register has [dict size $flops] flops, not $::env(REVISION_BITS)"
    }

    set found {}
    foreach bit [lsort -integer [dict keys $flops]] {
        set flop [dict get $flops $bit]
        set data_pin "[$flop getName]/D"

        # Tie cells before the D pin
        set candidates {}
        set visited {}
        set nets [list [[$flop findITerm D] getNet]]
        while {[llength $nets]} {
            set nets [lassign $nets net]
            if {$net eq "NULL" || [dict exists $visited [$net getName]]} continue
            dict set visited [$net getName] 1
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[regexp {^sg13g2_tie(hi|lo)$} [$master getName]]} {
                    lappend candidates $inst
                } elseif {![$master isSequential] && ![$master isBlock]} {
                    foreach input [$inst getITerms] {
                        if {[$input isInputSignal]} { lappend nets [$input getNet] }
                    }
                }
            }
        }

        # The one of them that serves this bit alone
        set ties {}
        foreach tie [lsort -unique $candidates] {
            if {$kept && ![$tie isDoNotTouch]} continue
            foreach iterm [$tie getITerms] {
                if {[$iterm isOutputSignal] && [reached_endpoints [$iterm getNet]] eq [list $data_pin]} {
                    lappend ties $tie
                }
            }
        }
        if {[llength $ties] != 1} {
            utl::error FLW 91 "bit $bit of $register has [llength $ties] tie cells of its own in its fan-in,\
                not one ([llength [lsort -unique $candidates]] tie cells there in all)"
        }
        lappend found [list $bit $flop [lindex $ties 0]]
    }
    return $found
}
