# Outline and utilization of the final layout
# Filler cells are not counted.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram/RM_IHPSG13_1P_256x48_c2_bm_bist.lef
read_lef $sram/RM_IHPSG13_1P_256x16_c2_bm_bist.lef
read_def $::env(FINAL_DEF)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set failures 0
proc check {ok text} {
    global failures
    puts "[expr {$ok ? "pass" : "FAIL"}]: $text"
    if {!$ok} { incr failures }
}

# Outline
set width [expr {[$core dx] / $dbu}]
set height [expr {[$core dy] / $dbu}]
set aspect [expr {$width / $height}]
check [expr {abs($aspect - $::env(FLOORPLAN_ASPECT)) <= 0.02 * $::env(FLOORPLAN_ASPECT)}] \
    [format "core %.1f x %.1f um, aspect %.3f, target %s within 2%%" $width $height $aspect $::env(FLOORPLAN_ASPECT)]

# Utilization
set cell_area 0.0
set fill_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    if {[string match sg13g2_fill_* [$master getName]] || [string match sg13g2_decap_* [$master getName]]} {
        set fill_area [expr {$fill_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {100.0 * $cell_area / ($width * $height)}]
check [expr {$utilization >= $::env(FLOORPLAN_UTILIZATION) && $utilization <= $::env(FINAL_UTILIZATION_MAX)}] \
    [format "utilization %.1f%% without fill, from the floorplan's %s%% up to %s%%" \
        $utilization $::env(FLOORPLAN_UTILIZATION) $::env(FINAL_UTILIZATION_MAX)]
puts [format "info: %.0f um2 of cells and macros, %.0f um2 of fill" $cell_area $fill_area]

puts [expr {$failures ? "layout check: $failures failed" : "layout check: all passed"}]
exit [expr {$failures ? 1 : 0}]
