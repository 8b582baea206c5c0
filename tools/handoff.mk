# Hand-off views: GDS, LEF, Liberty by corner, netlist, SPEF and SDC
# laypnr writes every view from the routed DEF.

HANDOFF_DIR := build/handoff
HANDOFF_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
HANDOFF_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
HANDOFF_MACROS := RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist
HANDOFF_LEFS := $(HANDOFF_PLATFORM)/lef/sg13g2_tech.lef $(HANDOFF_PLATFORM)/lef/sg13g2_stdcell.lef \
	$(foreach macro,$(HANDOFF_MACROS),$(HANDOFF_SRAM)/lef/$(macro).lef)
HANDOFF_FINAL_DEF := build/route/final.def
HANDOFF_FINAL_GDS := build/route/final.gds

# Cell and macro Liberty of each corner
handoff_libs_slow := $(HANDOFF_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach macro,$(HANDOFF_MACROS),$(HANDOFF_SRAM)/lib/$(macro)_slow_1p08V_125C.lib)
handoff_libs_typ := $(HANDOFF_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(foreach macro,$(HANDOFF_MACROS),$(HANDOFF_SRAM)/lib/$(macro)_typ_1p20V_25C.lib)
handoff_libs_fast := $(HANDOFF_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(foreach macro,$(HANDOFF_MACROS),$(HANDOFF_SRAM)/lib/$(macro)_fast_1p32V_m55C.lib)

.PHONY: handoff
handoff: $(HANDOFF_DIR)/cwd_rx.gds $(HANDOFF_DIR)/cwd_rx_func.sdc $(HANDOFF_DIR)/cwd_rx_shift.sdc \
	$(HANDOFF_DIR)/cwd_rx_slow.lib $(HANDOFF_DIR)/cwd_rx_typ.lib $(HANDOFF_DIR)/cwd_rx_fast.lib

$(HANDOFF_DIR)/cwd_rx.gds: $(HANDOFF_FINAL_GDS)
	@mkdir -p $(dir $@)
	cp $< $@

# The block's constraints, and a copy without the port driving cell for the
# timing views
$(HANDOFF_DIR)/cwd_rx_%.sdc: constraints/cwd_rx_%.sdc
	@mkdir -p $(dir $@)
	cp $< $@
$(HANDOFF_DIR)/views_func.sdc: constraints/cwd_rx_func.sdc
	@mkdir -p $(dir $@)
	grep -v "^set_driving_cell" $< > $@

$(HANDOFF_DIR)/cwd_rx_%.lib: $(HANDOFF_FINAL_DEF) $(HANDOFF_DIR)/views_func.sdc flow/handoff.tcl
	@mkdir -p $(dir $@)
	HANDOFF_CORNER=$* HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_LEFS="$(HANDOFF_LEFS)" \
		HANDOFF_LIBS="$(handoff_libs_$*)" FINAL_DEF=$(HANDOFF_FINAL_DEF) \
		HANDOFF_SDC=$(HANDOFF_DIR)/views_func.sdc RCX_RULES=$(HANDOFF_PLATFORM)/rcx_patterns.rules \
		$(LAYPNR) -threads 4 -exit flow/handoff.tcl > $(HANDOFF_DIR)/views_$*.log 2>&1 \
		|| (tail -20 $(HANDOFF_DIR)/views_$*.log; exit 1)
