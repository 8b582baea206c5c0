# Clock tree, routing, GDS and sign-off of cwd_rx
# laypnr runs the OpenROAD-flow-scripts stages from 3_place.odb on, and the
# stage scripts in flow/. The later stages run in a flow variant of their
# own, which starts from a copy of the placed database, so that a new
# floorplan of the base variant never removes a routed layout under way.
# This file is read before tools/flow.mk, so paths that targets need are
# spelled out here.

# The stage settings are read here too, for the scripts that run outside
# the flow's own make.
PROJECT_DIR ?= $(CURDIR)
include flow/backend.mk

# Constraints by mode
# A speed grade of its own gives its functional constraints as FUNC_SDC.
FUNC_SDC := constraints/cwd_rx_func.sdc
MODE_SHIFT_SDC := constraints/cwd_rx_shift.sdc
mode_sdc = $(if $(filter func,$(1)),$(FUNC_SDC),$(MODE_SHIFT_SDC))

ROUTE_DIR := build/route
PLACE_DEF := build/flow/place.def
PLACE_RESULTS := build/flow/orfs/results/ihp-sg13g2/cwd_rx/base
BACKEND_VARIANT := route
STAGE_RESULTS := build/flow/orfs/results/ihp-sg13g2/cwd_rx/$(BACKEND_VARIANT)
STAGE_LOGS := build/flow/orfs/logs/ihp-sg13g2/cwd_rx/$(BACKEND_VARIANT)
STAGE_REPORTS := build/flow/orfs/reports/ihp-sg13g2/cwd_rx/$(BACKEND_VARIANT)
SIGNOFF_DIR := $(ROUTE_DIR)/signoff
SIGNOFF_THREADS := 8
BACKEND_SETTINGS := flow/config.mk flow/backend.mk
MODES := func shift

# Stage scripts in the flow's own session, and in a session of our own
run_stage = $(ORFS) FLOW_VARIANT=$(BACKEND_VARIANT) $(1) > $(ROUTE_DIR)/$(2).log 2>&1 || (tail -30 $(ROUTE_DIR)/$(2).log; exit 1)
run_laypnr = $(LAYPNR) -threads $(FLOW_THREADS) -exit $(1) > $(ROUTE_DIR)/$(2).log 2>&1 \
	|| (tail -30 $(ROUTE_DIR)/$(2).log; exit 1)

# Content sums
$(ROUTE_DIR)/sums/cts.sum: FORCE $(PLACE_DEF) $(BACKEND_SETTINGS) flow/cts_prepare.tcl flow/cts_repair.tcl flow/ready_skew.tcl \
		$(FUNC_SDC) $(MODE_SHIFT_SDC)
	$(content_sum)
$(ROUTE_DIR)/sums/grt.sum: FORCE $(ROUTE_DIR)/cts.def $(BACKEND_SETTINGS) flow/layers.tcl flow/route_repair.tcl \
		flow/port_diodes.tcl
	$(content_sum)
$(ROUTE_DIR)/sums/route.sum: FORCE $(ROUTE_DIR)/grt.txt $(BACKEND_SETTINGS)
	$(content_sum)
$(ROUTE_DIR)/sums/eco.sum: FORCE $(ROUTE_DIR)/route.txt $(BACKEND_SETTINGS) flow/eco.tcl \
		$(FUNC_SDC) $(MODE_SHIFT_SDC)
	$(content_sum)

# Clock tree
.PHONY: cts
cts: $(ROUTE_DIR)/cts.def
# A new tree removes the later databases, so the later stages' sums go too,
# even when the tree's DEF comes out the same.
$(ROUTE_DIR)/cts.def: $(ROUTE_DIR)/sums/cts.sum
	rm -rf $(STAGE_RESULTS) $(STAGE_LOGS) $(STAGE_REPORTS)
	rm -f $(ROUTE_DIR)/sums/grt.sum $(ROUTE_DIR)/sums/route.sum $(ROUTE_DIR)/sums/eco.sum
	mkdir -p $(STAGE_RESULTS) $(ROUTE_DIR)
	cp $(PLACE_RESULTS)/3_place.odb $(PLACE_RESULTS)/3_place.sdc $(STAGE_RESULTS)/
	$(call run_stage,do-cts,cts)
	STAGE_ODB=$(STAGE_RESULTS)/4_cts.odb STAGE_DEF=$@ $(LAYPNR) -exit flow/write_def.tcl > $(ROUTE_DIR)/cts_def.log 2>&1
	@grep -E "FLW-004[0-9]|^(worst slack|tns)" $(ROUTE_DIR)/cts.log || true

# Global route, judged before detailed routing
.PHONY: grt
grt: $(ROUTE_DIR)/grt.txt
$(ROUTE_DIR)/grt.txt: $(ROUTE_DIR)/sums/grt.sum
	$(call run_stage,do-5_1_grt,grt)
	@grep -E "GRT-9010|GRT-9011|GRT-0018|ANT-000|GRT-0015" $(ROUTE_DIR)/grt.log | tail -6 | tee $@
	@grep -E "^(worst slack|tns)" $(STAGE_REPORTS)/5_global_route.rpt | tee -a $@
	@sha256sum $(STAGE_RESULTS)/5_1_grt.odb >> $@

