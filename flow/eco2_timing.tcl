# Slack of the paths through the nets that release 1.2 changes, for one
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

# Changed paths: the worst path to each endpoint through each pin of the
# nets that the change touches. A net that 1.1 lacks is found through the
# pins it joins in 1.2.
set check [expr {$corner eq "slow" ? "max" : "min"}]
set endpoints {}
set input [open $::env(ECO2_PINS)]
while {[gets $input line] >= 0} {
    lassign $line net inst pin
    set term [get_pins -quiet "$inst/$pin"]
    if {[llength $term] != 1} {
        puts "FAIL: no pin $inst/$pin"
        exit 1
    }
    foreach path [find_timing_paths -through $term -path_delay $check -group_path_count 5000 \
            -endpoint_path_count 1] {
        set end [get_full_name [get_property $path endpoint]]
        set slack [get_property $path slack]
        if {![dict exists $endpoints $end] || $slack < [dict get $endpoints $end]} {
            dict set endpoints $end $slack
        }
    }
}
close $input
if {[dict size $endpoints] == 0} {
    puts "FAIL: no timed path through the change"
    exit 1
}

set worst ""
foreach name [lsort [dict keys $endpoints]] {
    set slack [dict get $endpoints $name]
    puts [format "endpoint %s %.3f" $name $slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
}
puts [format "worst %s %s %d endpoints %.3f" $corner $check [dict size $endpoints] $worst]
