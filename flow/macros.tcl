# SRAM placement
# The state banks and the coefficient bank sit against the north edge, in
# R0 so that their pins on the bottom edge face the engines below. The
# output buffer sits near the east edge above a band for the output stage
# and the command logic.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc find_macro {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 20 "macro pattern $pattern matches [llength $found] instances"
    }
    return [lindex $found 0]
}
proc to_dbu {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

set state_i [find_macro $::env(MACRO_STATE_I)]
set coefficients [find_macro $::env(MACRO_COEFFICIENTS)]
set state_q [find_macro $::env(MACRO_STATE_Q)]
set output_buffer [find_macro $::env(MACRO_OUTPUT_BUFFER)]
set channel [to_dbu $::env(MACRO_CHANNEL)]
set halo [to_dbu $::env(MACRO_HALO)]

# North row, west to east
set row_width [expr {2 * $channel}]
foreach inst [list $state_i $coefficients $state_q] {
    incr row_width [[$inst getMaster] getWidth]
}
if {$row_width > [$core dx]} {
    utl::error FLW 21 "the north macros need [expr {$row_width / $dbu}] um, the core is [expr {[$core dx] / $dbu}] um wide"
}
set x [$core xMin]
foreach inst [list $state_i $coefficients $state_q] {
    set master [$inst getMaster]
    $inst setOrient R0
    $inst setLocation $x [expr {[$core yMax] - [$master getHeight]}]
    $inst setPlacementStatus FIRM
    set x [expr {$x + [$master getWidth] + $channel}]
}

# Output buffer
# It stands one channel off the east edge. Output stage nets from the
# registers north of it run down that channel to its pins, which the die
# margin alone could not carry.
set master [$output_buffer getMaster]
$output_buffer setOrient R0
$output_buffer setLocation [expr {[$core xMax] - $channel - [$master getWidth]}] \
    [expr {[$core yMin] + [to_dbu $::env(MACRO_OUTPUT_BAND)]}]
$output_buffer setPlacementStatus FIRM

# Halos
# A hard blockage around each macro keeps cells off its pin face and edges,
# clipped to the core.
foreach inst [list $state_i $coefficients $state_q $output_buffer] {
    set box [$inst getBBox]
    odb::dbBlockage_create $block \
        [expr {max([$box xMin] - $halo, [$core xMin])}] [expr {max([$box yMin] - $halo, [$core yMin])}] \
        [expr {min([$box xMax] + $halo, [$core xMax])}] [expr {min([$box yMax] + $halo, [$core yMax])}]
}

# Channels
# The placer likes to fill the gaps between the north macros and the one
# east of the output buffer, and global routing then overflows at their
# mouths. A soft blockage keeps them for buffers only.
foreach {west east} [list $state_i $coefficients $coefficients $state_q] {
    set west_box [$west getBBox]
    set east_box [$east getBBox]
    set blockage [odb::dbBlockage_create $block [$west_box xMax] [$west_box yMin] \
        [$east_box xMin] [$west_box yMax]]
    $blockage setSoft
}
set buffer_box [$output_buffer getBBox]
set blockage [odb::dbBlockage_create $block [$buffer_box xMax] [$buffer_box yMin] \
    [$core xMax] [$buffer_box yMax]]
$blockage setSoft

# Second output bank
# A buffer of two banks has bank 1 directly below bank 0, flush with its
# east side and mirrored, so that the pin rows of both banks face each other
# across MACRO_OUTPUT_BANK_CHANNEL um. That channel holds the logic at their
# pins, so no wire to either bank runs around a macro. Without
# MACRO_OUTPUT_BUFFER_1 (unset or empty) the buffer is one macro and nothing
# here runs.
if {[info exists ::env(MACRO_OUTPUT_BUFFER_1)] && $::env(MACRO_OUTPUT_BUFFER_1) ne ""} {
    set output_bank [find_macro $::env(MACRO_OUTPUT_BUFFER_1)]
    set master [$output_bank getMaster]
    set bank_channel [to_dbu $::env(MACRO_OUTPUT_BANK_CHANNEL)]
    set bank_y [expr {[$buffer_box yMin] - $bank_channel - [$master getHeight]}]
    if {$bank_y - $halo < [$core yMin]} {
        utl::error FLW 22 "the band below the output buffer leaves no room for its second bank"
    }
    $output_bank setOrient MX
    $output_bank setLocation [expr {[$buffer_box xMax] - [$master getWidth]}] $bank_y
    $output_bank setPlacementStatus FIRM

    set box [$output_bank getBBox]
    if {[$box yMax] != [$buffer_box yMin] - $bank_channel || [$box xMax] != [$buffer_box xMax]} {
        utl::error FLW 23 "second output bank placed at ([$box xMin] [$box yMin]) instead of below the first"
    }
    odb::dbBlockage_create $block \
        [expr {max([$box xMin] - $halo, [$core xMin])}] [expr {max([$box yMin] - $halo, [$core yMin])}] \
        [expr {min([$box xMax] + $halo, [$core xMax])}] [expr {min([$box yMax] + $halo, [$core yMax])}]
    set blockage [odb::dbBlockage_create $block [$box xMax] [$box yMin] [$core xMax] [$box yMax]]
    $blockage setSoft
}
