# Slack at every endpoint that a changed net of release 1.2 reaches, for one
# layout, one mode and one corner
# The SPEF is the hand-off's, extracted by OpenROAD as the sign-off does and
# scaled to the corner, so the figures can be set beside the sign-off's.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set corner $::env(CORNER)
set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set macro_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
foreach macro {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} {
    read_lef $sram/lef/$macro.lef
    read_liberty $sram/lib/${macro}_$macro_corner.lib
}
read_def $::env(ROUTED_DEF)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
read_spef $::env(READ_SPEF)

# Endpoints: everything in the fan-out of the nets that the change touches.
# A net that 1.1 lacks is found through the pins it joins in 1.2.
set endpoints {}
set input [open $::env(ECO2_PINS)]
while {[gets $input line] >= 0} {
    lassign $line net inst pin
    set instance [get_cells -quiet $inst]
    if {[llength $instance] != 1} {
        puts "FAIL: no instance $inst"
        exit 1
    }
    set term [get_pins -quiet -of_objects $instance -filter "lib_pin_name == $pin"]
    foreach end [all_fanout -from $term -endpoints_only -flat] {
        dict set endpoints [get_full_name $end] 1
    }
}
close $input
if {[dict size $endpoints] == 0} {
    puts "FAIL: no endpoint in the fan-out of the change"
    exit 1
}

set check [expr {$corner eq "slow" ? "max" : "min"}]
set worst ""
foreach name [lsort [dict keys $endpoints]] {
    set path [find_timing_paths -to [get_pins $name] -path_delay $check -group_path_count 1]
    if {[llength $path] == 0} {
        puts [format "endpoint %s untimed" $name]
        continue
    }
    set slack [get_property $path slack]
    puts [format "endpoint %s %.3f" $name $slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
}
puts [format "worst %s %s %d endpoints %.3f" $corner $check [dict size $endpoints] $worst]
