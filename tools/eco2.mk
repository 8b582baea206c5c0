# Release 1.2: the REVISION register as a metal-only ECO on the routed
# layout of release 1.1
# The patched copy is synthesized with the same gatesyn script for the
# equivalence check. laypnr rewires spare cells of 1.1's final database, the
# wiring script cuts and splices DEF wiring around laypnr's router, and the
# flow's report and GDS stages run in the variant eco2.
ECO2_DIR := build/eco2
ECO2_SRC := $(ECO2_DIR)/src
ECO2_VARIANT := eco2
ECO2_RESULTS := build/flow/orfs/results/ihp-sg13g2/cwd_rx/$(ECO2_VARIANT)
ECO2_LOGS := build/flow/orfs/logs/ihp-sg13g2/cwd_rx/$(ECO2_VARIANT)
ECO2_REPORTS := build/flow/orfs/reports/ihp-sg13g2/cwd_rx/$(ECO2_VARIANT)
ECO2_PATCHES := $(ECO_PATCHES) eco/rtl2.patch eco/tb2.patch
ECO2_SIGNOFF_DIR := $(ECO2_DIR)/signoff
ECO2_STAGE_ENV = ECO2_LEFS="$(ALL_LEFS)"
run_eco2 = $(LAYPNR) -threads $(FLOW_THREADS) -exit $(1) > $(ECO2_DIR)/$(2).log 2>&1 \
	|| (tail -30 $(ECO2_DIR)/$(2).log; exit 1)

# Content sums
$(ECO2_DIR)/sums/src.sum: FORCE $(RTL_FILES) tb/cwd_rx_tb.sv design.json $(ECO2_PATCHES)
	$(content_sum)
$(ECO2_DIR)/sums/synth.sum: FORCE $(ECO2_DIR)/design.json tools/synth.tcl constraints/cwd_rx_func.sdc
	$(content_sum)
$(ECO2_DIR)/sums/apply.sum: FORCE $(ECO_DIR)/final.def flow/eco2_apply.tcl flow/eco2_plan.tcl
	$(content_sum)
$(ECO2_DIR)/sums/route.sum: FORCE $(ECO2_DIR)/patched.def flow/eco2_wiring.py flow/eco2_route.tcl
	$(content_sum)

# Patched copy of the sources, with the patches of 1.1 first
.PHONY: eco2-src
eco2-src: $(ECO2_DIR)/design.json
$(ECO2_DIR)/design.json: $(ECO2_DIR)/sums/src.sum
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)
	cp -r rtl tb design.json $(ECO2_SRC)/
	for patch in $(ECO2_PATCHES); do patch -d $(ECO2_SRC) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; done
	sed -e 's|"rtl/|"$(ECO2_SRC)/rtl/|' -e 's|"tb/|"$(ECO2_SRC)/tb/|' $(ECO2_SRC)/design.json > $@

