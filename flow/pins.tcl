# Pins on the south edge, west to east
# The AFE list spreads over the lanes, west of the output buffer. The uplink
# list and the remaining pins sit under the output buffer, whose read data
# then runs straight south.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set die_bottom [expr {double([[$block getDieArea] yMin]) / $dbu}]

proc read_pin_list {file} {
    set channel [open $file]
    set names [lsearch -all -inline -not [split [read $channel] "\n"] {}]
    close $channel
    return $names
}
lassign $::env(PIN_LISTS) afe_file uplink_file
set afe_pins [read_pin_list $afe_file]
set uplink_pins [read_pin_list $uplink_file]
set other_pins $::env(PINS_REMAINING)

# Every port must be in exactly one list.
set ordered [concat $afe_pins $uplink_pins $other_pins]
foreach bterm [$block getBTerms] {
    if {[lsearch -exact $ordered [$bterm getName]] < 0} {
        utl::error FLW 10 "port [$bterm getName] is in no pin list"
    }
}
if {[llength $ordered] != [llength [$block getBTerms]]} {
    utl::error FLW 11 "the pin lists name [llength $ordered] pins, the design has [llength [$block getBTerms]]"
}

# Stretches of the edge
set output_master [[ord::get_db] findMaster RM_IHPSG13_1P_256x48_c2_bm_bist]
set output_buffer_width [expr {double([$output_master getWidth]) / $dbu}]
set split [expr {$core_right - $output_buffer_width - $::env(MACRO_CHANNEL)}]
set edge_gap 20.0
proc place_row {names from to y} {
    set pitch [expr {($to - $from) / [llength $names]}]
    set x [expr {$from + $pitch / 2}]
    foreach name $names {
        place_pin -pin_name $name -layer Metal4 -location [list $x $y] -force_to_die_boundary
        set x [expr {$x + $pitch}]
    }
}
place_row $afe_pins [expr {$core_left + $edge_gap}] $split $die_bottom
place_row [concat $uplink_pins $other_pins] $split [expr {$core_right - $edge_gap}] $die_bottom
