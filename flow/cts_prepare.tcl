# Clock gates beside their registers, and the core clock trunk
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock gates
# Each gate goes to the middle of the registers that it clocks, so that its
# branch of the tree starts among them. Detailed placement legalizes it.
set moved 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} continue
    set x 0
    set y 0
    set count 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set box [[$iterm getInst] getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
    }
    if {!$count} continue
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    $inst setLocation [expr {$x / $count - $width / 2}] [expr {$y / $count - $height / 2}]
    incr moved
}
utl::info FLW 40 "$moved clock gates moved to their registers"
detailed_placement

# Core clock trunk
# A strong buffer right inside the core_clk pin on the south edge starts the
# tree, so the wire from the pin into the core is driven from its south end.
set pin [lindex [[$block findBTerm core_clk] getBPins] 0]
set pin_box [$pin getBBox]
set core [$block getCoreArea]
set trunk_x [expr {double([$pin_box xMin] + [$pin_box xMax]) / 2 / $dbu}]
set trunk_y [expr {double([$core yMin]) / $dbu + 2.0}]
insert_buffer -net core_clk -buffer_cell $::env(CLOCK_TRUNK_BUFFER) \
    -location [list $trunk_x $trunk_y] -buffer_name clock_trunk -net_name clock_trunk
detailed_placement