# Synthesis of the copy, with the script of 1.0, for the equivalence check
.PHONY: eco2-synth
eco2-synth: $(ECO2_DIR)/synth/cwd_rx.v
$(ECO2_DIR)/synth/cwd_rx.v: $(ECO2_DIR)/sums/synth.sum
	@mkdir -p $(dir $@)
	rm -rf $(ECO2_DIR)/synth/stages
	$(GATESYN) tools/synth.tcl $(ECO2_DIR)/synth $$(ls $(ECO2_SRC)/rtl/*.sv | sort) > $(ECO2_DIR)/synth/synth.log 2>&1 \
		|| (tail -20 $(ECO2_DIR)/synth/synth.log; exit 1)

# Spare cells rewired on 1.1's final database
.PHONY: eco2-apply
eco2-apply: $(ECO2_DIR)/patched.def
$(ECO2_DIR)/patched.def: $(ECO2_DIR)/sums/apply.sum
	ECO2_START_ODB=$(ECO_RESULTS)/6_final.odb ECO2_PLAN=flow/eco2_plan.tcl ECO2_CHANGES=$(ECO2_DIR)/changes.txt \
		ECO2_PINS=$(ECO2_DIR)/pins.txt ECO2_PATCHED_DEF=$@ $(call run_eco2,flow/eco2_apply.tcl,apply)
	@grep "^eco2" $(ECO2_DIR)/apply.log

# Wiring: scratch layout, routing with held shapes as blockages, splice
.PHONY: eco2-route
eco2-route: $(ECO2_DIR)/spliced.def
$(ECO2_DIR)/spliced.def: $(ECO2_DIR)/sums/route.sum
	$(PYTHON_EXE) flow/eco2_wiring.py prep $(ECO2_DIR)/patched.def $(ECO2_DIR)/changes.txt $(ECO2_DIR)/pins.txt \
		$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(ECO2_DIR)/scratch.def $(ECO2_DIR)/wiring.txt > $(ECO2_DIR)/wiring.log \
		|| (cat $(ECO2_DIR)/wiring.log; exit 1)
	@cat $(ECO2_DIR)/wiring.log
	ECO2_SCRATCH_DEF=$(ECO2_DIR)/scratch.def ECO2_ROUTED_DEF=$(ECO2_DIR)/scratch_routed.def \
		ECO2_DRC=$(ECO2_DIR)/drc.rpt ECO2_CONGESTION=$(ECO2_DIR)/congestion.rpt $(ECO2_STAGE_ENV) \
		$(call run_eco2,flow/eco2_route.tcl,route)
	@grep -E "Total wire length on LAYER Metal[2-4] " $(ECO2_DIR)/route.log
	@grep "DRT-0199" $(ECO2_DIR)/route.log | tail -1 | grep -q "violations = 0\.$$" \
		|| (echo "laypnr left violations in the scratch layout"; cat $(ECO2_DIR)/drc.rpt; exit 1)
	$(PYTHON_EXE) flow/eco2_wiring.py splice $(ECO2_DIR)/patched.def $(ECO2_DIR)/wiring.txt \
		$(ECO2_DIR)/scratch_routed.def $@
	$(PYTHON_EXE) flow/eco2_wiring.py check $@ $(ECO2_DIR)/wiring.txt $(ECO2_DIR)/pins.txt \
		$(PLATFORM_DIR)/lef/sg13g2_tech.lef

# Final database, report stage and a GDS without a write date
.PHONY: eco2
eco2: $(ECO2_DIR)/final.gds
$(ECO2_DIR)/final.def $(ECO2_DIR)/final.gds &: $(ECO2_DIR)/spliced.def flow/eco2_finish.tcl scripts/gds_nodate.py
	rm -rf $(ECO2_RESULTS) $(ECO2_LOGS) $(ECO2_REPORTS)
	mkdir -p $(ECO2_RESULTS)
	ECO2_FINAL_DEF=$(ECO2_DIR)/spliced.def ECO2_FILL_ODB=$(ECO2_RESULTS)/6_1_fill.odb $(ECO2_STAGE_ENV) \
		$(call run_eco2,flow/eco2_finish.tcl,finish_db)
	cp constraints/cwd_rx_func.sdc $(ECO2_RESULTS)/6_1_fill.sdc
	$(ORFS) FLOW_VARIANT=$(ECO2_VARIANT) do-6_report do-gds > $(ECO2_DIR)/finish.log 2>&1 \
		|| (tail -30 $(ECO2_DIR)/finish.log; exit 1)
	cp $(ECO2_RESULTS)/6_final.def $(ECO2_DIR)/final.def
	$(PYTHON_EXE) scripts/gds_nodate.py $(ECO2_RESULTS)/6_final.gds $(ECO2_DIR)/final.gds

# Hand-off views, own checks, the views check, the scan shift simulation and
# the reports of 1.2, by the rules of 1.0 on the layout of the change
ECO2_POWER_MW = $(shell sed -n 's/^cwd_rx-eco2,power_mw,//p' runs/signoff.csv)
ECO2_ON_LAYOUT := HANDOFF_DIR=$(ECO2_DIR)/handoff HANDOFF_FINAL_DEF=$(ECO2_DIR)/final.def \
	HANDOFF_FINAL_GDS=$(ECO2_DIR)/final.gds VIEWS_DIR=views/1.2 VIEWS_CHECK_DIR=$(ECO2_DIR)/views_check \
	ROUTE_DIR=$(ECO2_DIR) SCAN_DIR=$(ECO2_DIR)/scan NETLIST=$(ECO2_DIR)/final.def REPORT_DIR=$(ECO2_DIR)/reports \
	-o $(ECO2_DIR)/final.def -o $(ECO2_DIR)/final.gds
.PHONY: eco2-handoff eco2-views eco2-check-views eco2-backend-checks eco2-scan-sim eco2-routed-image
eco2-handoff eco2-views eco2-check-views eco2-backend-checks eco2-scan-sim eco2-routed-image: eco2
	$(MAKE) --no-print-directory $(subst eco2-,,$@) $(ECO2_ON_LAYOUT)

# Worst paths and grid current of 1.2, kept in runs/ beside those of 1.0
.PHONY: eco2-reports
eco2-reports: eco2-handoff
	$(MAKE) --no-print-directory $(foreach run,$(PATH_RUNS),$(ECO2_DIR)/reports/paths_$(run).txt) $(ECO2_ON_LAYOUT)
	@echo "# Generated by make eco2-reports from build/eco2/final.def; do not edit." > runs/worst-paths-1.2.txt
	@for run in $(PATH_RUNS); do echo; cat $(ECO2_DIR)/reports/paths_$$run.txt; done >> runs/worst-paths-1.2.txt
	$(MAKE) --no-print-directory grid-current $(ECO2_ON_LAYOUT) WORKLOAD_POWER_MW=$(ECO2_POWER_MW)
	@echo "# Generated by make eco2-reports from build/eco2/final.def; do not edit." > runs/grid-current-1.2.txt
	@cat $(ECO2_DIR)/reports/grid_current.txt >> runs/grid-current-1.2.txt

# The ECO's own timing check: the worst path to each endpoint through the
# changed nets, from the hand-off SPEF, in both modes at the slow and fast
# corners, on 1.2 and on 1.1
ECO2_TIMING_RUNS := $(foreach release,1.1 1.2,$(foreach mode,func shift,$(foreach corner,slow fast,$(release)_$(mode)_$(corner))))
.PHONY: eco2-timing
eco2-timing: $(ECO2_DIR)/timing.txt
$(ECO2_DIR)/timing.txt: flow/eco2_timing.tcl scripts/eco2_timing_table.tcl $(ECO2_DIR)/final.def
	$(MAKE) --no-print-directory eco2-handoff eco-handoff
	@mkdir -p $(ECO2_DIR)/timing
	for run in $(ECO2_TIMING_RUNS); do \
		release=$${run%%_*}; rest=$${run#*_}; mode=$${rest%%_*}; corner=$${rest#*_}; \
		dir=$$([ $$release = 1.1 ] && echo $(ECO_DIR) || echo $(ECO2_DIR)); \
		ROUTED_DEF=$$dir/final.def READ_SPEF=$$dir/handoff/cwd_rx_$$corner.spef CORNER=$$corner \
		MODE_SDC=constraints/cwd_rx_$$mode.sdc ECO2_PINS=$(ECO2_DIR)/pins.txt \
		$(LAYPNR) -threads $(REPORT_THREADS) -no_splash -exit flow/eco2_timing.tcl \
		> $(ECO2_DIR)/timing/$$run.log 2>&1 || { grep FAIL $(ECO2_DIR)/timing/$$run.log; exit 1; }; \
	done
	tclsh scripts/eco2_timing_table.tcl $(ECO2_DIR)/timing > $@
	@cat $@

# Sign-off of 1.2
.PHONY: eco2-signoff-run eco2-signoff-record
eco2-signoff-run: eco2 $(ECO2_DIR)/design.json $(ECO2_DIR)/synth/cwd_rx.v
	signoff run signoff/cwd_rx_eco2.toml -j $(SIGNOFF_THREADS) --out $(ECO2_SIGNOFF_DIR) $(SIGNOFF_FLAGS) \
		> $(ECO2_DIR)/signoff.log 2>&1; status=$$?; tail -40 $(ECO2_DIR)/signoff.log; exit $$status
eco2-signoff-record:
	$(MAKE) --no-print-directory eco2-signoff-run SIGNOFF_FLAGS=--record

# Release 1.2 from a clean checkout: 1.0 and 1.1 rebuilt and checked
# against their released DEFs, then the change of 1.2, checked against its
# released DEF, its views, its sign-off, its timing check and our own checks
# on it. A failing sign-off does not stop the checks that follow it.
.PHONY: signoff-1.2 eco2-check
signoff-1.2:
	$(MAKE) --no-print-directory base-check
	$(MAKE) --no-print-directory eco1-check
	$(MAKE) --no-print-directory eco2-check
	$(MAKE) --no-print-directory eco2-handoff
	-$(MAKE) --no-print-directory eco2-signoff-run
	$(MAKE) --no-print-directory eco2-timing
	$(MAKE) --no-print-directory eco2-backend-checks
	$(MAKE) --no-print-directory eco2-check-views
	$(MAKE) --no-print-directory eco2-scan-sim
	@tail -1 $(ECO2_DIR)/signoff.log | grep -q "SIGNOFF PASS"

# The rebuilt 1.2 layout has to be the released one
eco2-check: $(ECO2_DIR)/final.def
	sha256sum -c eco/eco2_layout.sha256

# The connectivity check has to fail on a layout in which a pin that stays on
# a changed net has lost its via (the first Via1 of eco1_net_220).
.PHONY: eco2-wiring-bad
eco2-wiring-bad: $(ECO2_DIR)/spliced.def
	awk '/^    - eco1_net_220 /{net=1} net && /Via1_/ && !done {done=1; sub(/ *NEW Metal1 \( [0-9]+ [0-9]+ \) Via1_[A-Z]+/, "")} /;$$/{net=0} {print}' \
		$< > $(ECO2_DIR)/spliced_bad.def
	@if $(PYTHON_EXE) flow/eco2_wiring.py check $(ECO2_DIR)/spliced_bad.def $(ECO2_DIR)/wiring.txt \
		$(ECO2_DIR)/pins.txt $(PLATFORM_DIR)/lef/sg13g2_tech.lef > $(ECO2_DIR)/wiring_bad.log; then \
		echo "the connectivity check passed a net with a missing via"; exit 1; fi
	grep "FAIL: eco1_net_220" $(ECO2_DIR)/wiring_bad.log

# Spare-cell table of 1.2, with the cells that the change uses
eco2-handoff: doc/spare_table_1.2.rst
doc/spare_table_1.2.rst: $(ECO2_DIR)/final.def scripts/spare_table.tcl
	FINAL_ODB=$(ECO2_RESULTS)/6_final.odb SPARE_TABLE=$@ SPARE_TABLE_TARGET=eco2-handoff \
		$(LAYPNR) -exit scripts/spare_table.tcl > $(ECO2_DIR)/spare_table.log 2>&1 \
		|| (grep FAIL $(ECO2_DIR)/spare_table.log; exit 1)
	@grep "^spare table" $(ECO2_DIR)/spare_table.log
