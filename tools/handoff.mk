# Hand-off views: GDS, LEF, Liberty by mode and corner, netlist, SPEF, SDC
# and the scan chains
# laypnr writes every view from the routed DEF. The views that the project
# commits are copied into views/, and the rebuilt-only ones are listed there
# by size and SHA-256.

HANDOFF_DIR := build/handoff
VIEWS_DIR := views
VIEWS_CHECK_DIR := build/views_check
HANDOFF_THREADS := 2
HANDOFF_MODES := func shift
HANDOFF_CORNERS := slow typ fast
HANDOFF_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
HANDOFF_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
HANDOFF_MACROS := RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist
HANDOFF_CELL_LEF := $(HANDOFF_PLATFORM)/lef/sg13g2_stdcell.lef
HANDOFF_LEFS := $(HANDOFF_PLATFORM)/lef/sg13g2_tech.lef $(HANDOFF_CELL_LEF) \
	$(foreach macro,$(HANDOFF_MACROS),$(HANDOFF_SRAM)/lef/$(macro).lef)
HANDOFF_FINAL_DEF := build/route/final.def
HANDOFF_FINAL_GDS := build/route/final.gds

# Inputs that reach no gate: bits 13:12 of a command word are unused
HANDOFF_UNREAD := cmd_data[12] cmd_data[13]

# Cell and macro Liberty of each corner
handoff_libs_slow := $(HANDOFF_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach macro,$(HANDOFF_MACROS),$(HANDOFF_SRAM)/lib/$(macro)_slow_1p08V_125C.lib)
handoff_libs_typ := $(HANDOFF_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(foreach macro,$(HANDOFF_MACROS),$(HANDOFF_SRAM)/lib/$(macro)_typ_1p20V_25C.lib)
handoff_libs_fast := $(HANDOFF_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(foreach macro,$(HANDOFF_MACROS),$(HANDOFF_SRAM)/lib/$(macro)_fast_1p32V_m55C.lib)

HANDOFF_MODELS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),cwd_rx_$(mode)_$(corner).lib))
HANDOFF_COMMITTED := cwd_rx.lef $(HANDOFF_MODELS) $(foreach mode,$(HANDOFF_MODES),cwd_rx_$(mode).sdc) \
	cwd_rx_scan.txt MANIFEST.txt
HANDOFF_REBUILT := cwd_rx.gds cwd_rx.v $(foreach corner,$(HANDOFF_CORNERS),cwd_rx_$(corner).spef)

# A file from the layout is named by its full path, so that make takes it
# as it stands and never starts a layout stage for it.
handoff_def := $(abspath $(HANDOFF_FINAL_DEF))
handoff_gds := $(abspath $(HANDOFF_FINAL_GDS))

# run_handoff LOG, SCRIPT: one laypnr session, its log in the build folder
run_handoff = $(LAYPNR) -threads $(HANDOFF_THREADS) -exit $(2) > $(HANDOFF_DIR)/$(1).log 2>&1 \
	|| (grep -E "^FAIL|ERROR" $(HANDOFF_DIR)/$(1).log; tail -5 $(HANDOFF_DIR)/$(1).log; exit 1)

.PHONY: handoff views
handoff: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_COMMITTED) $(HANDOFF_REBUILT))

# The committed copies change only on request, so that the sign-off's
# comparison of views/ with build/handoff/ means something.
views: handoff
	@mkdir -p $(VIEWS_DIR)
	cp $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_COMMITTED)) $(VIEWS_DIR)/

# Layout, constraints and the copies without the port driving cell
$(HANDOFF_DIR)/cwd_rx.gds: $(handoff_gds)
	@mkdir -p $(dir $@)
	cp $< $@
$(HANDOFF_DIR)/cwd_rx_%.sdc: $(FUNC_SDC) $(MODE_SHIFT_SDC)
	@mkdir -p $(dir $@)
	cp $(call mode_sdc,$*) $@
$(HANDOFF_DIR)/views_%.sdc: $(FUNC_SDC) $(MODE_SHIFT_SDC)
	@mkdir -p $(dir $@)
	grep -v "^set_driving_cell" $(call mode_sdc,$*) > $@

# Abstract and netlist
$(HANDOFF_DIR)/abstract.lef $(HANDOFF_DIR)/cwd_rx.v &: $(handoff_def) flow/handoff.tcl
	@mkdir -p $(HANDOFF_DIR)
	@echo "layout views from $(HANDOFF_FINAL_DEF)"
	@HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_LEFS="$(HANDOFF_LEFS)" FINAL_DEF=$(HANDOFF_FINAL_DEF) \
		$(call run_handoff,layout,flow/handoff.tcl)

