# Routing of the release 1.2 nets in the scratch layout
# Every shape of the held nets is a blockage there, so the router can only
# add wires. The top layer is Metal3, so Via3 and above stay as they are.
# Antennas may only be cured by bridges, because diodes would be new cells.
foreach lef $::env(ECO2_LEFS) {
    read_lef $lef
}
read_def $::env(ECO2_SCRATCH_DEF)

set_routing_layers -signal Metal2-Metal3
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
global_route -congestion_report_file $::env(ECO2_CONGESTION)

detailed_route -output_drc $::env(ECO2_DRC) -bottom_routing_layer Metal2 -top_routing_layer Metal3 -bridge_antennas \
    -verbose 1

write_def $::env(ECO2_ROUTED_DEF)
