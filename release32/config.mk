# cwd_rx layout settings of release 3.2 for OpenROAD-flow-scripts
# Release 3.2 is 3.1's layout settings with its own constraints, so that the
# mended RTL drops into 3.1's outline, with 3.1's pins and grid.

include $(PROJECT_DIR)/release31/config.mk

export SDC_FILE = $(PROJECT_DIR)/constraints/cwd_rx_32_func.sdc
export CLOCK_TREE_SDC = $(PROJECT_DIR)/constraints/cwd_rx_32_func.sdc
export SHIFT_SDC = $(PROJECT_DIR)/constraints/cwd_rx_32_shift.sdc
