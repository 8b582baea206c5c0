# Procedures of the release 1.1 stages
# The start cells are those of 1.0's database, in ::start_status with their
# placement status. ::touched holds the names of the nets of the change.

# Lock every placed start cell, or give each its status back
proc lock_start {value} {
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![dict exists $::start_status $name]} continue
        if {$value && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        } elseif {!$value} {
            $inst setPlacementStatus [dict get $::start_status $name]
        }
    }
}

# Legalize new cells only
proc legalize_new {} {
    lock_start 1
    detailed_placement
    lock_start 0
}

# Hold start cells and untouched nets, so that a repair only buffers the
# nets of the change
proc hold_start {value} {
    if {$value} {
        set ::held_cells {}
        set ::held_nets {}
        set open {}
        foreach name $::touched { dict set open $name 1 }
        foreach inst [$::block getInsts] {
            if {[dict exists $::start_status [$inst getName]] && ![$inst isDoNotTouch]} {
                $inst setDoNotTouch 1
                lappend ::held_cells $inst
            }
        }
        foreach net [$::block getNets] {
            if {![dict exists $open [$net getName]] && [$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch]} {
                $net setDoNotTouch 1
                lappend ::held_nets [$net getName]
            }
        }
    } else {
        foreach inst $::held_cells { $inst setDoNotTouch 0 }
        foreach name $::held_nets {
            set net [$::block findNet $name]
            if {$net ne "NULL"} { $net setDoNotTouch 0 }
        }
    }
}
