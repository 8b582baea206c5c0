# Release 1.1: the DROPPED register as an ECO on the routed layout of 1.0
# The patched copy is synthesized with the same gatesyn script, and laypnr
# copies the changed cones into 1.0's final database, places and routes the
# new cells, repairs timing and writes the GDS in the flow variant eco1.
include flow/eco1.mk

ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_VARIANT := eco1
ECO_RESULTS := build/flow/orfs/results/ihp-sg13g2/cwd_rx/$(ECO_VARIANT)
ECO_LOGS := build/flow/orfs/logs/ihp-sg13g2/cwd_rx/$(ECO_VARIANT)
ECO_REPORTS := build/flow/orfs/reports/ihp-sg13g2/cwd_rx/$(ECO_VARIANT)
ECO_START := $(STAGE_RESULTS)/6_final.odb
ECO_SIGNOFF_DIR := $(ECO_DIR)/signoff
ECO_STAGE_ENV = $(foreach name,MIN_ROUTING_LAYER MAX_ROUTING_LAYER,$(name)=$(shell sed -n 's/^export $(name) = //p' flow/config.mk)) \
	ECO_DRC=$(ECO_DIR)/drc.rpt ECO_ANTENNAS=$(ECO_DIR)/antennas.rpt \
	ECO_ADDED=$(ECO_DIR)/added.txt ECO_ROUTED_ODB=$(ECO_DIR)/routed.odb \
	FUNC_SDC=constraints/cwd_rx_func.sdc SHIFT_SDC=constraints/cwd_rx_shift.sdc
run_eco = $(LAYPNR) -threads $(FLOW_THREADS) -exit $(1) > $(ECO_DIR)/$(2).log 2>&1 \
	|| (tail -30 $(ECO_DIR)/$(2).log; exit 1)

# Content sums
$(ECO_DIR)/sums/src.sum: FORCE $(RTL_FILES) tb/cwd_rx_tb.sv design.json $(ECO_PATCHES)
	$(content_sum)
$(ECO_DIR)/sums/synth.sum: FORCE $(ECO_DIR)/design.json tools/synth.tcl constraints/cwd_rx_func.sdc
	$(content_sum)
$(ECO_DIR)/sums/cones.sum: FORCE $(ECO_DIR)/synth/cwd_rx.v flow/eco1_cones.tcl flow/eco1.mk
	$(content_sum)
$(ECO_DIR)/sums/apply.sum: FORCE $(ROUTE_DIR)/final.def $(ECO_DIR)/cones.tcl flow/eco1_apply.tcl \
		flow/eco1_procs.tcl flow/scan_cells.tcl flow/layers.tcl $(BACKEND_SETTINGS) flow/eco1.mk \
		constraints/cwd_rx_func.sdc
	$(content_sum)
$(ECO_DIR)/sums/repair.sum: FORCE $(ECO_DIR)/apply.txt flow/eco1_repair.tcl $(BACKEND_SETTINGS) \
		flow/eco1.mk constraints/cwd_rx_func.sdc constraints/cwd_rx_shift.sdc
	$(content_sum)

# Patched copy of the sources
# The design file of the copy names the patched RTL and testbench, and the
# case files of the checkout.
.PHONY: eco-src
eco-src: $(ECO_DIR)/design.json
$(ECO_DIR)/design.json: $(ECO_DIR)/sums/src.sum
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb design.json $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; done
	sed -e 's|"rtl/|"$(ECO_SRC)/rtl/|' -e 's|"tb/|"$(ECO_SRC)/tb/|' $(ECO_SRC)/design.json > $@