# Nominal parasitics
# laypnr's extraction gives each via stack a fraction of the technology
# LEF's 20 ohm a cut, so OpenROAD extracts, as the sign-off does.
$(HANDOFF_DIR)/cwd_rx_typ.spef: $(handoff_def) flow/handoff_extract.tcl
	@mkdir -p $(HANDOFF_DIR)
	@echo "parasitics from $(HANDOFF_FINAL_DEF)"
	@HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_LEFS="$(HANDOFF_LEFS)" FINAL_DEF=$(HANDOFF_FINAL_DEF) \
		RCX_RULES=$(HANDOFF_PLATFORM)/rcx_patterns.rules openroad -threads $(HANDOFF_THREADS) -exit -no_splash \
		flow/handoff_extract.tcl > $(HANDOFF_DIR)/extract.log 2>&1 \
		|| (grep -E "^FAIL|ERROR" $(HANDOFF_DIR)/extract.log; tail -5 $(HANDOFF_DIR)/extract.log; exit 1)

$(HANDOFF_DIR)/cwd_rx_slow.spef $(HANDOFF_DIR)/cwd_rx_fast.spef &: $(HANDOFF_DIR)/cwd_rx_typ.spef flow/handoff_spef.tcl
	@HANDOFF_DIR=$(HANDOFF_DIR) tclsh flow/handoff_spef.tcl

# Abstract with antenna values
$(HANDOFF_DIR)/cwd_rx.lef: $(HANDOFF_DIR)/abstract.lef $(handoff_def) scripts/lef_antenna.tcl
	@ANTENNA_LEFS="$(HANDOFF_LEFS)" ANTENNA_DEF=$(HANDOFF_FINAL_DEF) ANTENNA_ABSTRACT=$< \
		ANTENNA_UNREAD="$(HANDOFF_UNREAD)" ANTENNA_LEF=$@ $(call run_handoff,lef_antenna,scripts/lef_antenna.tcl)
	@grep -E "^(antenna values|pin V)" $(HANDOFF_DIR)/lef_antenna.log

# Scan chains
$(HANDOFF_DIR)/cwd_rx_scan.txt: $(handoff_def) scripts/scan_description.tcl scripts/scan_chains.tcl
	@SCAN_LEFS="$(HANDOFF_LEFS)" SCAN_DEF=$(HANDOFF_FINAL_DEF) SCAN_CHAINS_OUT=$(HANDOFF_DIR)/chains.txt \
		SCAN_DESCRIPTION=$@ $(call run_handoff,scan_description,scripts/scan_description.tcl)
	@grep -E "^(chain |scan description)" $(HANDOFF_DIR)/scan_description.log

# Timing models, one session for each mode and corner
# handoff_model MODE, CORNER
define handoff_model
$(HANDOFF_DIR)/cwd_rx_$(1)_$(2).lib: $(handoff_def) $(HANDOFF_DIR)/views_$(1).sdc $(HANDOFF_DIR)/cwd_rx_$(2).spef \
		flow/handoff_model.tcl
	@echo "timing model $(1) $(2)"
	@HANDOFF_MODEL=$$@ HANDOFF_LEFS="$(HANDOFF_LEFS)" HANDOFF_LIBS="$(handoff_libs_$(2))" \
		FINAL_DEF=$(HANDOFF_FINAL_DEF) HANDOFF_SDC=$(HANDOFF_DIR)/views_$(1).sdc \
		HANDOFF_SPEF=$(HANDOFF_DIR)/cwd_rx_$(2).spef $$(call run_handoff,model_$(1)_$(2),flow/handoff_model.tcl)
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_model,$(mode),$(corner)))))

# Size and SHA-256 of the views that are rebuilt, not committed
$(HANDOFF_DIR)/MANIFEST.txt: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_REBUILT))
	@echo "# generated by make handoff: size in bytes and SHA-256 of the views rebuilt in $(HANDOFF_DIR)" > $@.new
	@cd $(HANDOFF_DIR) && for file in $(HANDOFF_REBUILT); do \
		printf "%-18s %10d  %s\n" $$file $$(stat -c %s $$file) $$(sha256sum $$file | cut -d' ' -f1); \
	done >> MANIFEST.txt.new
	@mv $@.new $@
	@cat $@

# Own checks of the views
# Each timing model against the flat block at the slow and fast corners,
# and the capacitance of the three SPEF files against each other.
VIEWS_CHECK_CORNERS := slow fast
VIEWS_CHECK_TECH_LEF := $(HANDOFF_PLATFORM)/lef/sg13g2_tech.lef

