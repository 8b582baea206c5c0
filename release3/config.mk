# cwd_rx layout settings of release 3.0 for OpenROAD-flow-scripts
# The settings of 2.0 hold but for the core clock of 6.25 ns and the output
# buffer in two banks. PROJECT_DIR and FLOW_DIR come from the make include
# that calls the flow.

include $(PROJECT_DIR)/release2/config.mk

# Constraints
# The functional mode of the 160 MHz grade, for synthesis, the flow's
# repairs and the clock tree's own hook. The shift mode is 2.0's.
export SDC_FILE = $(PROJECT_DIR)/constraints/cwd_rx_160_func.sdc
export CLOCK_TREE_SDC = $(PROJECT_DIR)/constraints/cwd_rx_160_func.sdc

# Output buffer in two banks
# Bank 0 stands where 2.0's buffer stands, and bank 1 below it, mirrored,
# with the same east side and an 80 um channel between their pin rows for
# the logic at their pins (flow/macros.tcl). Bank 1 and its keep-out cover
# 4 of the 58 spare cluster points of 2.0, so 54 clusters remain.
# OUTPUT_BANKS = 1 keeps 2.0's single buffer and its 58 clusters, for RTL
# with one bank.
OUTPUT_BANKS ?= 2
ifeq ($(OUTPUT_BANKS),2)
export MACRO_OUTPUT_BUFFER = u_output.u_buffer_0.*
export MACRO_OUTPUT_BUFFER_1 = u_output.u_buffer_1.*
export MACRO_OUTPUT_BANK_CHANNEL = 80
export SPARE_CLUSTERS = 54
endif

# Clock tree
# The core_clk pin drives the trunk buffers directly, without the tree
# builder's buffers ahead of them (flow/cts_repair.tcl).
export CLOCK_ROOT_DIRECT = 1

# Routed repairs
# The sign-off's extraction at the fast corner reads 16 to 30 ps less hold
# than the flow's own, so the routed hold repair keeps 0.1 ns.
export ECO_HOLD_GUARD = 0.1
