# cwd_rx layout settings for OpenROAD-flow-scripts
# PROJECT_DIR and FLOW_DIR come from the make include that calls the flow.

export DESIGN_NAME = cwd_rx
export DESIGN_NICKNAME = cwd_rx
export PLATFORM = ihp-sg13g2

SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist

# Libraries and corners
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_GDS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)

# Synthesis
export SYNTH_NETLIST_FILES = $(FLOW_DIR)/synth/cwd_rx.v
export SDC_FILE = $(PROJECT_DIR)/constraints/cwd_rx_func.sdc
export REMOVE_ABC_BUFFERS = 1

# Floorplan
export FLOORPLAN_UTILIZATION = 53
export FLOORPLAN_ASPECT = 2
export FLOORPLAN_MARGIN = 10
export PRE_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/outline.tcl
export MAKE_TRACKS = $(PROJECT_DIR)/flow/tracks.tcl
export FASTROUTE_TCL = $(PROJECT_DIR)/flow/layers.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan_replace.tcl
export IO_CONSTRAINTS = $(PROJECT_DIR)/flow/pins.tcl
export PIN_LISTS = $(PROJECT_DIR)/flow/pins_afe.txt $(PROJECT_DIR)/flow/pins_uplink.txt
export PINS_REMAINING = fabric_clk core_rst_n fabric_rst_n scan_en scan_mode \
	scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] \
	scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]

# Macros
export MACRO_STATE_I = u_halfband.u_state_i.*
export MACRO_COEFFICIENTS = u_halfband.u_coef.*
export MACRO_STATE_Q = u_halfband.u_state_q.*
export MACRO_OUTPUT_BUFFER = u_output.u_buffer.*
export MACRO_HALO = 10
export MACRO_PLACE_HALO = $(MACRO_HALO) $(MACRO_HALO)
export MACRO_CHANNEL = 40
# The band below the output buffer holds the output stage and the command
# logic at the placement density (doc/specification.rst, Size and floorplan).
export MACRO_OUTPUT_BAND = 400
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/macros.tcl

# Power grid
export PDN_TCL = $(PROJECT_DIR)/flow/pdn.tcl
export PDN_STRAP_PITCH = 75.6

# Routing layers
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl
export POST_RESIZE_TCL = $(PROJECT_DIR)/flow/place_repair.tcl
export SCAN_CHAINS = 8
export SCAN_FABRIC_CHAIN = 7
include $(PROJECT_DIR)/flow/backend.mk
