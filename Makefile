# cwd_rx build
# Rules that name the synthesis, layout, simulation and equivalence tools
# stand in tools/*.mk.

.DEFAULT_GOAL := help
include $(sort $(wildcard tools/*.mk))
include mk/power.mk mk/release2.mk mk/model3.mk mk/model32.mk mk/formal.mk

.PHONY: help
help:
	@echo "make synth            synthesis netlist in build/flow/synth"
	@echo "make cell-count       cells by unit"
	@echo "make floorplan        outline, scan flops, pins, macros and power grid"
	@echo "make place            scan chains, placement and setup repair"
	@echo "make timing           placed timing in both modes"
	@echo "make equivalence      placed netlist against the RTL"
	@echo "make check-floorplan  floorplan and scan targets of the placed design"
	@echo "make early            early sign-off on the placed DEF"
	@echo "make placed-image     doc/images/placed.png"
	@echo "make ci-flow          all of the above that CI runs"
	@echo "make model            case files from the reference model"
	@echo "make bench            every testbench run on the RTL in the simulator"
	@echo "make bench-verilator  the same runs in Verilator, as the sign-off builds them"
	@echo "make bench-runs-bad   the run list reader on a design file without runs"
	@echo "make xcheck           four-state check of the control outputs"
	@echo "make scan-sim         scan shift simulation of the newest netlist"
	@echo "make cts | grt | route | eco | final   clock tree to GDS in build/route"
	@echo "make final-timing     routed timing in both modes at both corners"
	@echo "make backend-checks   clock, layout, pin and TopMetal2 checks of the final layout"
	@echo "make routed-image     doc/images/routed.png"
	@echo "make handoff          GDS, LEF, Liberty, netlist, SPEF and SDC in build/handoff, views/"
	@echo "make check-views      the timing models against the block, and the SPEF corners"
	@echo "make views-checks-bad the view checks on their bad inputs"
	@echo "make grid-current     current density of the power grid at the workload's power"
	@echo "make grid-feeds       static drop with the straps fed at fewer points"
	@echo "make grid-current-bad the grid current check with limits it must fail"
	@echo "make worst-paths      worst setup and hold paths of the final layout, runs/worst-paths.txt"
	@echo "make worst-paths-bad  the worst-path report on constraints without clocks"
	@echo "make signoff-1.0      release 1.0: every stage, its sign-off and our own checks"
	@echo "make eco-src          release 1.1 sources: the patches of eco/ applied to a copy"
	@echo "make eco-synth | eco-apply | eco-repair | eco   the 1.1 change on 1.0's routed database"
	@echo "make eco-bench        every testbench run of 1.1 in the simulator"
	@echo "make eco-proof        proof of the dropped-sample count (eco-proof-bad: its bad input)"
	@echo "make eco-handoff      hand-off views of 1.1 in build/eco/handoff (eco-views: views/1.1)"
	@echo "make eco-frozen       the frozen table of the 1.1 sign-off from the removed cells"
	@echo "make signoff-1.1      release 1.1: 1.0 and the 1.1 change, its sign-off and our own checks"
	@echo "make eco2-src         release 1.2 sources: the patches of 1.1 and 1.2 applied to a copy"
	@echo "make eco2-apply | eco2-route | eco2   the 1.2 change on 1.1's routed database, metal only"
	@echo "make eco2-wiring-bad  the wiring connectivity check on a layout with a via taken out"
	@echo "make eco2-timing      slack through the changed nets on 1.1 and 1.2, build/eco2/timing.txt"
	@echo "make eco2-bench | eco2-bench-verilator   every testbench run of 1.2"
	@echo "make eco2-bench-bad   the new 1.2 runs on their bad inputs"
	@echo "make eco2-saturation  DROPPED through 65,536 drops in one read (about half an hour)"
	@echo "make eco2-handoff     hand-off views of 1.2 in build/eco2/handoff (eco2-views: views/1.2)"
	@echo "make eco2-reports     worst paths and grid current of 1.2 in runs/"
	@echo "make eco2-image       doc/images/eco2_change.png, the new nets of 1.2"
	@echo "make signoff-1.2      release 1.2: 1.0 and 1.1 rebuilt and checked, then the 1.2 change, its sign-off and our own checks"
	@echo "make eco2-check       the rebuilt 1.2 final DEF against the released one"
	@echo "make r2-outline-reference | r2-outline-reference-check   release2/outline_1.2.txt from 1.2's DEF, and its check"
	@echo "make r2-power-workload | r2-power-frozen | r2-grid-current-activity   own power and grid reports of 2.0"
	@echo "make r2-lef-compare   the 2.0 LEF against 1.2's: size and pins equal, antenna figures and obstructions counted"
	@echo "make r2-lef-compare-bad  that comparison on a LEF with one pin moved"
	@echo "make r2-worst-paths   worst setup and hold paths of the routed 2.0 layout, runs/worst-paths-2.0.txt"
	@echo "make r2-gate-bad      the 25 enable mutants of 2.0, each caught by a run"
	@echo "make signoff-2.0      1.0, 1.1 and 1.2 rebuilt and checked, then 2.0, its sign-off and our own checks"
	@echo "make signoff          1.0 to 3.1 rebuilt and checked, then 3.2, its sign-off and our own checks"
	@echo "make signoff-3.1      1.0 to 3.0 rebuilt and checked, then 3.1, its sign-off and our own checks"
	@echo "make r32-src | r32-synth | r32-floorplan | r32-place   release 3.2 in build/release32, 3.1's outline"
	@echo "make r32-cts | r32-grt | r32-route | r32-eco | r32-final   clock tree to GDS in build/release32/route"
	@echo "make r32-final-timing | r32-backend-checks | r32-scan-sim | r32-check-views   checks of the routed 3.2 layout"
	@echo "make r32-handoff      hand-off views of 3.2 in build/release32/handoff (r32-views: views/3.2)"
	@echo "make r32-signoff-run  sign-off of 3.2 (SIGNOFF_FLAGS passed on)"
	@echo "make r32-bench | r32-bench-verilator | r32-xcheck   the design's testbench and four-state check on 3.2"
	@echo "make r32-worst-paths | r32-routed-image | r32-ready-arrival | r32-cell-classes   reports of the 3.2 layout"
	@echo "make r32-power-workload | r32-power-frozen | r32-grid-current-activity   own power and grid reports of 3.2"
	@echo "make r32-reset-ready | r32-reset-ready-bad   delay from the reset ports to cmd_ready on the 3.2 layout"
	@echo "make r32-command-bench | r32-command-bench-old   command path testbench on the 3.2 RTL, and its failure on 3.1's"
	@echo "make ci-flow-32       flow of 3.2 through placement with its checks"
	@echo "make signoff-3.0      1.0 to 2.0 rebuilt and checked, then 3.0, its sign-off and our own checks"
	@echo "make r31-src | r31-synth | r31-floorplan | r31-place   release 3.1 in build/release31, the compact outline"
	@echo "make r31-cts | r31-grt | r31-route | r31-eco | r31-final   clock tree to GDS in build/release31/route"
	@echo "make r31-final-timing | r31-backend-checks | r31-scan-sim | r31-check-views   checks of the routed 3.1 layout"
	@echo "make r31-handoff      hand-off views of 3.1 in build/release31/handoff (r31-views: views/3.1)"
	@echo "make r31-signoff-run  sign-off of 3.1 (SIGNOFF_FLAGS passed on)"
	@echo "make r31-worst-paths | r31-routed-image | r31-ready-arrival   worst paths, picture and out_ready arrival of 3.1"
	@echo "make r31-power-workload | r31-power-frozen | r31-grid-current-activity   own power and grid reports of 3.1"
	@echo "make r31-cell-classes | r3-cell-classes | cell-classes-bad   standard-cell area by class of 3.1 and 3.0"
	@echo "make ci-flow-31       the flow through placement of 3.1 with its floorplan check and early sign-off"
	@echo "make r31-layout-check | r31-layout-check-bad   the rebuilt 3.1 final DEF against release31/layout.sha256"
	@echo "make r2-layout-check  the rebuilt 2.0 final DEF against the released one (r2-layout-check-bad: on 1.2's)"
	@echo "make r3-src | r3-synth | r3-floorplan | r3-place   release 3.0 in build/release3, outline and pins held to 2.0"
	@echo "make r3-cts | r3-grt | r3-route | r3-eco | r3-final   clock tree to GDS in build/release3/route"
	@echo "make r3-final-timing | r3-backend-checks | r3-scan-sim | r3-check-views   checks of the routed 3.0 layout"
	@echo "make r3-handoff       hand-off views of 3.0 in build/release3/handoff (r3-views: views/3.0)"
	@echo "make r3-signoff-run   sign-off of 3.0 (SIGNOFF_FLAGS passed on)"
	@echo "make r3-worst-paths | r3-routed-image | r3-lef-compare   worst paths, picture and LEF against 2.0's"
	@echo "make r3-power-workload | r3-power-frozen | r3-grid-current-activity   own power and grid reports of 3.0"
	@echo "make r3-bench | r3-bench-verilator | r3-xcheck   the 3.0 testbench runs at 6.25 ns and four-state check"
	@echo "make r3-gate-bad      the enable mutants of 3.0, each caught by a run"
	@echo "make r3-waiting-bad   three mutants of 3.0, each caught by the run waiting of 3.0.1"
	@echo "make formal-hb-result | formal-hb-result-bad   proof that a stage-5 half-band result is never held without the gate's result-valid term"
	@echo "make r3-extra-bench | r3-extra-bench-verilator | r3-extra-bench-bad   our block testbench of 3.0"
	@echo "make r3-ready-arrival | r3-ready-arrival-bad   clock arrival at the out_ready registers of the routed 3.0 layout"
	@echo "make r3-layout-check | r3-layout-check-bad   the rebuilt 3.0 final DEF against release3/layout.sha256"
	@echo "make ci-function-3 | ci-flow-3   the sign-off's function checks and the flow through placement of 3.0"
	@echo "make model3 | model3-check | model3-check-bad   the 3.0 case files, both depths against the committed files"
	@echo "make model32 | model32-check | model32-check-bad   the 3.2 cases dc_limit and dc_limit_q against the committed files"
	@echo "make r32-dc-bench | r32-dc-bench-old   extra bench tests dc_limit and dc_limit_q on the 3.2 RTL, and their failure on 3.1's"
	@echo "make output-bench | output-bench-2.0 | output-bench-bad | output-bench-bad-3.0   output stage testbench"
	@echo "make r2-src           release 2.0 sources: release2/rtl and the 1.2 testbench with release2/tb.patch"
	@echo "make r2-synth | r2-floorplan | r2-place   release 2.0 in build/release2, outline and pins held to 1.2"
	@echo "make r2-timing | r2-equivalence | r2-check-floorplan | r2-early   checks of the placed 2.0 layout"
	@echo "make r2-cts | r2-grt | r2-route | r2-eco | r2-final   clock tree to GDS in build/release2/route"
	@echo "make r2-final-timing | r2-backend-checks | r2-scan-sim   checks of the routed 2.0 layout"
	@echo "make r2-handoff       hand-off views of 2.0 in build/release2/handoff (r2-views: views/2.0)"
	@echo "make r2-check-views   the 2.0 timing models against the block, and the SPEF corners"
	@echo "make r2-routed-image  doc/images/routed_2.0.png"
	@echo "make r2-signoff-run   sign-off of 2.0 (SIGNOFF_FLAGS passed on)"
	@echo "make r2-pins-check-bad | r2-place-checks-bad   the 2.0 outline and placement checks on their bad inputs"
	@echo "make power-workload   own power report of a layout from the workload run on its netlist (DEF, SPEF)"
	@echo "make power-frozen     own power report with the enable low, from a window of the kbounds run"
	@echo "make grid-current-activity  grid current and drop from the workload's own activity"
	@echo "make power-report-bad | power-frozen-bad | grid-current-activity-bad   those reports on their bad inputs"
	@echo "make r2-bench | r2-bench-verilator | r2-xcheck   the 2.0 testbench runs and four-state check"
	@echo "make power-breakdown  power of a signed-off layout by class and unit (POWER_SIGNOFF, POWER_NETLIST)"
	@echo "make load-rates       clock and load rate of every register group on the workload"
	@echo "make power-breakdown-bad  the breakdown on an instance table cut short"
	@echo "make releases-check   function checks and bad inputs of the earlier releases 3.0, 2.0, 1.2, 1.1 and 1.0"
	@echo "make ci               the continuous-integration checks of the head release, 3.1"

# Early sign-off of the constraints on the placed design
.PHONY: early
early: $(FLOW_DIR)/place.def
	signoff run signoff/cwd_rx.toml --early $<

# Picture of the release 1.2 change, which runs in the GUI build because
# selection needs it
.PHONY: eco2-image
eco2-image: doc/images/eco2_change.png
doc/images/eco2_change.png: build/eco2/final.def scripts/eco2_image.tcl
	FINAL_DEF=$< IMAGE=$@ QT_QPA_PLATFORM=offscreen openroad -gui scripts/eco2_image.tcl > build/eco2/image.log 2>&1
	@test -s $@

# Picture
.PHONY: placed-image
placed-image: doc/images/placed.png
doc/images/placed.png: $(FLOW_DIR)/place.def scripts/placed_image.tcl
	@mkdir -p $(dir $@)
	PLACED_DEF=$< IMAGE=$@ QT_QPA_PLATFORM=offscreen openroad -exit scripts/placed_image.tcl > $(FLOW_DIR)/placed_image.log 2>&1

# Continuous integration through placement
.PHONY: ci-flow
ci-flow: synth place timing check-floorplan check-floorplan-bad equivalence early

# Reference model and case files
.PHONY: model model-check
model:
	python3 model/gen_cases.py
	python3 model/test_model.py

model-check:
	python3 model/test_model.py

# Function checks of the sign-off: lock, design, bench, coverage, mutants,
# for release 1.0 and for the patched sources of 1.1 and 1.2 (ci-function-2,
# for 2.0, stands in tools/release2_bench.mk)
.PHONY: ci-function ci-function-eco ci-function-eco2 ci-proof
ci-function:
	signoff run signoff/cwd_rx.toml --only lock,design,bench,coverage,mutants -j 8 --out build/ci/function

ci-function-eco: eco-src
	signoff run signoff/cwd_rx_eco1.toml --only lock,design,bench,coverage,mutants -j 8 --out build/ci/function_eco

ci-function-eco2: eco2-src
	signoff run signoff/cwd_rx_eco2.toml --only lock,design,bench,coverage,mutants -j 8 --out build/ci/function_eco2

ci-proof:
	$(MAKE) --no-print-directory eco-proof
	$(MAKE) --no-print-directory eco-proof-bad

# Flow of the head release through placement, with its checks
.PHONY: ci-flow-2
ci-flow-2: r2-synth r2-place r2-timing r2-check-floorplan r2-check-floorplan-bad r2-pins-check-bad \
	r2-place-checks-bad r2-equivalence r2-early

# Continuous integration of the head release, 3.2
# The sign-off's function checks, whose mutant check takes most of the
# time, run beside the other steps, which run one after another. The
# sources are copied first, so that the two never write them at once. Each
# step stops make when it fails, so the last line is reached only when all
# fourteen have passed. The clock gates of 3.2 are 3.0's, so the enable
# mutants and the mutants of the run waiting are those of 3.0. The bench,
# the four-state check, the tests of the repairs with their runs on 3.1's
# RTL, and the flow through placement are 3.2's. Releases 3.1 and 3.0, 2.0
# and the frozen releases 1.0, 1.1 and 1.2 are checked by make
# releases-check at each release.
.PHONY: ci ci-checks ci-steps
ci:
	$(MAKE) --no-print-directory model-check
	$(MAKE) --no-print-directory model3-check
	$(MAKE) --no-print-directory model32-check
	$(MAKE) --no-print-directory r32-src
	$(MAKE) --no-print-directory -j2 ci-checks ci-steps
	@echo "ci: 14 passed, 0 failed"

# The sign-off is called here and not through a make target with its own
# copy of the sources, which would race with that of the steps beside it.
ci-checks:
	signoff run signoff/cwd_rx_160_repair.toml --only lock,design,bench,coverage,mutants -j 8 --out build/ci/function_32

# The steps run with their own job count: with the two parallel jobs of ci
# the flow's stages would start side by side.
ci-steps:
	$(MAKE) --no-print-directory -j4 r3-gate-bad
	$(MAKE) --no-print-directory -j3 r3-waiting-bad
	$(MAKE) --no-print-directory -j1 formal-hb-result formal-hb-result-bad
	$(MAKE) --no-print-directory -j1 r32-bench
	$(MAKE) --no-print-directory -j1 r32-dc-bench r32-dc-bench-old
	$(MAKE) --no-print-directory -j1 r32-command-bench r32-command-bench-old
	$(MAKE) --no-print-directory -j1 output-bench
	$(MAKE) --no-print-directory -j1 bench-runs-bad
	$(MAKE) --no-print-directory -j1 r32-xcheck
	$(MAKE) --no-print-directory -j1 ci-flow-32

# The earlier releases: the flow through placement of 3.1, the function
# checks, bench and four-state check of 3.0 and 3.1, whose RTL is the same,
# the flow through placement of 3.0, the function checks, enable mutants,
# bench, output stage testbench, four-state check and flow through
# placement of 2.0, the function checks of 1.0, 1.1 and 1.2, the proof of
# the 1.1 count, the bad inputs of 1.2, and the bench, four-state check and
# flow through placement of 1.0
.PHONY: releases-check
releases-check:
	$(MAKE) --no-print-directory r31-src
	$(MAKE) --no-print-directory ci-flow-31
	signoff run signoff/cwd_rx_160_compact.toml --only lock,design,bench,coverage,mutants -j 8 --out build/ci/function_31
	$(MAKE) --no-print-directory r3-bench
	$(MAKE) --no-print-directory r3-xcheck
	$(MAKE) --no-print-directory ci-flow-3
	$(MAKE) --no-print-directory ci-function-2
	$(MAKE) --no-print-directory -j6 r2-gate-bad
	$(MAKE) --no-print-directory r2-bench
	$(MAKE) --no-print-directory output-bench-2.0
	$(MAKE) --no-print-directory r2-xcheck
	$(MAKE) --no-print-directory ci-flow-2
	$(MAKE) --no-print-directory ci-function
	$(MAKE) --no-print-directory ci-function-eco
	$(MAKE) --no-print-directory ci-function-eco2
	$(MAKE) --no-print-directory ci-proof
	$(MAKE) --no-print-directory -j4 eco2-bench-bad
	$(MAKE) --no-print-directory bench
	$(MAKE) --no-print-directory xcheck
	$(MAKE) --no-print-directory ci-flow
	@echo "releases-check: 19 passed, 0 failed"

# Proof of the dropped-sample count of release 1.1 on the patched output
# stage: it saturates at 0xFFFF, adds exactly one for each drop, and a read
# or a reset sets it as the specification says. The bad input is a copy
# whose count wraps to 0, which must fail on the saturation assertion.
ECO_PROOF_DIR := build/eco/proof
.PHONY: eco-proof-sources eco-proof eco-proof-bad
eco-proof-sources:
	rm -rf $(ECO_PROOF_DIR)
	mkdir -p $(ECO_PROOF_DIR)/src/good
	cp -r rtl $(ECO_PROOF_DIR)/src/good/
	patch -s -p1 -d $(ECO_PROOF_DIR)/src/good < eco/rtl.patch
	cp -r $(ECO_PROOF_DIR)/src/good $(ECO_PROOF_DIR)/src/wrap
	patch -s -p1 -d $(ECO_PROOF_DIR)/src/wrap < eco/proof/wrap.patch

eco-proof: eco-proof-sources
	sby -f -d $(ECO_PROOF_DIR)/prove eco/proof/dropped_saturation.sby prove > $(ECO_PROOF_DIR)/prove.log 2>&1 \
		|| (tail -20 $(ECO_PROOF_DIR)/prove.log; exit 1)
	@grep -E "DONE \(PASS" $(ECO_PROOF_DIR)/prove.log

eco-proof-bad: eco-proof-sources
	@sby -f -d $(ECO_PROOF_DIR)/wrap eco/proof/dropped_saturation.sby wrap > $(ECO_PROOF_DIR)/wrap.log 2>&1; \
		status=$$?; if [ $$status -ne 2 ]; then echo "the proof of a wrapping count ended with $$status, not 2"; exit 1; fi
	@grep "failed assertion dropped_props.saturation" $(ECO_PROOF_DIR)/wrap.log | head -1

# The release check has to fail on another layout's final DEF.
.PHONY: base-check-bad
base-check-bad: build/eco/final.def
	@sed 's|build/route/final.def|build/eco/final.def|' eco/base_layout.sha256 > build/eco/base_bad.sha256
	@if sha256sum --quiet -c build/eco/base_bad.sha256 2>/dev/null; then \
		echo "base-check passed a layout that is not release 1.0"; exit 1; fi
	@echo "base-check fails on build/eco/final.def, as it must"
