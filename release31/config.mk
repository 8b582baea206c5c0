# cwd_rx layout settings of release 3.1 for OpenROAD-flow-scripts
# The settings of 3.0 hold but for a smaller outline: a 2:1 die of at most
# 90% of 3.0's, with the macros, pins and grid drawn again for it
# (doc/specification.rst, Release 3.1). PROJECT_DIR and FLOW_DIR come from
# the make include that calls the flow.

include $(PROJECT_DIR)/release3/config.mk

# Floorplan
# The die is 1756.16 x 878.08 um (1,542,049 um2, 89.9% of 3.0's), and the
# core keeps 3.0's margins: 226 rows of 3616 sites of 0.48 x 3.78 um from
# ( 10.08 11.34 ), a core of 1735.68 x 854.28 um.
export DIE_AREA = 0 0 1756.16 878.08
export CORE_AREA = 10.08 11.34 1745.76 865.62

# Output buffer
# Bank 0 stands 380 um above the core's south edge, 20 um lower than in
# 3.0, so that the band below bank 1 (181 um) and the space between bank 0
# and the north row (237 um) share the 53 um of height that the core loses
# at the density of the rest.
export MACRO_OUTPUT_BAND = 380

# Spare cells
# The grid of one cluster every 150 um, none within 20 um of an SRAM, still
# holds 3.0's 54 clusters in the smaller core.

# Placement
# The standard cells fill 63 to 66% of the rows outside the macros and
# their halos, against 57% in 3.0, so the placer's target density follows.
export PLACE_DENSITY = 0.70

# Clock tree
# Next to the core_clk pin the tree clocks a few of the registers that
# capture out_ready up to 0.13 ns before the mean, against the limit of
# 0.09 ns. Their leaves get one more buffer (flow/ready_skew.tcl).
export READY_LEAD_TARGET = 0.03
export READY_LEAF_BUFFER = sg13g2_buf_1
