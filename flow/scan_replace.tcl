# Scan flops in place of plain ones
# OpenROAD's scan_replace crashes on IHP once the grid exists, so we swap
# the flops ourselves right after the floorplan. SCE goes to scan_en now, SCD
# stays open until the chains are stitched after global placement.
source [file join [file dirname [info script]] scan_cells.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    utl::error FLW 1 "scan_en has no net to join the scan flops to"
}

# The twins have two more pins, which swapMaster refuses, so each flop is
# made anew under its own name with its old connections.
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![dict exists $::scan_twin $name]} continue
    set twin [$db findMaster [dict get $::scan_twin $name]]
    set instance_name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $instance_name]
    dict for {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SCE] connect $scan_enable
    incr swapped
}
utl::info FLW 3 "$swapped flops swapped for scan flops"
