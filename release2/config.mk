# cwd_rx layout settings of release 2.0 for OpenROAD-flow-scripts
# The settings of 1.0 hold but for the outline, the spare cells and the
# REVISION tie cells. PROJECT_DIR and FLOW_DIR come from the make include
# that calls the flow.

include $(PROJECT_DIR)/flow/config.mk

# Floorplan
# The outline of 1.2 is kept, so it no longer follows the netlist area. The
# final DEF of 1.2 has DIEAREA ( 0 0 ) ( 1842080 930980 ) and 240 rows of
# 3795 sites of 0.48 x 3.78 um from ROW_0 at ( 10080 11340 ), which makes a
# core of 1821.6 x 907.2 um. With the same core the pin and macro scripts
# place every pin and macro where 1.2 has it.
export DIE_AREA = 0 0 1842.08 930.98
export CORE_AREA = 10.08 11.34 1831.68 918.54

# REVISION tie cells
# The floorplan gives each load of a tie cell a new tie cell of its own, so
# the tie cells that feed REVISION are set dont_touch before it. After
# detailed placement each moves beside its bit of the response register,
# with a spare tie cell of the other value, and neither may end up more than
# REVISION_TIE_DISTANCE um from the outline of that flop. REVISION_TIES = 0
# skips both steps, for a netlist without those tie cells.
export REVISION_TIES ?= 1
export REVISION_REGISTER = u_command.resp_data
export REVISION_BITS = 16
export REVISION_TIE_DISTANCE = 10
export PRE_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/revision_keep.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/revision_ties.tcl

# Spare cells
# The clusters of release 1.1, added after global placement: one every
# 150 um each way, none within 20 um of an SRAM, 58 over this core.
export SPARE_PITCH = 150
export SPARE_MACRO_KEEPOUT = 20
export SPARE_CLUSTERS = 58
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/spares.tcl
