# Release 3.2: the repair release of 3.1. The RTL of 3.1 with the files of
# release32/rtl in place of their namesakes, 3.1's layout settings and its
# own constraints, laid out again from synthesis. As for 3.1, the rules of
# 1.0 build it in a second make. gatesyn synthesizes with the scripts of
# 3.0, laypnr runs the flow with release32/config.mk, and the sign-off reads
# signoff/cwd_rx_160_repair.toml.

R32_DIR := build/release32
R32_SRC := $(R32_DIR)/src
R32_ROUTE := $(R32_DIR)/route
R32_RESULTS := $(R32_DIR)/orfs/results/ihp-sg13g2/cwd_rx
R32_LOGS := $(R32_DIR)/orfs/logs/ihp-sg13g2/cwd_rx
R32_REPORTS := $(R32_DIR)/orfs/reports/ihp-sg13g2/cwd_rx
R32_CONFIG := release32/config.mk
R32_FUNC_SDC := constraints/cwd_rx_32_func.sdc
R32_SHIFT_SDC := constraints/cwd_rx_32_shift.sdc

# Sources
R32_MENDED := $(sort $(wildcard release32/rtl/*.sv))
R32_RTL := $(sort $(filter-out $(addprefix release3/rtl/,$(notdir $(R32_MENDED))),$(R3_RTL)) $(R32_MENDED))
R32_TB_PATCHES := release32/tb.patch

# The floorplan targets of 3.1 hold.
R32_FLOORPLAN_INPUTS := $(R32_CONFIG) $(filter-out $(R31_DIR)/sums/settings.txt,$(R31_FLOORPLAN_INPUTS)) \
	$(R32_DIR)/sums/settings.txt
R32_LAYOUT := FLOW_DIR=$(R32_DIR) RTL_FILES="$(R32_RTL)" \
	SYNTHESIS_SCRIPTS="tools/synth3.tcl tools/synth2.tcl tools/synth.tcl" \
	LAYOUT_CONFIG=$(R32_CONFIG) FLOORPLAN_INPUTS="$(R32_FLOORPLAN_INPUTS)" \
	PLACE_INPUTS="$(R31_PLACE_INPUTS)" REVISION_TIES=$(REVISION_TIES) OUTPUT_BANKS=2 \
	FUNC_SDC=$(R32_FUNC_SDC) CLOCK_TREE_SDC=$(CURDIR)/$(R32_FUNC_SDC) \
	MODE_SHIFT_SDC=$(R32_SHIFT_SDC) SHIFT_SDC=$(CURDIR)/$(R32_SHIFT_SDC) \
	FLOORPLAN_CHECK_SETTINGS="$(R31_CHECK_SETTINGS)" \
	ROUTE_DIR=$(R32_ROUTE) PLACE_DEF=$(R32_DIR)/place.def PLACE_RESULTS=$(R32_RESULTS)/base \
	STAGE_RESULTS=$(R32_RESULTS)/route STAGE_LOGS=$(R32_LOGS)/route STAGE_REPORTS=$(R32_REPORTS)/route \
	BACKEND_SETTINGS="$(R32_CONFIG) $(R31_CONFIG) release3/config.mk release2/config.mk $(BACKEND_SETTINGS)" \
	FINAL_GDS_COPY="$(PYTHON_EXE) scripts/gds_nodate.py" \
	CLOCK_LIMITS="CLOCK_SKEW_LIMIT=0.30 CLOCK_INSERTION_LIMIT=1.65 PORT_SPREAD_LIMIT=0.30" \
	FLOORPLAN_VALUES="FLOORPLAN_ASPECT=2 FLOORPLAN_UTILIZATION=$(R31_PLACED_UTILIZATION)" \
	FINAL_UTILIZATION_MAX=$(R31_FINAL_UTILIZATION_MAX) ECO_HOLD_GUARD=$(R3_ECO_HOLD_GUARD) \
	HANDOFF_DIR=$(R32_DIR)/handoff HANDOFF_FINAL_DEF=$(R32_ROUTE)/final.def HANDOFF_FINAL_GDS=$(R32_ROUTE)/final.gds \
	PIN_TABLE_DOC=doc/pin_table_3.1.rst \
	VIEWS_DIR=views/3.2 VIEWS_CHECK_DIR=$(R32_DIR)/views_check SCAN_DIR=$(R32_DIR)/scan \
	NETLIST=$(R32_ROUTE)/final.def REPORT_DIR=$(R32_DIR)/reports

$(R32_DIR)/sums/settings.txt: FORCE
	@mkdir -p $(dir $@)
	@printf '%s\n' "REVISION_TIES=$(REVISION_TIES)" "OUTPUT_BANKS=2" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Design file and bench: 3.0's, with the mended files, 3.2's layout
# settings and constraints, and the bench of 3.0.1 with 3.2's REVISION.
$(R32_DIR)/sums/src.sum: FORCE $(R32_MENDED) $(R32_TB_PATCHES) $(R3_DIR)/design.json
	$(content_sum)

.PHONY: r32-src
r32-src: $(R32_DIR)/design.json
$(R32_DIR)/design.json: $(R32_DIR)/sums/src.sum
	@test -n "$(R32_MENDED)" || { echo "FAIL: no RTL in release32/rtl"; exit 1; }
	rm -rf $(R32_SRC)
	mkdir -p $(R32_SRC)
	cp -r $(R3_SRC)/tb $(R32_SRC)/
	for patch in $(R32_TB_PATCHES); do patch -d $(R32_SRC) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; done
	sed -e 's|"$(R3_SRC)/tb/|"$(R32_SRC)/tb/|' -e 's|"config": "release3/config.mk"|"config": "$(R32_CONFIG)"|' \
		-e 's|"sdc": \["$(R3_FUNC_SDC)"\]|"sdc": ["$(R32_FUNC_SDC)"]|' \
		$(foreach file,$(R32_MENDED),-e 's|"release3/rtl/$(notdir $(file))"|"$(file)"|') \
		$(R3_DIR)/design.json > $@.new
	@for line in '"config": "$(R32_CONFIG)"' '"sdc": ["$(R32_FUNC_SDC)"]' '"$(R32_SRC)/tb/cwd_rx_tb.sv"' \
		$(foreach file,$(R32_MENDED),'"$(file)"'); do \
		grep -qF "$$line" $@.new || { echo "FAIL: design.json of 3.2 lacks $$line"; rm $@.new; exit 1; }; done
	@listed=$$(grep -o '"release3*2*/rtl/[^"]*"' $@.new | tr -d '"' | sort | tr '\n' ' '); \
	[ "$$listed" = "$$(echo $(sort $(R32_RTL)) | tr ' ' '\n' | sort | tr '\n' ' ')" ] \
		|| { echo "FAIL: design.json of 3.2 names $$listed"; rm $@.new; exit 1; }
	@mv $@.new $@
	@echo "design.json of 3.2 names $(words $(R32_MENDED)) files of release32/rtl and $$(grep -c '"release3/rtl/' $@) of release3/rtl"

# Bench runs and four-state check on the 3.2 sources, at the core period
# of 3.0, one after another as for 3.0
R32_BENCH = BENCH_DIR=$(R32_DIR)/bench BENCH_TB=$(R32_SRC)/tb/cwd_rx_tb.sv BENCH_DESIGN=$(R32_DIR)/design.json \
	BENCH_RTL="$(R32_RTL)" BENCH_PERIOD=$(R3_PERIOD)
R32_BENCH_TARGETS := r32-bench r32-bench-verilator r32-xcheck
.PHONY: $(R32_BENCH_TARGETS)
$(R32_BENCH_TARGETS): r32-src
	$(MAKE) --no-print-directory $(subst r32-,,$@) $(R32_BENCH)

# Stages and checks by the rules of 1.0
R32_STAGES := r32-synth r32-timing r32-equivalence r32-check-floorplan r32-check-floorplan-bad \
	r32-cts r32-grt r32-route r32-final r32-final-timing r32-backend-checks r32-views r32-check-views r32-scan-sim
.PHONY: $(R32_STAGES) r32-floorplan r32-place r32-eco r32-handoff
$(R32_STAGES):
	$(MAKE) --no-print-directory $(R32_LAYOUT) $(patsubst r32-%,%,$@)

r32-check-views r32-scan-sim: r32-final
r32-views: r32-handoff

r32-floorplan:
	$(MAKE) --no-print-directory $(R32_LAYOUT) floorplan

r32-place:
	$(MAKE) --no-print-directory $(R32_LAYOUT) place
	@if [ "$(REVISION_TIES)" = 1 ]; then cat $(R32_REPORTS)/base/revision_ties.txt; fi

r32-eco:
	$(MAKE) --no-print-directory $(R32_LAYOUT) $(R32_ROUTE)/eco.txt

r32-handoff: r32-final
	$(MAKE) --no-print-directory $(R32_LAYOUT) handoff doc/spare_table_3.2.rst

doc/spare_table_3.2.rst: $(R32_ROUTE)/final.def scripts/spare_table.tcl
	FINAL_ODB=$(R32_RESULTS)/route/6_final.odb SPARE_TABLE=$@ SPARE_TABLE_TARGET=r32-handoff \
		$(LAYPNR) -exit scripts/spare_table.tcl > $(R32_DIR)/spare_table.log 2>&1 \
		|| (grep FAIL $(R32_DIR)/spare_table.log; exit 1)
	@grep "^spare table" $(R32_DIR)/spare_table.log

# Early sign-off of the placed DEF
.PHONY: r32-early
r32-early: r32-place r32-src
	signoff run signoff/cwd_rx_160_repair.toml --early $(R32_DIR)/place.def --out $(R32_DIR)/early \
		> $(R32_DIR)/early.log 2>&1; status=$$?; tail -20 $(R32_DIR)/early.log; exit $$status

# Standard-cell area by class
.PHONY: r32-cell-classes
r32-cell-classes: r32-final
	tclsh scripts/cell_classes.tcl $(R32_ROUTE)/final.def $(R32_DIR)/synth/cwd_rx.v 1482757 $(R31_CLASS_LEFS) \
		> $(R32_DIR)/cell_classes.csv; status=$$?; cat $(R32_DIR)/cell_classes.csv; exit $$status

# Pictures
.PHONY: r32-routed-image r32-placed-image
r32-routed-image: r32-final
	@mkdir -p doc/images
	PLACED_DEF=$(R32_ROUTE)/final.def IMAGE=doc/images/routed_3.2.png QT_QPA_PLATFORM=offscreen \
		openroad -exit scripts/placed_image.tcl > $(R32_ROUTE)/routed_image.log 2>&1
r32-placed-image: r32-place
	PLACED_DEF=$(R32_DIR)/place.def IMAGE=$(R32_DIR)/placed.png QT_QPA_PLATFORM=offscreen \
		openroad -exit scripts/placed_image.tcl > $(R32_DIR)/placed_image.log 2>&1

# Sign-off of 3.2
.PHONY: r32-signoff-run
r32-signoff-run: r32-handoff r32-src r32-synth
	signoff run signoff/cwd_rx_160_repair.toml -j $(SIGNOFF_THREADS) --out $(R32_DIR)/signoff $(SIGNOFF_FLAGS) \
		> $(R32_DIR)/signoff.log 2>&1; status=$$?; tail -40 $(R32_DIR)/signoff.log; exit $$status

# Own power and grid reports, as for 3.1
R32_POWER := DEF=$(R32_ROUTE)/final.def POWER_BENCH=$(R32_SRC)/tb/cwd_rx_tb.sv POWER_RESULTS=$(R32_DIR)/power \
	FUNC_SDC=$(R32_FUNC_SDC) BENCH_PERIOD=$(R3_PERIOD) FROZEN_FROM=157470 FROZEN_TO=188780
.PHONY: r32-power-workload r32-power-frozen r32-grid-current-activity
r32-power-workload r32-power-frozen: r32-handoff r32-src
	$(MAKE) --no-print-directory $(subst r32-,,$@) $(R32_POWER) SPEF=$(R32_DIR)/handoff/cwd_rx_typ.spef

r32-grid-current-activity: r32-handoff r32-src
	$(MAKE) --no-print-directory grid-current-activity $(R32_POWER) SPEF=$(R32_DIR)/handoff/cwd_rx_slow.spef

# Clock arrival at the out_ready registers
.PHONY: r32-ready-arrival r32-ready-arrival-bad
r32-ready-arrival:
	$(MAKE) --no-print-directory $(R32_LAYOUT) READY_LEAD_LIMIT=$(R3_READY_LEAD_LIMIT) ready-arrival
r32-ready-arrival-bad:
	$(MAKE) --no-print-directory $(R32_LAYOUT) ready-arrival-bad

# Delay from the reset ports to cmd_ready through the clears, which must
# end before the core domain enters reset (interface, Resets). OpenROAD
# runs it, because laypnr has no command that times through clear pins.
# The bad input is a limit of 1.0 ns, under the 2 ns that the layout needs.
.PHONY: r32-reset-ready r32-reset-ready-bad
r32-reset-ready: $(R32_DIR)/reset_ready_slow.txt $(R32_DIR)/reset_ready_fast.txt
$(R32_DIR)/reset_ready_%.txt: $(R32_ROUTE)/final.def $(R32_DIR)/handoff/cwd_rx_%.spef scripts/reset_ready.tcl \
		$(R32_FUNC_SDC)
	ROUTED_DEF=$< READ_SPEF=$(R32_DIR)/handoff/cwd_rx_$*.spef CORNER=$* MODE_SDC=$(R32_FUNC_SDC) \
		openroad -threads $(CHECK_THREADS) -exit scripts/reset_ready.tcl > $(R32_DIR)/reset_ready_$*.log 2>&1; \
		status=$$?; grep -E "^(pass|FAIL|reset to)" $(R32_DIR)/reset_ready_$*.log | tee $@.new; \
		[ $$status -eq 0 ] && [ $$(grep -c "^pass" $@.new) -eq 2 ] && mv $@.new $@

r32-reset-ready-bad: $(R32_ROUTE)/final.def $(R32_DIR)/handoff/cwd_rx_slow.spef scripts/reset_ready.tcl
	@if ROUTED_DEF=$< READ_SPEF=$(R32_DIR)/handoff/cwd_rx_slow.spef CORNER=slow MODE_SDC=$(R32_FUNC_SDC) \
		RESET_READY_LIMIT=1.0 openroad -threads $(CHECK_THREADS) -exit scripts/reset_ready.tcl \
		> $(R32_DIR)/reset_ready_bad.log 2>&1; then \
		echo "the reset to cmd_ready check passed a limit of 1.0 ns"; exit 1; fi
	grep -E "^FAIL: core_rst_n falls" $(R32_DIR)/reset_ready_bad.log

# Worst paths of the routed layout, and before routing
R32_PATH_FILES = $(foreach run,$(PATH_RUNS),$(R32_DIR)/reports/paths_$(run).txt)
R32_WORST_PATHS ?= runs/worst-paths-3.2.txt
.PHONY: r32-worst-paths r32-worst-paths-place r32-worst-paths-cts
r32-worst-paths: r32-final
	$(MAKE) --no-print-directory $(R32_LAYOUT) $(R32_PATH_FILES)
	@echo "# Generated by make r32-worst-paths from $(R32_ROUTE)/final.def; do not edit." > $(R32_WORST_PATHS)
	@for file in $(R32_PATH_FILES); do echo; cat $$file; done >> $(R32_WORST_PATHS)
	@grep -E "^(mode|setup|hold)" $(R32_WORST_PATHS) | head -12

r32_mode_sdc = $(if $(filter func,$(1)),$(R32_FUNC_SDC),$(R32_SHIFT_SDC))
define r32_paths
	@mkdir -p $(dir $@)
	corner=$(word 2,$(subst _, ,$*)); \
	ROUTED_DEF=$(1) CLOCKS=$(2) PARASITICS=placement CORNER=$$corner \
		MODE_SDC=$(call r32_mode_sdc,$(word 1,$(subst _, ,$*))) REPORT_DIR=$(dir $@) \
		$(LAYPNR) -threads $(REPORT_THREADS) -no_splash -exit scripts/worst_paths.tcl > $@.log 2>&1; \
		status=$$?; grep -E "^(mode|setup|hold|units|  |FAIL)" $@.log > $@.new; \
		[ $$status -eq 0 ] && mv $@.new $@
endef
r32_stage_paths = $(foreach run,$(PATH_RUNS),$(R32_DIR)/reports/$(1)/paths_$(run).txt)
$(R32_DIR)/reports/place/paths_%.txt: $(R32_DIR)/place.def scripts/worst_paths.tcl $(R32_FUNC_SDC) $(R32_SHIFT_SDC)
	$(call r32_paths,$<,ideal)
$(R32_DIR)/reports/cts/paths_%.txt: $(R32_ROUTE)/cts.def scripts/worst_paths.tcl $(R32_FUNC_SDC) $(R32_SHIFT_SDC)
	$(call r32_paths,$<,propagated)
r32-worst-paths-place: r32-place
	$(MAKE) --no-print-directory $(R32_LAYOUT) $(call r32_stage_paths,place)
	@grep -hE "^(mode|setup|hold)" $(call r32_stage_paths,place) | head -12
r32-worst-paths-cts: r32-cts
	$(MAKE) --no-print-directory $(R32_LAYOUT) $(call r32_stage_paths,cts)
	@grep -hE "^(mode|setup|hold)" $(call r32_stage_paths,cts) | head -12

# Flow of 3.2 through placement, with its checks, for CI
.PHONY: ci-flow-32
ci-flow-32: r32-synth r32-place r32-timing r32-check-floorplan r32-check-floorplan-bad r32-equivalence r32-early

# From a clean checkout: 1.0 to 3.1 rebuilt and checked against their
# released DEFs, then 3.2 from its RTL to its views, its sign-off and our
# own checks on it. A failing sign-off does not stop the checks that follow.
.PHONY: signoff
signoff:
	$(MAKE) --no-print-directory base-check
	$(MAKE) --no-print-directory eco1-check
	$(MAKE) --no-print-directory eco2-check
	$(MAKE) --no-print-directory r2-layout-check
	$(MAKE) --no-print-directory r3-layout-check
	$(MAKE) --no-print-directory r31-layout-check
	$(MAKE) --no-print-directory r32-handoff
	-$(MAKE) --no-print-directory r32-signoff-run
	$(MAKE) --no-print-directory r32-final-timing
	$(MAKE) --no-print-directory r32-backend-checks
	$(MAKE) --no-print-directory r32-check-views
	$(MAKE) --no-print-directory r32-scan-sim
	$(MAKE) --no-print-directory r32-power-frozen
	$(MAKE) --no-print-directory r32-grid-current-activity
	$(MAKE) --no-print-directory r32-ready-arrival
	$(MAKE) --no-print-directory r32-reset-ready
	$(MAKE) --no-print-directory r32-reset-ready-bad
	$(MAKE) --no-print-directory r32-cell-classes
	$(MAKE) --no-print-directory r32-layout-check
	$(MAKE) --no-print-directory r32-layout-check-bad
	@tail -1 $(R32_DIR)/signoff.log | grep -q "SIGNOFF PASS"

# The rebuilt final DEF of 3.2 against the one that release 3.2 handed
# off, for later commits; its bad input is 3.1's DEF.
.PHONY: r32-layout-check r32-layout-check-bad
r32-layout-check: r32-final
	sha256sum -c release32/layout.sha256

r32-layout-check-bad:
	@test -f $(R31_ROUTE)/final.def || { echo "FAIL: $(R31_ROUTE)/final.def is missing, make r31-final first"; exit 1; }
	@mkdir -p $(R32_DIR)/bad
	@sed 's|  .*$$|  $(R31_ROUTE)/final.def|' release32/layout.sha256 > $(R32_DIR)/bad/layout.sha256
	@if sha256sum --quiet -c $(R32_DIR)/bad/layout.sha256 2>/dev/null; then \
		echo "r32-layout-check passed a layout that is not release 3.2"; exit 1; fi
	@echo "r32-layout-check fails on $(R31_ROUTE)/final.def, as it must"