# check_views_model LOG, MODEL, MODE, CORNER
check_views_model = CHECK_STEP=model CHECK_MODE=$(3) CHECK_CORNER=$(4) CHECK_DIR=$(VIEWS_CHECK_DIR) \
	CHECK_TECH_LEF=$(VIEWS_CHECK_TECH_LEF) CHECK_BLOCK_LEF=$(HANDOFF_DIR)/cwd_rx.lef CHECK_MODEL=$(2) \
	CHECK_SDC=$(HANDOFF_DIR)/views_$(3).sdc $(LAYPNR) -threads $(HANDOFF_THREADS) -exit scripts/check_views.tcl > $(1) 2>&1

.PHONY: check-views check-views-spef
check-views: check-views-spef \
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(VIEWS_CHECK_CORNERS),$(VIEWS_CHECK_DIR)/views_$(mode)_$(corner).txt))

check-views-spef: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/cwd_rx_$(corner).spef)
	CHECK_STEP=spef CHECK_DIR=$(HANDOFF_DIR) tclsh scripts/check_views.tcl

# views_check MODE, CORNER
define views_check
$(VIEWS_CHECK_DIR)/block_$(1)_$(2).txt: $(handoff_def) $(HANDOFF_DIR)/views_$(1).sdc $(HANDOFF_DIR)/cwd_rx_$(2).spef \
		scripts/check_views.tcl
	@mkdir -p $(VIEWS_CHECK_DIR)
	@echo "flat block timing $(1) $(2)"
	@CHECK_STEP=block CHECK_MODE=$(1) CHECK_CORNER=$(2) CHECK_DIR=$(VIEWS_CHECK_DIR) CHECK_LEFS="$(HANDOFF_LEFS)" \
		CHECK_LIBS="$(handoff_libs_$(2))" CHECK_DEF=$(HANDOFF_FINAL_DEF) CHECK_SDC=$(HANDOFF_DIR)/views_$(1).sdc \
		CHECK_SPEF=$(HANDOFF_DIR)/cwd_rx_$(2).spef $(LAYPNR) -threads $(HANDOFF_THREADS) -exit scripts/check_views.tcl \
		> $(VIEWS_CHECK_DIR)/block_$(1)_$(2).log 2>&1 || (tail -5 $(VIEWS_CHECK_DIR)/block_$(1)_$(2).log; rm -f $$@; exit 1)
$(VIEWS_CHECK_DIR)/views_$(1)_$(2).txt: $(VIEWS_CHECK_DIR)/block_$(1)_$(2).txt $(HANDOFF_DIR)/cwd_rx_$(1)_$(2).lib \
		$(HANDOFF_DIR)/cwd_rx.lef scripts/check_views.tcl
	@$(call check_views_model,$$@.log,$(HANDOFF_DIR)/cwd_rx_$(1)_$(2).lib,$(1),$(2)); status=$$$$?; \
		grep -E "^(FAIL|worst|views check)" $$@.log; [ $$$$status -eq 0 ] && grep -vE "^\[|^read |^generated" $$@.log > $$@
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(VIEWS_CHECK_CORNERS),$(eval $(call views_check,$(mode),$(corner)))))

# Each check has to fail on a bad input:
#   check-views-bad      a fast model written with the slow Liberty loaded
#   check-views-spef-bad a slow SPEF that is the nominal one unscaled
#   lef-antenna-bad      a cell LEF without gate areas, and an abstract whose
#                        VDD pin lies on Metal5
VIEWS_BAD_DIR := $(VIEWS_CHECK_DIR)/bad
.PHONY: views-checks-bad check-views-bad check-views-spef-bad lef-antenna-bad
views-checks-bad: check-views-bad check-views-spef-bad lef-antenna-bad

check-views-bad: $(VIEWS_CHECK_DIR)/block_func_fast.txt $(HANDOFF_DIR)/cwd_rx.lef $(HANDOFF_DIR)/views_func.sdc \
		$(HANDOFF_DIR)/cwd_rx_fast.spef
	@mkdir -p $(VIEWS_BAD_DIR)
	HANDOFF_MODEL=$(VIEWS_BAD_DIR)/cwd_rx_func_fast.lib HANDOFF_LEFS="$(HANDOFF_LEFS)" HANDOFF_LIBS="$(handoff_libs_slow)" \
		FINAL_DEF=$(HANDOFF_FINAL_DEF) HANDOFF_SDC=$(HANDOFF_DIR)/views_func.sdc HANDOFF_SPEF=$(HANDOFF_DIR)/cwd_rx_fast.spef \
		$(LAYPNR) -threads $(HANDOFF_THREADS) -exit flow/handoff_model.tcl > $(VIEWS_BAD_DIR)/model.log 2>&1
	if $(call check_views_model,$(VIEWS_BAD_DIR)/views_func_fast.log,$(VIEWS_BAD_DIR)/cwd_rx_func_fast.lib,func,fast); then \
		echo "views check passed a fast model written at the slow corner"; exit 1; fi
	@grep -E "^(worst|views check)" $(VIEWS_BAD_DIR)/views_func_fast.log

