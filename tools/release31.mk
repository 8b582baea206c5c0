# Release 3.1: area recovery, the 160 MHz grade of release 3.0 in a 2:1
# outline of at most 90% of 3.0's die, from 3.0's RTL, bench and pin order
# As for 3.0, the rules of 1.0 build it in a second make, which gets the
# folders, the RTL, the gatesyn script, the layout settings and the
# functional constraints on its command line. gatesyn synthesizes with the
# scripts of 3.0, laypnr runs the flow with release31/config.mk, and the
# sign-off reads signoff/cwd_rx_160_compact.toml. The bench, the design
# file's runs and the sources are 3.0's (make r3-src).

R31_DIR := build/release31
R31_ROUTE := $(R31_DIR)/route
R31_RESULTS := $(R31_DIR)/orfs/results/ihp-sg13g2/cwd_rx
R31_LOGS := $(R31_DIR)/orfs/logs/ihp-sg13g2/cwd_rx
R31_REPORTS := $(R31_DIR)/orfs/reports/ihp-sg13g2/cwd_rx
R31_CONFIG := release31/config.mk

# Floorplan targets (specification, Release 3.1, Plan): the die's aspect
# and area, the utilization expected at placement, and the band below the
# output buffer, which the check reads from the flow's settings otherwise.
R31_DIE_AREA_MAX := 1543446
R31_PLACED_UTILIZATION := 68
R31_FINAL_UTILIZATION_MAX := 73
R31_BAND := $(shell sed -n 's/^export MACRO_OUTPUT_BAND = //p' $(R31_CONFIG))
R31_CHECK_SETTINGS := FLOORPLAN_UTILIZATION=$(R31_PLACED_UTILIZATION) MACRO_OUTPUT_BAND=$(R31_BAND) \
	DIE_ASPECT=2 DIE_AREA_MAX=$(R31_DIE_AREA_MAX) \
	MACRO_OUTPUT_BUFFER=u_output.u_buffer_0.* MACRO_OUTPUT_BUFFER_1=u_output.u_buffer_1.* MACRO_OUTPUT_BANK_CHANNEL=80

R31_FLOORPLAN_INPUTS := $(R31_CONFIG) release3/config.mk release2/config.mk flow/config.mk flow/revision_keep.tcl \
	flow/revision_cone.tcl flow/tracks.tcl flow/layers.tcl flow/scan_cells.tcl flow/scan_replace.tcl flow/pins.tcl \
	flow/pins_afe.txt flow/pins_uplink.txt flow/macros.tcl flow/pdn.tcl $(R31_DIR)/sums/settings.txt
R31_PLACE_INPUTS := flow/scan_stitch.tcl flow/spares.tcl flow/place_repair.tcl flow/revision_ties.tcl \
	flow/revision_cone.tcl

R31_LAYOUT := FLOW_DIR=$(R31_DIR) RTL_FILES="$(R3_RTL)" \
	SYNTHESIS_SCRIPTS="tools/synth3.tcl tools/synth2.tcl tools/synth.tcl" \
	LAYOUT_CONFIG=$(R31_CONFIG) FLOORPLAN_INPUTS="$(R31_FLOORPLAN_INPUTS)" \
	PLACE_INPUTS="$(R31_PLACE_INPUTS)" REVISION_TIES=$(REVISION_TIES) OUTPUT_BANKS=2 \
	FUNC_SDC=$(R3_FUNC_SDC) CLOCK_TREE_SDC=$(CURDIR)/$(R3_FUNC_SDC) \
	FLOORPLAN_CHECK_SETTINGS="$(R31_CHECK_SETTINGS)" \
	ROUTE_DIR=$(R31_ROUTE) PLACE_DEF=$(R31_DIR)/place.def PLACE_RESULTS=$(R31_RESULTS)/base \
	STAGE_RESULTS=$(R31_RESULTS)/route STAGE_LOGS=$(R31_LOGS)/route STAGE_REPORTS=$(R31_REPORTS)/route \
	BACKEND_SETTINGS="$(R31_CONFIG) release3/config.mk release2/config.mk $(BACKEND_SETTINGS)" \
	FINAL_GDS_COPY="$(PYTHON_EXE) scripts/gds_nodate.py" \
	CLOCK_LIMITS="CLOCK_SKEW_LIMIT=0.30 CLOCK_INSERTION_LIMIT=1.65 PORT_SPREAD_LIMIT=0.30" \
	FLOORPLAN_VALUES="FLOORPLAN_ASPECT=2 FLOORPLAN_UTILIZATION=$(R31_PLACED_UTILIZATION)" \
	FINAL_UTILIZATION_MAX=$(R31_FINAL_UTILIZATION_MAX) ECO_HOLD_GUARD=$(R3_ECO_HOLD_GUARD) \
	HANDOFF_DIR=$(R31_DIR)/handoff HANDOFF_FINAL_DEF=$(R31_ROUTE)/final.def HANDOFF_FINAL_GDS=$(R31_ROUTE)/final.gds \
	PIN_TABLE_DOC=doc/pin_table_3.1.rst \
	VIEWS_DIR=views/3.1 VIEWS_CHECK_DIR=$(R31_DIR)/views_check SCAN_DIR=$(R31_DIR)/scan \
	NETLIST=$(R31_ROUTE)/final.def REPORT_DIR=$(R31_DIR)/reports

