# Last timing repairs on the routed database, with extracted parasitics
# STAGE_ODB is the routed and filled database, ECO_ODB the one to write.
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
set rules $platform/rcx_patterns.rules
set ::clock_tree_built 1

# Extracted parasitics reach the timer only through a SPEF file.
proc extract {} {
    extract_parasitics -ext_model_file $::rules
    write_spef $::env(ECO_SPEF)
    read_spef $::env(ECO_SPEF)
}
# Hold under ECO_HOLD_GUARD counts as a miss, because sign-off extracts the
# fast corner with 12% less capacitance than our nominal rules.
proc misses {mode} {
    set setup [worst_slack -max]
    set hold [worst_slack -min]
    puts [format "eco %s: worst setup %.3f, worst hold %.3f" $mode $setup $hold]
    return [expr {$setup < 0.0 || $hold < $::env(ECO_HOLD_GUARD)}]
}
proc limits_broken {} {
    set count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
        + [sta::max_fanout_violation_count]}]
    puts "eco: $count pins over their slew, load or fanout limit"
    return [expr {$count > 0}]
}
proc to_shift {} {
    unset_case_analysis [get_ports scan_en]
    source $::env(SHIFT_SDC)
}

# Misses on the routed layout
read_sdc $::env(CLOCK_TREE_SDC)
extract
set func_misses [misses func]
set broken [limits_broken]
to_shift
set shift_misses [misses shift]
if {!$func_misses && !$shift_misses && !$broken} {
    puts "eco: nothing to repair"
    write_db $::env(ECO_ODB)
    exit
}

# Repair
# Fillers go while cells are added, and only the nets that change are
# routed again. Shift hold first, then the functional mode, as at the
# clock tree.
remove_fillers
global_route -start_incremental
if {$shift_misses} {
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
}
source $::env(CLOCK_TREE_SDC)
if {$broken} {
    repair_design -slew_margin $::env(ROUTED_SLEW_MARGIN) -cap_margin $::env(ROUTED_CAP_MARGIN)
}
if {$func_misses} {
    repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
}
detailed_placement
global_route -end_incremental
detailed_route -output_drc $::env(ECO_DRC) -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Result
extract
misses func
limits_broken
to_shift
misses shift
write_db $::env(ECO_ODB)
