# Core outline from the netlist area
source [file join [file dirname [info script]] scan_cells.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# Areas, with every flop counted as its scan twin. Buffers from synthesis
# are left out, because the floorplan removes them and placement builds its
# own trees.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[dict exists $::scan_twin $name]} {
        set master [$db findMaster [dict get $::scan_twin $name]]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![string match sg13g2_buf_* $name]} {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Outline
set utilization [expr {$::env(FLOORPLAN_UTILIZATION) / 100.0}]
set aspect $::env(FLOORPLAN_ASPECT)
set margin $::env(FLOORPLAN_MARGIN)
foreach lib [$db getLibs] {
    if {[$lib findSite CoreSite] ne "NULL"} { set site [$lib findSite CoreSite] }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set height [expr {round(sqrt($core_area / $aspect) / $row_height) * $row_height}]
set width [expr {round($aspect * $height / $site_width) * $site_width}]

set x0 $margin
set y0 $margin
set x1 [expr {$margin + $width}]
set y1 [expr {$margin + $height}]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $x0 $y0 $x1 $y1]
set ::env(DIE_AREA) [format "0 0 %.2f %.2f" [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
puts [format "outline: cells %.0f um2 (scan flops), macros %.0f um2, core %.2f x %.2f um at %.1f%%" \
    $cell_area $macro_area $width $height [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]]
