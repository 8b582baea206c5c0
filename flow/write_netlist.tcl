# Netlist of a stage for the equivalence check
# The scan outputs have no counterpart before scan insertion, so the copy
# leaves them out; their nets stay as internal wires. A stage comes from its
# database, or from a netlist with the libraries to link it.
if {[info exists ::env(STAGE_ODB)]} {
    read_db $::env(STAGE_ODB)
} else {
    foreach lef $::env(STAGE_LEFS) { read_lef $lef }
    foreach liberty $::env(STAGE_LIBS) { read_liberty $liberty }
    read_verilog $::env(STAGE_VERILOG)
    link_design cwd_rx
}
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog $::env(STAGE_NETLIST)
