# Slew, load and antenna repair on the global routes
# Sign-off extracts the slow corner with 12% more capacitance than the
# flow's rules, so slew and load are repaired here with a margin, now that
# the global routes show the detours around the macros.
global_route -start_incremental
repair_design -slew_margin $::env(ROUTED_SLEW_MARGIN) -cap_margin $::env(ROUTED_CAP_MARGIN)
detailed_placement
global_route -end_incremental

# Diodes go in with a margin on the ratio, because detailed routing stretches
# some wires beyond their global route.
repair_antennas sg13g2_antennanp -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
check_placement
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

# The flow wrote its guides before this hook, so they are written again.
write_guides $::env(RESULTS_DIR)/route.guide
