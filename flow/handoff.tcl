# Hand-off views of the routed block, one corner per session
# A view written with several corners loaded takes the slow clock-to-output
# for every corner, so make calls this once for each corner.

set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_DIR)

foreach lef $::env(HANDOFF_LEFS) {
    read_lef $lef
}
foreach liberty $::env(HANDOFF_LIBS) {
    read_liberty $liberty
}
read_def $::env(FINAL_DEF)

# Constraints without the port driving cell, so the top does not count its
# own drivers twice
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

# Parasitics
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/cwd_rx_$corner.spef
read_spef $out/cwd_rx_$corner.spef

# Timing model
write_timing_model -library_name cwd_rx_$corner $out/cwd_rx_$corner.lib

# Corner-free views, from the slow session only
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/cwd_rx.lef
    write_verilog $out/cwd_rx.v
}
