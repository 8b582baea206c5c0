# Timing of a stage's database at both corners, one mode
# PARASITICS is placement, global_routing or extracted.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach macro {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} {
    read_liberty -corner slow $sram/${macro}_slow_1p08V_125C.lib
    read_liberty -corner fast $sram/${macro}_fast_1p32V_m55C.lib
}
read_db $::env(STAGE_ODB)
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]

# Extracted parasitics reach the timer only through a SPEF file.
if {$::env(PARASITICS) eq "extracted"} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    set spef [file rootname $::env(STAGE_ODB)]_[file rootname [file tail $::env(MODE_SDC)]].spef
    write_spef $spef
    read_spef $spef
} else {
    estimate_parasitics -$::env(PARASITICS)
}

foreach corner {slow fast} {
    puts "worst setup $corner [format %.3f [worst_slack -max -corner $corner]]"
    puts "worst hold $corner [format %.3f [worst_slack -min -corner $corner]]"
}
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Worst paths, and the SRAM read and write paths
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
set macros [get_cells *.u_macro]
report_checks -path_delay max -from [get_pins -of_objects $macros -filter "direction == output"] -format end -group_path_count 4
report_checks -path_delay min -to [get_pins -of_objects $macros -filter "direction == input"] -format end -group_path_count 4
report_checks -path_delay max -to [get_pins -of_objects $macros -filter "direction == input"] -format end -group_path_count 4
report_clock_skew