$(R31_DIR)/sums/settings.txt: FORCE
	@mkdir -p $(dir $@)
	@printf '%s\n' "REVISION_TIES=$(REVISION_TIES)" "OUTPUT_BANKS=2" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Design file: 3.0's, with the layout settings of 3.1. The sign-off's bench
# runs on the sources that make r3-src copies and patches.
.PHONY: r31-src
r31-src: $(R31_DIR)/design.json
$(R31_DIR)/design.json: $(R3_DIR)/design.json $(R31_CONFIG)
	@mkdir -p $(dir $@)
	sed 's|"config": "release3/config.mk"|"config": "$(R31_CONFIG)"|' $< > $@.new
	@grep -qF '"config": "$(R31_CONFIG)"' $@.new || { echo "FAIL: design.json of 3.0 names no release3/config.mk"; rm $@.new; exit 1; }
	@mv $@.new $@

# Stages and checks by the rules of 1.0
R31_STAGES := r31-synth r31-timing r31-equivalence r31-check-floorplan r31-check-floorplan-bad \
	r31-cts r31-grt r31-route r31-final r31-final-timing r31-backend-checks r31-views r31-check-views r31-scan-sim
.PHONY: $(R31_STAGES) r31-floorplan r31-place r31-eco r31-handoff
$(R31_STAGES):
	$(MAKE) --no-print-directory $(R31_LAYOUT) $(patsubst r31-%,%,$@)

r31-check-views r31-scan-sim: r31-final
r31-views: r31-handoff

r31-floorplan:
	$(MAKE) --no-print-directory $(R31_LAYOUT) floorplan

r31-place:
	$(MAKE) --no-print-directory $(R31_LAYOUT) place
	@if [ "$(REVISION_TIES)" = 1 ]; then cat $(R31_REPORTS)/base/revision_ties.txt; fi

r31-eco:
	$(MAKE) --no-print-directory $(R31_LAYOUT) $(R31_ROUTE)/eco.txt

r31-handoff: r31-final
	$(MAKE) --no-print-directory $(R31_LAYOUT) handoff doc/spare_table_3.1.rst

doc/spare_table_3.1.rst: $(R31_ROUTE)/final.def scripts/spare_table.tcl
	FINAL_ODB=$(R31_RESULTS)/route/6_final.odb SPARE_TABLE=$@ SPARE_TABLE_TARGET=r31-handoff \
		$(LAYPNR) -exit scripts/spare_table.tcl > $(R31_DIR)/spare_table.log 2>&1 \
		|| (grep FAIL $(R31_DIR)/spare_table.log; exit 1)
	@grep "^spare table" $(R31_DIR)/spare_table.log

# Early sign-off of the placed DEF
.PHONY: r31-early
r31-early: r31-place r31-src
	signoff run signoff/cwd_rx_160_compact.toml --early $(R31_DIR)/place.def --out $(R31_DIR)/early \
		> $(R31_DIR)/early.log 2>&1; status=$$?; tail -20 $(R31_DIR)/early.log; exit $$status

# Standard-cell area by class, against 3.0's (specification, Release 3.1)
R31_CLASS_LEFS = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_DIR)/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef \
	$(SRAM_DIR)/lef/RM_IHPSG13_1P_256x16_c2_bm_bist.lef
.PHONY: r31-cell-classes r3-cell-classes cell-classes-bad
r31-cell-classes: r31-final
	tclsh scripts/cell_classes.tcl $(R31_ROUTE)/final.def $(R31_DIR)/synth/cwd_rx.v 1482757 $(R31_CLASS_LEFS) \
		> $(R31_DIR)/cell_classes.csv; status=$$?; cat $(R31_DIR)/cell_classes.csv; exit $$status