check-views-spef-bad: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/cwd_rx_$(corner).spef)
	@mkdir -p $(VIEWS_BAD_DIR)/spef
	ln -sf $(abspath $(HANDOFF_DIR))/cwd_rx_typ.spef $(VIEWS_BAD_DIR)/spef/cwd_rx_typ.spef
	ln -sf $(abspath $(HANDOFF_DIR))/cwd_rx_typ.spef $(VIEWS_BAD_DIR)/spef/cwd_rx_slow.spef
	ln -sf $(abspath $(HANDOFF_DIR))/cwd_rx_fast.spef $(VIEWS_BAD_DIR)/spef/cwd_rx_fast.spef
	if CHECK_STEP=spef CHECK_DIR=$(VIEWS_BAD_DIR)/spef tclsh scripts/check_views.tcl > $(VIEWS_BAD_DIR)/spef.log 2>&1; then \
		echo "SPEF check passed an unscaled slow corner"; exit 1; fi
	@grep "^FAIL" $(VIEWS_BAD_DIR)/spef.log

lef-antenna-bad: $(HANDOFF_DIR)/abstract.lef $(handoff_def)
	@mkdir -p $(VIEWS_BAD_DIR)
	grep -v "ANTENNAGATEAREA" $(HANDOFF_CELL_LEF) > $(VIEWS_BAD_DIR)/sg13g2_stdcell.lef
	if ANTENNA_LEFS="$(subst $(HANDOFF_CELL_LEF),$(VIEWS_BAD_DIR)/sg13g2_stdcell.lef,$(HANDOFF_LEFS))" \
		ANTENNA_DEF=$(HANDOFF_FINAL_DEF) ANTENNA_ABSTRACT=$(HANDOFF_DIR)/abstract.lef ANTENNA_UNREAD="$(HANDOFF_UNREAD)" \
		ANTENNA_LEF=$(VIEWS_BAD_DIR)/no_gate_area.lef $(LAYPNR) -threads $(HANDOFF_THREADS) -exit scripts/lef_antenna.tcl \
		> $(VIEWS_BAD_DIR)/no_gate_area.log 2>&1; then \
		echo "antenna script passed a cell LEF without gate areas"; exit 1; fi
	@grep "^FAIL" $(VIEWS_BAD_DIR)/no_gate_area.log | head -3
	sed '/^  PIN VDD$$/,/^  END VDD$$/s/LAYER TopMetal1/LAYER Metal5/' $(HANDOFF_DIR)/abstract.lef > $(VIEWS_BAD_DIR)/vdd_metal5.lef
	if ANTENNA_LEFS="$(HANDOFF_LEFS)" ANTENNA_DEF=$(HANDOFF_FINAL_DEF) ANTENNA_ABSTRACT=$(VIEWS_BAD_DIR)/vdd_metal5.lef \
		ANTENNA_UNREAD="$(HANDOFF_UNREAD)" ANTENNA_LEF=$(VIEWS_BAD_DIR)/vdd_metal5_out.lef \
		$(LAYPNR) -threads $(HANDOFF_THREADS) -exit scripts/lef_antenna.tcl > $(VIEWS_BAD_DIR)/vdd_metal5.log 2>&1; then \
		echo "antenna script passed a VDD pin on Metal5"; exit 1; fi
	@grep "^FAIL" $(VIEWS_BAD_DIR)/vdd_metal5.log

# Pin table of the integration notes, from the final DEF. A release whose
# pins move names a table of its own.
PIN_TABLE_DOC := doc/pin_table.rst
handoff: $(PIN_TABLE_DOC)
$(PIN_TABLE_DOC): $(handoff_def) scripts/pin_table.tcl
	@mkdir -p $(HANDOFF_DIR)
	@PIN_TABLE_LEFS="$(HANDOFF_LEFS)" FINAL_DEF=$(HANDOFF_FINAL_DEF) PIN_TABLE=$@ \
		$(call run_handoff,pin_table,scripts/pin_table.tcl)
	@grep "^pin table" $(HANDOFF_DIR)/pin_table.log
