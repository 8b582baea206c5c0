# Antenna diodes at the input ports
# A top-level wire into one of our inputs charges the gate of its first cell.
# A diode beside that gate lets the wire run long without breaking the kit's
# antenna rule, and the abstract reports the diode's area to the top's
# router. The diode goes beside the load nearest to the pin, before the
# router's own antenna repair runs.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster $::env(PORT_DIODE_CELL)]
if {$diode_master eq "NULL"} {
    utl::error FLW 60 "no master $::env(PORT_DIODE_CELL)"
}

proc box_center {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set diodes 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        utl::error FLW 61 "input [$bterm getName] has no net"
    }
    lassign [box_center [$bterm getBBox]] pin_x pin_y

    # Nearest gate
    set first {}
    set best_distance {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [box_center [[$iterm getInst] getBBox]] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best_distance eq {} || $distance < $best_distance} {
            set best_distance $distance
            set first $iterm
        }
    }
    # An input that the logic never reads has no gate to protect.
    if {$first eq {}} {
        utl::info FLW 62 "input [$bterm getName] drives no gate, no diode"
        continue
    }

    set name port_diode_[regsub -all {[^A-Za-z0-9]+} [$bterm getName] _]
    set name [string trimright $name _]
    set diode [odb::dbInst_create $block $diode_master $name]
    set gate_box [[$first getInst] getBBox]
    $diode setLocation [$gate_box xMax] [$gate_box yMin]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    incr diodes
}

global_connect
detailed_placement
check_placement -verbose
utl::info FLW 63 "placed $diodes port diodes"