r3-cell-classes: r3-final
	tclsh scripts/cell_classes.tcl $(R3_ROUTE)/final.def $(R3_DIR)/synth/cwd_rx.v 1652560 $(R31_CLASS_LEFS) \
		> $(R3_DIR)/cell_classes.csv; status=$$?; cat $(R3_DIR)/cell_classes.csv; exit $$status

# The class table has to fail on a DEF with a cell that no class knows.
cell-classes-bad: r3-final
	@mkdir -p $(R31_DIR)/bad
	sed '0,/^ *- _[0-9]*_ sg13g2_/s/^\( *- \)_\([0-9]*\)_ /\1unknown_\2 /' $(R3_ROUTE)/final.def > $(R31_DIR)/bad/unknown_cell.def
	@if tclsh scripts/cell_classes.tcl $(R31_DIR)/bad/unknown_cell.def $(R3_DIR)/synth/cwd_rx.v 1652560 \
		$(R31_CLASS_LEFS) > $(R31_DIR)/bad/cell_classes.log 2>&1; then echo "the class table passed an unknown cell"; exit 1; fi
	grep "FAIL" $(R31_DIR)/bad/cell_classes.log

# Picture of the routed layout
.PHONY: r31-routed-image r31-placed-image
r31-routed-image: r31-final
	@mkdir -p doc/images
	PLACED_DEF=$(R31_ROUTE)/final.def IMAGE=doc/images/routed_3.1.png QT_QPA_PLATFORM=offscreen \
		openroad -exit scripts/placed_image.tcl > $(R31_ROUTE)/routed_image.log 2>&1
r31-placed-image: r31-place
	PLACED_DEF=$(R31_DIR)/place.def IMAGE=$(R31_DIR)/placed.png QT_QPA_PLATFORM=offscreen \
		openroad -exit scripts/placed_image.tcl > $(R31_DIR)/placed_image.log 2>&1

# Sign-off of 3.1
.PHONY: r31-signoff-run
r31-signoff-run: r31-handoff r31-src r31-synth
	signoff run signoff/cwd_rx_160_compact.toml -j $(SIGNOFF_THREADS) --out $(R31_DIR)/signoff $(SIGNOFF_FLAGS) \
		> $(R31_DIR)/signoff.log 2>&1; status=$$?; tail -40 $(R31_DIR)/signoff.log; exit $$status

# Own power and grid reports of 3.1, as for 3.0
R31_POWER := DEF=$(R31_ROUTE)/final.def POWER_BENCH=$(R3_SRC)/tb/cwd_rx_tb.sv POWER_RESULTS=$(R31_DIR)/power \
	FUNC_SDC=$(R3_FUNC_SDC) BENCH_PERIOD=$(R3_PERIOD) FROZEN_FROM=157470 FROZEN_TO=188780
.PHONY: r31-power-workload r31-power-frozen r31-grid-current-activity
r31-power-workload r31-power-frozen: r31-handoff r3-src
	$(MAKE) --no-print-directory $(subst r31-,,$@) $(R31_POWER) SPEF=$(R31_DIR)/handoff/cwd_rx_typ.spef

r31-grid-current-activity: r31-handoff r3-src
	$(MAKE) --no-print-directory grid-current-activity $(R31_POWER) SPEF=$(R31_DIR)/handoff/cwd_rx_slow.spef

# Clock arrival at the out_ready registers (the limit of 3.0 holds)
.PHONY: r31-ready-arrival r31-ready-arrival-bad
r31-ready-arrival:
	$(MAKE) --no-print-directory $(R31_LAYOUT) READY_LEAD_LIMIT=$(R3_READY_LEAD_LIMIT) ready-arrival
r31-ready-arrival-bad:
	$(MAKE) --no-print-directory $(R31_LAYOUT) ready-arrival-bad

# Worst paths of the routed 3.1 layout, and before routing
R31_PATH_FILES = $(foreach run,$(PATH_RUNS),$(R31_DIR)/reports/paths_$(run).txt)
R31_WORST_PATHS ?= runs/worst-paths-3.1.txt
.PHONY: r31-worst-paths r31-worst-paths-place r31-worst-paths-cts
r31-worst-paths: r31-final
	$(MAKE) --no-print-directory $(R31_LAYOUT) $(R31_PATH_FILES)
	@echo "# Generated by make r31-worst-paths from $(R31_ROUTE)/final.def; do not edit." > $(R31_WORST_PATHS)
	@for file in $(R31_PATH_FILES); do echo; cat $$file; done >> $(R31_WORST_PATHS)
	@grep -E "^(mode|setup|hold)" $(R31_WORST_PATHS) | head -12

