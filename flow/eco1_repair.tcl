# Timing repair of the release 1.1 layout, with extracted parasitics
# Only the new cells and the nets of the change may be repaired, so that
# the cells of 1.0 keep their sites and sizes.
source [file join [file dirname [info script]] eco1_procs.tcl]

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach macro {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} {
    read_liberty -corner slow $sram/${macro}_slow_1p08V_125C.lib
    read_liberty -corner fast $sram/${macro}_fast_1p32V_m55C.lib
}
read_db $::env(ECO_ROUTED_ODB)
source $platform/setRC.tcl
set rules $platform/rcx_patterns.rules
set block [ord::get_db_block]

# New cells and the nets they touch
set added {}
set file [open $::env(ECO_ADDED)]
while {[gets $file line] >= 0} {
    if {![string match "#*" $line]} { dict set added $line 1 }
}
close $file
set start_status {}
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $added $name]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} { lappend touched [[$iterm getNet] getName] }
        }
    } elseif {![[$inst getMaster] isFiller]} {
        dict set start_status $name [$inst getPlacementStatus]
    }
}

# Extracted parasitics reach the timer only through a SPEF file.
proc extract {} {
    extract_parasitics -ext_model_file $::rules
    write_spef $::env(ECO_SPEF)
    read_spef $::env(ECO_SPEF)
}
# Slack under a guard counts as a miss, because sign-off extracts the slow
# corner with 12% more capacitance and the fast one with 12% less than our
# nominal rules. On 1.0 that read setup 66 ps and hold about 30 ps worse.
proc misses {mode} {
    set setup [worst_slack -max]
    set hold [worst_slack -min]
    puts [format "eco %s: worst setup %.3f, worst hold %.3f" $mode $setup $hold]
    return [expr {$setup < $::env(ECO_SETUP_GUARD) || $hold < $::env(ECO_HOLD_GUARD)}]
}
proc limits_broken {} {
    set count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
        + [sta::max_fanout_violation_count]}]
    puts "eco: $count pins over their slew, load or fanout limit"
    return [expr {$count > 0}]
}
proc to_func {} {
    set ::clock_tree_built 1
    read_sdc $::env(FUNC_SDC)
}
proc to_shift {} {
    unset_case_analysis [get_ports scan_en]
    read_sdc $::env(SHIFT_SDC)
}

# Misses on the routed layout
to_func
extract
set func_misses [misses func]
set broken [limits_broken]
to_shift
set shift_misses [misses shift]
if {!$func_misses && !$shift_misses && !$broken} {
    puts "eco: nothing to repair"
    write_db $::env(ECO_FINAL_ODB)
    exit
}

# Repair
# Shift hold first, then the functional mode, as at the clock tree.
remove_fillers
source [file join [file dirname [info script]] layers.tcl]
global_route -start_incremental
# The repair legalizes as it resizes, so the start cells stay locked
# throughout, and held so that they keep their sizes.
hold_start 1
lock_start 1
if {$shift_misses} {
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
}
to_func
if {$broken} {
    repair_design -slew_margin $::env(ROUTED_SLEW_MARGIN) -cap_margin $::env(ROUTED_CAP_MARGIN)
}
if {$func_misses} {
    repair_timing -setup -setup_margin [expr {$::env(ECO_SETUP_GUARD) + $::env(SETUP_SLACK_MARGIN)}]
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
}
lock_start 0
hold_start 0
legalize_new
global_route -end_incremental
detailed_route -output_drc $::env(ECO_DRC) -verbose 1
set violations [check_antennas -report_file $::env(ECO_ANTENNAS)]
if {$violations > 0} { utl::error FLW 68 "$violations antenna violations after the timing repair" }
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Result
extract
misses func
limits_broken
to_shift
misses shift
write_db $::env(ECO_FINAL_ODB)