# Detailed route and fill
.PHONY: route
route: $(ROUTE_DIR)/route.txt
$(ROUTE_DIR)/route.txt: $(ROUTE_DIR)/sums/route.sum
	$(call run_stage,do-5_2_route do-5_3_fillcell,route)
	@grep -E "DRT-0199" $(ROUTE_DIR)/route.log | tail -1 | tee $@
	@grep -E "^Total wire length =|ANT-000" $(ROUTE_DIR)/route.log | tail -3 | tee -a $@
	@sha256sum $(STAGE_RESULTS)/5_3_fillcell.odb >> $@

# Last repairs on the routed database
.PHONY: eco
eco: $(ROUTE_DIR)/eco.txt
$(ROUTE_DIR)/eco.txt: $(ROUTE_DIR)/sums/eco.sum
	STAGE_ODB=$(STAGE_RESULTS)/5_3_fillcell.odb ECO_ODB=$(STAGE_RESULTS)/5_route.odb \
		ECO_DRC=$(ROUTE_DIR)/eco_drc.rpt ECO_SPEF=$(ROUTE_DIR)/eco.spef $(call run_laypnr,flow/eco.tcl,eco)
	$(call run_stage,do-5_route.sdc,eco_sdc)
	@grep -E "^(eco|worst|tns)" $(ROUTE_DIR)/eco.log | tee $@
	@sha256sum $(STAGE_RESULTS)/5_route.odb >> $@

# GDS and final DEF
.PHONY: final
final: $(ROUTE_DIR)/final.gds
$(ROUTE_DIR)/final.def $(ROUTE_DIR)/final.gds &: $(ROUTE_DIR)/eco.txt
	$(call run_stage,do-finish,finish)
	$(call run_stage,do-gds,gds)
	cp $(STAGE_RESULTS)/6_final.def $(ROUTE_DIR)/final.def
	$(FINAL_GDS_COPY) $(STAGE_RESULTS)/6_final.gds $(ROUTE_DIR)/final.gds

# Final timing with extracted parasitics, both corners, each mode
.PHONY: final-timing
final-timing: $(foreach mode,$(MODES),$(ROUTE_DIR)/timing_final_$(mode).txt)
$(ROUTE_DIR)/timing_final_%.txt: $(ROUTE_DIR)/final.def $(FUNC_SDC) $(MODE_SHIFT_SDC) flow/route_report.tcl
	STAGE_ODB=$(STAGE_RESULTS)/6_final.odb MODE_SDC=$(call mode_sdc,$*) PARASITICS=extracted \
		$(LAYPNR) -threads $(FLOW_THREADS) -exit flow/route_report.tcl > $@.log 2>&1
	@grep -v "^read " $@.log > $@
	@grep -E "^worst" $@ | sed 's/^/$*: /'

# Picture of the routed layout
.PHONY: routed-image
routed-image: doc/images/routed.png
doc/images/routed.png: $(ROUTE_DIR)/final.def scripts/placed_image.tcl
	@mkdir -p $(dir $@)
	PLACED_DEF=$< IMAGE=$@ QT_QPA_PLATFORM=offscreen openroad -exit scripts/placed_image.tcl > $(ROUTE_DIR)/routed_image.log 2>&1

# Sign-off
# The sign-off command runs alone. It takes about 35 minutes on 8 cores at
# this size, most of it in the kit's extra DRC rules.
.PHONY: signoff-run
signoff-run: $(ROUTE_DIR)/final.gds $(ROUTE_DIR)/final.def build/flow/synth/cwd_rx.v
	signoff run signoff/cwd_rx.toml -j $(SIGNOFF_THREADS) --out $(SIGNOFF_DIR) $(SIGNOFF_FLAGS) > $(ROUTE_DIR)/signoff.log 2>&1; \
		status=$$?; tail -40 $(ROUTE_DIR)/signoff.log; exit $$status

# After a change that moves the main figures, this run writes them to
# runs/signoff.csv for the next runs to be compared with.
.PHONY: signoff-record
signoff-record:
	$(MAKE) --no-print-directory signoff-run SIGNOFF_FLAGS=--record

# Release 1.0 from a clean checkout: every stage to the GDS, a check that
# the final DEF is the released one, the hand-off views that the sign-off
# compares with the committed ones, the sign-off command, then our own
# checks, the grid and path reports and the scan shift simulation. A failing
# sign-off does not stop the own checks.
.PHONY: signoff-1.0 base-check
base-check: $(ROUTE_DIR)/final.def
	sha256sum -c eco/base_layout.sha256

signoff-1.0: final-timing base-check
	$(MAKE) --no-print-directory handoff
	-$(MAKE) --no-print-directory signoff-run
	$(MAKE) --no-print-directory backend-checks
	$(MAKE) --no-print-directory check-views
	$(MAKE) --no-print-directory grid-current worst-paths
	$(MAKE) --no-print-directory scan-sim NETLIST=$(ROUTE_DIR)/final.def
	@tail -1 $(ROUTE_DIR)/signoff.log | grep -q "SIGNOFF PASS"