r31_stage_paths = $(foreach run,$(PATH_RUNS),$(R31_DIR)/reports/$(1)/paths_$(run).txt)
$(R31_DIR)/reports/place/paths_%.txt: $(R31_DIR)/place.def scripts/worst_paths.tcl $(R3_FUNC_SDC) \
		constraints/cwd_rx_shift.sdc
	$(call r3_paths,$<,ideal)
$(R31_DIR)/reports/cts/paths_%.txt: $(R31_ROUTE)/cts.def scripts/worst_paths.tcl $(R3_FUNC_SDC) \
		constraints/cwd_rx_shift.sdc
	$(call r3_paths,$<,propagated)
r31-worst-paths-place: r31-place
	$(MAKE) --no-print-directory $(R31_LAYOUT) $(call r31_stage_paths,place)
	@grep -hE "^(mode|setup|hold)" $(call r31_stage_paths,place) | head -12
r31-worst-paths-cts: r31-cts
	$(MAKE) --no-print-directory $(R31_LAYOUT) $(call r31_stage_paths,cts)
	@grep -hE "^(mode|setup|hold)" $(call r31_stage_paths,cts) | head -12

# The die checks of the floorplan check have to fail on a die bar of
# 1,500,000 um2 and an aspect of 2.1.
.PHONY: r31-die-check-bad
r31-die-check-bad: r31-place
	@mkdir -p $(R31_DIR)/bad
	@if $(R31_CHECK_SETTINGS) DIE_ASPECT=2.1 DIE_AREA_MAX=1500000 PLACED_DEF=$(R31_DIR)/place.def \
		$(LAYPNR) -threads 2 -exit scripts/check_floorplan.tcl > $(R31_DIR)/bad/die_check.log 2>&1; then \
		echo "the floorplan check passed a die over its bar"; exit 1; fi
	@grep -E "^FAIL: die" $(R31_DIR)/bad/die_check.log
	@[ $$(grep -cE "^FAIL: die" $(R31_DIR)/bad/die_check.log) -eq 2 ]

# Flow of 3.1 through placement, with its checks, for CI
.PHONY: ci-flow-31
ci-flow-31: r31-synth r31-place r31-timing r31-check-floorplan r31-check-floorplan-bad r31-die-check-bad \
	r31-equivalence r31-early

# From a clean checkout: 1.0 to 2.0 rebuilt and checked against their
# released DEFs, 3.0 rebuilt to its released DEF, then 3.1 from its RTL to
# its views, its sign-off and our own checks on it. A failing sign-off does
# not stop the checks that follow it.
.PHONY: signoff-3.1
signoff-3.1:
	$(MAKE) --no-print-directory base-check
	$(MAKE) --no-print-directory eco1-check
	$(MAKE) --no-print-directory eco2-check
	$(MAKE) --no-print-directory r2-layout-check
	$(MAKE) --no-print-directory r3-layout-check
	$(MAKE) --no-print-directory r31-handoff
	-$(MAKE) --no-print-directory r31-signoff-run
	$(MAKE) --no-print-directory r31-final-timing
	$(MAKE) --no-print-directory r31-backend-checks
	$(MAKE) --no-print-directory r31-check-views
	$(MAKE) --no-print-directory r31-scan-sim
	$(MAKE) --no-print-directory r31-power-frozen
	$(MAKE) --no-print-directory r31-grid-current-activity
	$(MAKE) --no-print-directory r31-ready-arrival
	$(MAKE) --no-print-directory r31-cell-classes
	$(MAKE) --no-print-directory r31-layout-check
	@tail -1 $(R31_DIR)/signoff.log | grep -q "SIGNOFF PASS"

# The rebuilt final DEF of 3.1 against the one that release 3.1 handed
# off, for later commits; its bad input is 3.0's DEF.
.PHONY: r31-layout-check r31-layout-check-bad
r31-layout-check: r31-final
	sha256sum -c release31/layout.sha256

r31-layout-check-bad:
	@test -f $(R3_ROUTE)/final.def || { echo "FAIL: $(R3_ROUTE)/final.def is missing, make r3-final first"; exit 1; }
	@mkdir -p $(R31_DIR)/bad
	@sed 's|  .*$$|  $(R3_ROUTE)/final.def|' release31/layout.sha256 > $(R31_DIR)/bad/layout.sha256
	@if sha256sum --quiet -c $(R31_DIR)/bad/layout.sha256 2>/dev/null; then \
		echo "r31-layout-check passed a layout that is not release 3.1"; exit 1; fi
	@echo "r31-layout-check fails on $(R3_ROUTE)/final.def, as it must"
