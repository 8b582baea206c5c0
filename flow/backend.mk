# cwd_rx layout settings from the clock tree to the GDS

# Clock tree
# CTS_ARGS replaces CTS_CLUSTER_SIZE and the other tree variables, so the
# kit's fanout limit of 8 is repeated here as the cluster size.
export CTS_ARGS = -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
	-max_skew 0.15 -repair_clock_nets
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/cts_prepare.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/cts_repair.tcl
export CLOCK_TREE_SDC = $(PROJECT_DIR)/constraints/cwd_rx_func.sdc
export SHIFT_SDC = $(PROJECT_DIR)/constraints/cwd_rx_shift.sdc
export CLOCK_TRUNK_BUFFER = sg13g2_buf_16
export SMALL_CLOCK_SINKS = 10
export SRAM_CLOCK_LEVELS = 4
export SRAM_CLOCK_BUFFER = sg13g2_buf_8
export SKIP_CTS_REPAIR_TIMING = 1

# Timing repair, from the tree on
export SETUP_SLACK_MARGIN = 0.05
export HOLD_SLACK_MARGIN = 0.1

# Global route
# The layer adjustments stand in FASTROUTE_TCL. Each input port gets an
# antenna diode before routing. Slew, load and antennas are repaired again in
# our own hook, with margins.
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/port_diodes.tcl
export PORT_DIODE_CELL = sg13g2_antennanp
export SKIP_ANTENNA_REPAIR = 1
export ANTENNA_RATIO_MARGIN = 30
export ROUTED_SLEW_MARGIN = 20
export ROUTED_CAP_MARGIN = 20
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/route_repair.tcl

# Detailed route
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3

# Routed repairs
export ECO_HOLD_GUARD = 0.05

# Fill
# Decap cells next to Metal1 wires break the kit's M1.b rule, so the rows
# are filled with plain filler cells.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
