# Abstract and netlist of the routed block
set out $::env(HANDOFF_DIR)

foreach lef $::env(HANDOFF_LEFS) {
    read_lef $lef
}
read_def $::env(FINAL_DEF)

# Abstract before the antenna values, and the netlist with its scan chains
write_abstract_lef -bloat_occupied_layers $out/abstract.lef
write_verilog $out/cwd_rx.v