# Synthesis of the copy, with the script of 1.0
.PHONY: eco-synth
eco-synth: $(ECO_DIR)/synth/cwd_rx.v
$(ECO_DIR)/synth/cwd_rx.v: $(ECO_DIR)/sums/synth.sum
	@mkdir -p $(dir $@)
	rm -rf $(ECO_DIR)/synth/stages
	$(GATESYN) tools/synth.tcl $(ECO_DIR)/synth $$(ls $(ECO_SRC)/rtl/*.sv | sort) > $(ECO_DIR)/synth/synth.log 2>&1 \
		|| (tail -20 $(ECO_DIR)/synth/synth.log; exit 1)

# Cones of the changed registers in the new netlist
$(ECO_DIR)/cones.tcl: $(ECO_DIR)/sums/cones.sum
	STAGE_LEFS="$(ALL_LEFS)" STAGE_LIBS="$(SLOW_LIBS)" STAGE_VERILOG=$(ECO_DIR)/synth/cwd_rx.v ECO_CONES_OUT=$@ \
		$(call run_eco,flow/eco1_cones.tcl,cones)
	@grep "^eco cones" $(ECO_DIR)/cones.log

# The change on 1.0's final database: cones, dead gates, spares, placement
# of the new cells and routing of the nets whose pins changed
.PHONY: eco-apply
eco-apply: $(ECO_DIR)/apply.txt
$(ECO_DIR)/apply.txt: $(ECO_DIR)/sums/apply.sum
	ECO_START_ODB=$(ECO_START) ECO_CONES=$(ECO_DIR)/cones.tcl ECO_REMOVED=$(ECO_DIR)/removed.txt \
		ECO_REROUTED=$(ECO_DIR)/rerouted.txt ECO_PLACED_ODB=$(ECO_DIR)/placed.odb $(ECO_STAGE_ENV) \
		$(call run_eco,flow/eco1_apply.tcl,apply)
	@grep -E "^eco|DRT-0199|ANT-0002" $(ECO_DIR)/apply.log | tail -12 | tee $@
	@sha256sum $(ECO_DIR)/routed.odb >> $@

# Timing repair on the routed database, then the flow's last stages and a
# GDS without a write date
.PHONY: eco eco-repair
eco-repair: $(ECO_DIR)/repair.txt
$(ECO_DIR)/repair.txt: $(ECO_DIR)/sums/repair.sum
	rm -rf $(ECO_RESULTS) $(ECO_LOGS) $(ECO_REPORTS)
	mkdir -p $(ECO_RESULTS)
	ECO_FINAL_ODB=$(ECO_RESULTS)/5_route.odb ECO_SPEF=$(ECO_DIR)/eco.spef $(ECO_STAGE_ENV) \
		$(call run_eco,flow/eco1_repair.tcl,repair)
	cp constraints/cwd_rx_func.sdc $(ECO_RESULTS)/5_route.sdc
	@grep -E "^eco|DRT-0199|RSZ-00" $(ECO_DIR)/repair.log | tee $@
	@sha256sum $(ECO_RESULTS)/5_route.odb >> $@

eco: $(ECO_DIR)/final.gds
$(ECO_DIR)/final.def $(ECO_DIR)/final.gds &: $(ECO_DIR)/repair.txt scripts/gds_nodate.py
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-finish do-gds > $(ECO_DIR)/finish.log 2>&1 \
		|| (tail -30 $(ECO_DIR)/finish.log; exit 1)
	cp $(ECO_RESULTS)/6_final.def $(ECO_DIR)/final.def
	$(PYTHON_EXE) scripts/gds_nodate.py $(ECO_RESULTS)/6_final.gds $(ECO_DIR)/final.gds

# The cells that the change removed, as the [frozen] table of its sign-off
.PHONY: eco-frozen
eco-frozen: $(ECO_DIR)/apply.txt
	tclsh scripts/eco_frozen.tcl $(ECO_DIR)/removed.txt signoff/cwd_rx_eco1.frozen.toml

# Hand-off views, own checks, the views check and the scan shift simulation
# of 1.1, by the rules of 1.0 on the layout of the change. The final DEF and
# GDS are taken as they stand (-o), so that the rules of 1.0's stages never
# run for them.
ECO_ON_LAYOUT := HANDOFF_DIR=$(ECO_DIR)/handoff HANDOFF_FINAL_DEF=$(ECO_DIR)/final.def \
	HANDOFF_FINAL_GDS=$(ECO_DIR)/final.gds VIEWS_DIR=views/1.1 VIEWS_CHECK_DIR=$(ECO_DIR)/views_check \
	ROUTE_DIR=$(ECO_DIR) SCAN_DIR=$(ECO_DIR)/scan NETLIST=$(ECO_DIR)/final.def \
	-o $(ECO_DIR)/final.def -o $(ECO_DIR)/final.gds
.PHONY: eco-handoff eco-views eco-check-views eco-backend-checks eco-scan-sim eco-routed-image
eco-handoff eco-views eco-check-views eco-backend-checks eco-scan-sim eco-routed-image: eco
	$(MAKE) --no-print-directory $(subst eco-,,$@) $(ECO_ON_LAYOUT)

# Sign-off of 1.1
.PHONY: eco-signoff-run eco-signoff-record
eco-signoff-run: eco $(ECO_DIR)/design.json
	signoff run signoff/cwd_rx_eco1.toml -j $(SIGNOFF_THREADS) --out $(ECO_SIGNOFF_DIR) $(SIGNOFF_FLAGS) \
		> $(ECO_DIR)/signoff.log 2>&1; status=$$?; tail -40 $(ECO_DIR)/signoff.log; exit $$status
eco-signoff-record:
	$(MAKE) --no-print-directory eco-signoff-run SIGNOFF_FLAGS=--record

# Release 1.1 from a clean checkout: release 1.0 to its GDS, checked
# against the released DEF, then the change, its views, its sign-off and our
# own checks on it. A failing sign-off does not stop the checks that follow it.
.PHONY: signoff-1.1 eco1-check
signoff-1.1:
	$(MAKE) --no-print-directory base-check
	$(MAKE) --no-print-directory eco1-check
	$(MAKE) --no-print-directory eco-handoff
	-$(MAKE) --no-print-directory eco-signoff-run
	$(MAKE) --no-print-directory eco-backend-checks
	$(MAKE) --no-print-directory eco-check-views
	$(MAKE) --no-print-directory eco-scan-sim
	@tail -1 $(ECO_DIR)/signoff.log | grep -q "SIGNOFF PASS"

# The rebuilt 1.1 layout has to be the released one
eco1-check: $(ECO_DIR)/final.def
	sha256sum -c eco/eco1_layout.sha256

# Spare-cell table of the integration notes, from the final database of 1.1
eco-handoff: doc/spare_table.rst
doc/spare_table.rst: $(ECO_DIR)/final.def scripts/spare_table.tcl
	FINAL_ODB=$(ECO_RESULTS)/6_final.odb SPARE_TABLE=$@ \
		$(LAYPNR) -exit scripts/spare_table.tcl > $(ECO_DIR)/spare_table.log 2>&1 \
		|| (grep FAIL $(ECO_DIR)/spare_table.log; exit 1)
	@grep "^spare table" $(ECO_DIR)/spare_table.log

# Testbench runs of 1.1 on the patched copy, in Poppy and in Verilator
ECO_BENCH := BENCH_DIR=$(ECO_DIR)/bench BENCH_TB=$(ECO_SRC)/tb/cwd_rx_tb.sv BENCH_DESIGN=$(ECO_DIR)/design.json
.PHONY: eco-bench eco-bench-verilator eco-bench-run
eco-bench eco-bench-verilator eco-bench-run: $(ECO_DIR)/design.json
	$(MAKE) --no-print-directory $(subst eco-,,$@) $(ECO_BENCH) BENCH_RTL="$$(ls $(ECO_SRC)/rtl/*.sv | sort | tr '\n' ' ')"

# The spare table has to fail on a layout without spares (1.0's).
.PHONY: spare-table-bad
spare-table-bad: $(ROUTE_DIR)/final.def
	@if FINAL_ODB=$(ECO_START) SPARE_TABLE=$(ECO_DIR)/spare_table_bad.rst \
		$(LAYPNR) -exit scripts/spare_table.tcl > $(ECO_DIR)/spare_table_bad.log 2>&1; then \
		echo "spare_table.tcl passed a layout without spares"; exit 1; fi
	@grep "^FAIL" $(ECO_DIR)/spare_table_bad.log
