# Release 3.0: the 160 MHz speed grade, a new layout of the whole block from
# release3/rtl with the outline, pins and pin order of release 2.0
# As for 2.0, the rules of 1.0 build it in a second make, which gets the
# folders, the RTL, the gatesyn script, the layout settings and the
# functional constraints of 3.0 on its command line. gatesyn synthesizes
# with tools/synth3.tcl, laypnr runs the flow with release3/config.mk, and
# the sign-off reads signoff/cwd_rx_160.toml.

R3_DIR := build/release3
R3_SRC := $(R3_DIR)/src
R3_ROUTE := $(R3_DIR)/route
R3_RESULTS := $(R3_DIR)/orfs/results/ihp-sg13g2/cwd_rx
R3_LOGS := $(R3_DIR)/orfs/logs/ihp-sg13g2/cwd_rx
R3_REPORTS := $(R3_DIR)/orfs/reports/ihp-sg13g2/cwd_rx
R3_START_DEF := build/release2/route/final.def
R3_DESIGN := design.json
R3_TB := $(sort $(wildcard tb/*.sv))
R3_FUNC_SDC := constraints/cwd_rx_160_func.sdc
R3_PERIOD := 6.25
# The bench's time as the sign-off measured it: 89 and 91 s for the eleven
# runs of 3.0, and 92 s for the twelve of 3.0.1 (run waiting-1), rounded
# up. The three runs that fill 512 samples take 81 s of it.
R3_BENCH_SECONDS := 95

# Sources
# R3_RTL_DIR=release2/rtl runs the flow on 2.0's RTL, whose buffer is one
# macro, so it also sets one output bank unless R3_OUTPUT_BANKS says
# otherwise.
R3_RTL_DIR ?= release3/rtl
R3_RTL := $(sort $(wildcard $(R3_RTL_DIR)/*.sv))
R3_OUTPUT_BANKS ?= $(if $(filter release2/rtl,$(R3_RTL_DIR)),1,2)

# The bench of 3.0 is that of 2.0 with release3/tb.patch, and 3.0.1 adds
# the run of release3/tb2.patch. It reads the case files of
# tests/cases/release3 beside the others of tests/cases.
comma := ,
R3_TB_PATCHES := eco/tb.patch eco/tb2.patch release2/tb.patch $(wildcard release3/tb.patch release3/tb2.patch)
R3_BENCH_DATA := "tests/cases"

# Inputs of the stages that differ from 1.0, as for 2.0
R3_FLOORPLAN_INPUTS := release3/config.mk release2/config.mk flow/config.mk flow/revision_keep.tcl \
	flow/revision_cone.tcl flow/tracks.tcl flow/layers.tcl flow/scan_cells.tcl flow/scan_replace.tcl flow/pins.tcl \
	flow/pins_afe.txt flow/pins_uplink.txt flow/macros.tcl flow/pdn.tcl $(R3_DIR)/sums/settings.txt
R3_PLACE_INPUTS := $(R3_DIR)/outline.txt flow/scan_stitch.tcl flow/spares.tcl flow/place_repair.tcl \
	flow/revision_ties.tcl flow/revision_cone.tcl

# The floorplan check finds the two banks by the names of release3/config.mk.
# Its utilization target is 3.0's own (specification, Release 3.0, Floorplan).
R3_CHECK_SETTINGS := FLOORPLAN_UTILIZATION=61 $(if $(filter 2,$(R3_OUTPUT_BANKS)),MACRO_OUTPUT_BUFFER=u_output.u_buffer_0.* \
	MACRO_OUTPUT_BUFFER_1=u_output.u_buffer_1.* MACRO_OUTPUT_BANK_CHANNEL=80)

# The routed repairs run in this make, so they take the hold guard of
# release3/config.mk from here.
R3_ECO_HOLD_GUARD := $(shell sed -n 's/^export ECO_HOLD_GUARD = //p' release3/config.mk)

# The layout check starts from 3.0's own utilization, 61%, with the same
# 11 points for the tree and repairs as 1.0 (53 to 64%).
# The clock insertion bound of 3.0 is 1.65 ns (specification, Release 3.0,
# Clock tree). CLOCK_TREE_SDC is also set in release3/config.mk, but the
# routed repairs read it from this make's environment.
R3_LAYOUT := FLOW_DIR=$(R3_DIR) RTL_FILES="$(R3_RTL)" \
	SYNTHESIS_SCRIPTS="tools/synth3.tcl tools/synth2.tcl tools/synth.tcl" \
	LAYOUT_CONFIG=release3/config.mk FLOORPLAN_INPUTS="$(R3_FLOORPLAN_INPUTS)" \
	PLACE_INPUTS="$(R3_PLACE_INPUTS)" REVISION_TIES=$(REVISION_TIES) OUTPUT_BANKS=$(R3_OUTPUT_BANKS) \
	FUNC_SDC=$(R3_FUNC_SDC) CLOCK_TREE_SDC=$(CURDIR)/$(R3_FUNC_SDC) \
	FLOORPLAN_CHECK_SETTINGS="$(R3_CHECK_SETTINGS)" \
	ROUTE_DIR=$(R3_ROUTE) PLACE_DEF=$(R3_DIR)/place.def PLACE_RESULTS=$(R3_RESULTS)/base \
	STAGE_RESULTS=$(R3_RESULTS)/route STAGE_LOGS=$(R3_LOGS)/route STAGE_REPORTS=$(R3_REPORTS)/route \
	BACKEND_SETTINGS="release3/config.mk release2/config.mk $(BACKEND_SETTINGS)" \
	FINAL_GDS_COPY="$(PYTHON_EXE) scripts/gds_nodate.py" \
	CLOCK_LIMITS="CLOCK_SKEW_LIMIT=0.30 CLOCK_INSERTION_LIMIT=1.65 PORT_SPREAD_LIMIT=0.30" \
	FLOORPLAN_VALUES="FLOORPLAN_ASPECT=2 FLOORPLAN_UTILIZATION=61" FINAL_UTILIZATION_MAX=72 \
	ECO_HOLD_GUARD=$(R3_ECO_HOLD_GUARD) \
	HANDOFF_DIR=$(R3_DIR)/handoff HANDOFF_FINAL_DEF=$(R3_ROUTE)/final.def HANDOFF_FINAL_GDS=$(R3_ROUTE)/final.gds \
	VIEWS_DIR=views/3.0 VIEWS_CHECK_DIR=$(R3_DIR)/views_check SCAN_DIR=$(R3_DIR)/scan \
	NETLIST=$(R3_ROUTE)/final.def REPORT_DIR=$(R3_DIR)/reports

# The settings as a file, so that a change of either redoes the floorplan
$(R3_DIR)/sums/settings.txt: FORCE
	@mkdir -p $(dir $@)
	@printf '%s\n' "REVISION_TIES=$(REVISION_TIES)" "OUTPUT_BANKS=$(R3_OUTPUT_BANKS)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Sources
# The design file is 2.0's with the RTL of R3_RTL_DIR, the patched
# testbench, the core clock at 6.25 ns and the settings of 3.0. Every run
# of the bench gets +period_ns=6.25, so the bench rules, which add the
# period of 1.0 after it, run at 6.25 ns too. Each edit is checked, so that
# a design file that changes under it fails here.
$(R3_DIR)/sums/src.sum: FORCE $(R3_RTL) $(R3_TB) $(R3_DESIGN) $(R3_TB_PATCHES) $(R3_DIR)/sums/bench_data.txt
	$(content_sum)
$(R3_DIR)/sums/bench_data.txt: FORCE
	@mkdir -p $(dir $@)
	@echo '$(R3_BENCH_DATA)' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: r3-src
r3-src: $(R3_DIR)/design.json
$(R3_DIR)/design.json: $(R3_DIR)/sums/src.sum
	@test -n "$(R3_RTL)" || { echo "FAIL: no RTL in $(R3_RTL_DIR)"; exit 1; }
	rm -rf $(R3_SRC)
	mkdir -p $(R3_SRC)
	cp -r tb $(R3_SRC)/
	cp $(R3_DESIGN) $(R3_SRC)/design.json
	for patch in $(R3_TB_PATCHES); do patch -d $(R3_SRC) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; done
	sed -e 's|"rtl/|"$(R3_RTL_DIR)/|' -e 's|"tb/|"$(R3_SRC)/tb/|' -e 's|"flow/config.mk"|"release3/config.mk"|' \
		-e 's|"constraints/cwd_rx_func.sdc"|"$(R3_FUNC_SDC)"|' \
		-e 's|"port": "core_clk", "period_ns": 7.0, "target_ns": 7.0|"port": "core_clk", "period_ns": $(R3_PERIOD), "target_ns": $(R3_PERIOD)|' \
		-e 's|"data": \["tests/cases"\]|"data": [$(R3_BENCH_DATA)]|' \
		-e '/"plusargs": \[/,/\]/s|^\( *"+[^"]*\)"|\1 +period_ns=$(R3_PERIOD)"|' \
		-e 's|"seconds": 40,|"seconds": $(R3_BENCH_SECONDS),|' \
		$(R3_SRC)/design.json > $@.new
	@for line in '"port": "core_clk", "period_ns": $(R3_PERIOD), "target_ns": $(R3_PERIOD)' \
		'"config": "release3/config.mk"' '"sdc": ["$(R3_FUNC_SDC)"]' '"data": [$(R3_BENCH_DATA)]' \
		'"seconds": $(R3_BENCH_SECONDS),'; do \
		grep -qF "$$line" $@.new || { echo "FAIL: design.json of 3.0 lacks $$line"; rm $@.new; exit 1; }; done
	@runs=$$(sed -n '/"plusargs": \[/,/\]/p' $@.new | grep -c '^ *"+'); \
	timed=$$(grep -c '^ *"+.* +period_ns=$(R3_PERIOD)"' $@.new); \
	[ "$$runs" -gt 0 ] && [ "$$runs" -eq "$$timed" ] || { echo "FAIL: $$timed of $$runs bench runs at $(R3_PERIOD) ns"; rm $@.new; exit 1; }
	@listed=" $$(grep -o '"$(R3_RTL_DIR)/[^"]*"' $@.new | tr -d '"' | tr '\n' ' ')"; \
	for file in $$listed; do [ -f $$file ] || { echo "$$file is in design.json but not in $(R3_RTL_DIR)"; exit 1; }; done; \
	added=$$(for file in $(R3_RTL); do case "$$listed " in *" $$file "*) ;; *) echo $$file;; esac; done); \
	awk -v added="$$added" '{ print } /^  "files": \[$$/ { count = split(added, names); \
		for (i = 1; i <= count; i++) printf "    \"%s\",\n", names[i] }' $@.new > $@
	@rm $@.new
	@echo "design.json names $$(grep -c '"$(R3_RTL_DIR)/' $@) files of $(R3_RTL_DIR), the testbench of $(R3_TB_PATCHES)" \
		"and $$(grep -c '+period_ns=$(R3_PERIOD)"' $@) runs at $(R3_PERIOD) ns"

# The edits have to fail on a design file whose core clock is not 7.0 ns.
.PHONY: r3-src-bad
r3-src-bad:
	@mkdir -p $(R3_DIR)/bad
	sed 's/"period_ns": 7.0, "target_ns": 7.0/"period_ns": 7.5, "target_ns": 7.5/' design.json > $(R3_DIR)/bad/design.json
	@if $(MAKE) --no-print-directory r3-src R3_DIR=$(R3_DIR)/bad/src R3_DESIGN=$(R3_DIR)/bad/design.json \
		> $(R3_DIR)/bad/src.log 2>&1; then echo "r3-src passed a design file with another core clock"; exit 1; fi
	grep "^FAIL" $(R3_DIR)/bad/src.log

# Stages and checks by the rules of 1.0
R3_STAGES := r3-synth r3-cell-count r3-timing r3-equivalence r3-check-floorplan r3-check-floorplan-bad \
	r3-cts r3-grt r3-route r3-final r3-final-timing r3-backend-checks r3-views r3-check-views r3-scan-sim
.PHONY: $(R3_STAGES) r3-floorplan r3-place r3-eco r3-handoff
$(R3_STAGES):
	$(MAKE) --no-print-directory $(R3_LAYOUT) $(patsubst r3-%,%,$@)

# These read the final layout by its full path, so it is built first.
r3-check-views r3-scan-sim: r3-final
r3-views: r3-handoff

r3-floorplan:
	$(MAKE) --no-print-directory $(R3_LAYOUT) floorplan $(R3_DIR)/outline.txt

r3-place:
	$(MAKE) --no-print-directory $(R3_LAYOUT) place
	@if [ "$(REVISION_TIES)" = 1 ]; then cat $(R3_REPORTS)/base/revision_ties.txt; fi

# The routed repairs by their file, since the target eco also names 1.1
r3-eco:
	$(MAKE) --no-print-directory $(R3_LAYOUT) $(R3_ROUTE)/eco.txt

# Hand-off views, and the spare-cell table for the integration notes
r3-handoff: r3-final
	$(MAKE) --no-print-directory $(R3_LAYOUT) handoff doc/spare_table_3.0.rst

doc/spare_table_3.0.rst: $(R3_ROUTE)/final.def scripts/spare_table.tcl
	FINAL_ODB=$(R3_RESULTS)/route/6_final.odb SPARE_TABLE=$@ SPARE_TABLE_TARGET=r3-handoff \
		$(LAYPNR) -exit scripts/spare_table.tcl > $(R3_DIR)/spare_table.log 2>&1 \
		|| (grep FAIL $(R3_DIR)/spare_table.log; exit 1)
	@grep "^spare table" $(R3_DIR)/spare_table.log

# Outline check
# DIEAREA, the rows and the signal pins must equal those of 2.0's final DEF,
# but for the net that a pin joins. They are compared with
# release3/outline_2.0.txt, which make r3-outline-reference writes from
# 2.0's final DEF, by the rules of 2.0's check against 1.2. The second
# output bank cuts each row that it covers in two, so a row is compared by
# its site, orientation and extent at each y rather than line by line.
# The power grid adds a TopMetal1 piece to each supply pin in the channel
# east of bank 1, as it does east of bank 0, so the supply pins are compared
# shape by shape in absolute coordinates: every shape of 2.0 must stay, and
# an added one is listed.
R3_OUTLINE_REFERENCE := release3/outline_2.0.txt
r3_outline = { sed -n '/^DIEAREA/p' $(1); \
	awk '/^ROW / { y = $$5; end = $$4 + $$8 * $$12; \
		if (!(y in start) || $$4 < start[y]) start[y] = $$4; if (!(y in stop) || end > stop[y]) stop[y] = end; \
		if (!(y in orient)) orient[y] = $$6; else if (orient[y] != $$6) orient[y] = "mixed"; \
		if (!(y in site)) site[y] = $$3; else if (site[y] != $$3) site[y] = "mixed" } \
		END { for (y in start) printf "ROW at %d %s %s from %d to %d\n", y, orient[y], site[y], start[y], stop[y] }' $(1) \
		| sort -k3,3n; \
	sed -n '/^PINS /,/^END PINS/p' $(1) | sed 's/ + NET [^ ]*//' | awk '/^    - / { supply = /USE (POWER|GROUND)/ } !supply'; \
	sed -n '/^PINS /,/^END PINS/p' $(1) | awk '/^    - / { supply = /USE (POWER|GROUND)/; name = $$2; count = 0; next } \
		supply && $$2 == "LAYER" { layer[count] = $$3; x1[count] = $$5; y1[count] = $$6; x2[count] = $$9; y2[count] = $$10; count++ } \
		supply && ($$2 == "FIXED" || $$2 == "PLACED") { if ($$7 != "N") print "supply pin " name " in orientation " $$7; \
			for (i = 0; i < count; i++) printf "supply %s %s %d %d %d %d\n", name, layer[i], \
				$$4 + x1[i], $$5 + y1[i], $$4 + x2[i], $$5 + y2[i] }' | sort; }

# $(call r3_outline_check,DEF,REFERENCE,OUTLINE TEXT)
r3_outline_check = ( { test -s $(1) && test -s $(2); } || { echo "FAIL: $(1) or $(2) is missing"; exit 1; }; \
	$(call r3_outline,$(1)) > $(3).new; grep -v '^\#' $(2) > $(3).start; \
	for file in $(3).new $(3).start; do for section in '^DIEAREA' '^ROW ' '^PINS ' '^END PINS' '^supply VDD ' '^supply VSS '; do \
		grep -q "$$section" $$file || { echo "FAIL: no $$section in $$file"; exit 1; }; done; done; \
	diff $(3).start $(3).new > $(3).diff; \
	if grep -v '^> supply ' $(3).diff | grep -q '^[<>]'; then \
		grep '^[<>]' $(3).diff | grep -v '^> supply ' | head -20; \
		echo "FAIL: outline, rows, pins or supply shapes of $(1) differ from $(2)"; exit 1; fi; \
	mv $(3).new $(3); \
	echo "pass: outline, $$(grep -c '^ROW ' $(3)) rows, $$(grep -c '^    - ' $(3)) signal pins and" \
		"$$(grep -c '^supply ' $(3).start) supply shapes of $(1) as in $(2)"; \
	grep '^> supply ' $(3).diff | sed 's/^> /info: added /' || true )

$(R3_DIR)/outline.txt: $(R3_DIR)/floorplan.def $(R3_OUTLINE_REFERENCE)
	@$(call r3_outline_check,$<,$(R3_OUTLINE_REFERENCE),$@)

.PHONY: r3-outline-reference r3-outline-reference-check
r3-outline-reference: $(abspath $(R3_START_DEF))
	@echo "# Generated by make r3-outline-reference from $(R3_START_DEF) (release 2.0); do not edit." \
		> $(R3_OUTLINE_REFERENCE)
	$(call r3_outline,$(R3_START_DEF)) >> $(R3_OUTLINE_REFERENCE)

r3-outline-reference-check: $(abspath $(R3_START_DEF))
	@mkdir -p $(R3_DIR)
	@$(call r3_outline_check,$(R3_START_DEF),$(R3_OUTLINE_REFERENCE),$(R3_DIR)/outline_reference.txt)

.PHONY: r3-pins-check r3-pins-check-bad
r3-pins-check:
	$(MAKE) --no-print-directory $(R3_LAYOUT) $(R3_DIR)/outline.txt

# The check has to fail on a copy of the 3.0 floorplan in which afe_bit[0]
# and afe_bit[16] trade places.
r3-pins-check-bad: r3-floorplan
	@mkdir -p $(R3_DIR)/bad
	sed -e 's/^    - afe_bit\[0\] /    - swapped /' -e 's/^    - afe_bit\[16\] /    - afe_bit[0] /' \
		-e 's/^    - swapped /    - afe_bit[16] /' $(R3_DIR)/floorplan.def > $(R3_DIR)/bad/swapped_pins.def
	@if $(call r3_outline_check,$(R3_DIR)/bad/swapped_pins.def,$(R3_OUTLINE_REFERENCE),$(R3_DIR)/bad/outline.txt) \
		> $(R3_DIR)/bad/outline.log; then echo "the outline check passed two swapped pins"; exit 1; fi
	grep "^FAIL" $(R3_DIR)/bad/outline.log

# Each placement step has to fail on a bad input:
#   the tie search on resp_addr, whose bits have no tie cells of their own
#   the tie placement held to 1 um
#   58 spare clusters at a pitch of 140 um, which gives 62 with one output
#   bank and 57 with two
.PHONY: r3-place-checks-bad
r3-place-checks-bad: r3-place
	@mkdir -p $(R3_DIR)/bad
	printf '%s\n' "read_db $(R3_RESULTS)/base/1_synth.odb" "source flow/revision_keep.tcl" > $(R3_DIR)/bad/ties_none.tcl
	@if REVISION_TIES=1 REVISION_REGISTER=u_command.resp_addr REVISION_BITS=12 \
		$(LAYPNR) -exit $(R3_DIR)/bad/ties_none.tcl > $(R3_DIR)/bad/ties_none.log 2>&1; then \
		echo "the tie search passed a register without tie cells"; exit 1; fi
	grep "FLW-0091" $(R3_DIR)/bad/ties_none.log
	printf '%s\n' "read_db $(R3_RESULTS)/base/3_4_place_resized.odb" "detailed_placement" \
		"source flow/revision_ties.tcl" > $(R3_DIR)/bad/ties_far.tcl
	@if REVISION_TIES=1 REVISION_REGISTER=u_command.resp_data REVISION_BITS=16 REVISION_TIE_DISTANCE=1 \
		REPORTS_DIR=$(R3_DIR)/bad $(LAYPNR) -exit $(R3_DIR)/bad/ties_far.tcl > $(R3_DIR)/bad/ties_far.log 2>&1; then \
		echo "the tie placement passed a limit of 1 um"; exit 1; fi
	grep "FLW-0094" $(R3_DIR)/bad/ties_far.log
	printf '%s\n' "read_db $(R3_RESULTS)/base/2_floorplan.odb" "source flow/spares.tcl" > $(R3_DIR)/bad/spares.tcl
	@if SPARE_PITCH=140 SPARE_MACRO_KEEPOUT=20 SPARE_CLUSTERS=58 \
		$(LAYPNR) -exit $(R3_DIR)/bad/spares.tcl > $(R3_DIR)/bad/spares.log 2>&1; then \
		echo "the spare clusters passed a pitch of 140 um"; exit 1; fi
	grep "FLW-0080" $(R3_DIR)/bad/spares.log

# Early sign-off of the placed DEF
.PHONY: r3-early
r3-early: r3-place r3-src
	signoff run signoff/cwd_rx_160.toml --early $(R3_DIR)/place.def --out $(R3_DIR)/early > $(R3_DIR)/early.log 2>&1; \
		status=$$?; tail -20 $(R3_DIR)/early.log; exit $$status

# Picture of the routed layout
.PHONY: r3-routed-image
r3-routed-image: r3-final
	@mkdir -p doc/images
	PLACED_DEF=$(R3_ROUTE)/final.def IMAGE=doc/images/routed_3.0.png QT_QPA_PLATFORM=offscreen \
		openroad -exit scripts/placed_image.tcl > $(R3_ROUTE)/routed_image.log 2>&1

# Sign-off of 3.0
.PHONY: r3-signoff-run r3-signoff-record
r3-signoff-run: r3-handoff r3-src r3-synth
	signoff run signoff/cwd_rx_160.toml -j $(SIGNOFF_THREADS) --out $(R3_DIR)/signoff $(SIGNOFF_FLAGS) \
		> $(R3_DIR)/signoff.log 2>&1; status=$$?; tail -40 $(R3_DIR)/signoff.log; exit $$status
r3-signoff-record:
	$(MAKE) --no-print-directory r3-signoff-run SIGNOFF_FLAGS=--record

# Abstract against 2.0's
# The top takes 3.0 in place of 2.0, so the LEF may differ only in the
# antenna figures of its pins and in its obstructions.
R3_LEF := $(R3_DIR)/handoff/cwd_rx.lef
.PHONY: r3-lef-compare r3-lef-compare-bad
r3-lef-compare: $(R3_LEF) scripts/lef_compare.tcl
	tclsh scripts/lef_compare.tcl $(R3_LEF) views/2.0/cwd_rx.lef

# The comparison has to fail on a copy of the 3.0 LEF without the first
# TopMetal1 strap of VDD.
r3-lef-compare-bad: $(R3_LEF) scripts/lef_compare.tcl
	@mkdir -p $(R3_DIR)/lef_compare_bad
	@awk '/^  PIN VDD/ { pin = 1 } pin && /^ *RECT/ && !done { done = 1; next } { print }' \
		$(R3_LEF) > $(R3_DIR)/lef_compare_bad/cwd_rx.lef
	@if tclsh scripts/lef_compare.tcl $(R3_DIR)/lef_compare_bad/cwd_rx.lef views/2.0/cwd_rx.lef \
		> $(R3_DIR)/lef_compare_bad/compare.log; then echo "the LEF comparison passed a missing supply strap"; exit 1; fi
	@grep "^FAIL" $(R3_DIR)/lef_compare_bad/compare.log

# Own power and grid reports of 3.0, from the simulator's activity on the
# routed netlist at 6.25 ns, with the hand-off SPEF of the typical corner
# (power) and of the slow corner (grid). At 6.25 ns kbounds holds the enable
# low from 157.46 to 188.79 us (2.0's RTL), and the frozen window keeps a
# few cycles off both ends. The report fails if the enable moves inside it.
R3_POWER := DEF=$(R3_ROUTE)/final.def POWER_BENCH=$(R3_SRC)/tb/cwd_rx_tb.sv POWER_RESULTS=$(R3_DIR)/power \
	FUNC_SDC=$(R3_FUNC_SDC) BENCH_PERIOD=$(R3_PERIOD) FROZEN_FROM=157470 FROZEN_TO=188780
.PHONY: r3-power-workload r3-power-frozen r3-grid-current-activity
r3-power-workload r3-power-frozen: r3-handoff r3-src
	$(MAKE) --no-print-directory $(subst r3-,,$@) $(R3_POWER) SPEF=$(R3_DIR)/handoff/cwd_rx_typ.spef

r3-grid-current-activity: r3-handoff r3-src
	$(MAKE) --no-print-directory grid-current-activity $(R3_POWER) SPEF=$(R3_DIR)/handoff/cwd_rx_slow.spef

# Worst paths of the routed 3.0 layout, by the rules of 1.0. PATH_RUNS is
# set in reports.mk, which is read after this file. R3_WORST_PATHS names the
# excerpt, so that a trial run can keep it in its build folder.
R3_PATH_FILES = $(foreach run,$(PATH_RUNS),$(R3_DIR)/reports/paths_$(run).txt)
R3_WORST_PATHS ?= runs/worst-paths-3.0.txt
.PHONY: r3-worst-paths
r3-worst-paths: r3-final
	$(MAKE) --no-print-directory $(R3_LAYOUT) $(R3_PATH_FILES)
	@echo "# Generated by make r3-worst-paths from $(R3_ROUTE)/final.def; do not edit." > $(R3_WORST_PATHS)
	@for file in $(R3_PATH_FILES); do echo; cat $$file; done >> $(R3_WORST_PATHS)
	@grep -E "^(mode|setup|hold)" $(R3_WORST_PATHS) | head -12

# Worst paths before routing
# The same report on the placed layout with ideal clocks, and on the clock
# tree's layout with propagated clocks, both with wires estimated from the
# placement.
r3_stage_paths = $(foreach run,$(PATH_RUNS),$(R3_DIR)/reports/$(1)/paths_$(run).txt)
r3_mode_sdc = $(if $(filter func,$(1)),$(R3_FUNC_SDC),constraints/cwd_rx_$(1).sdc)

# r3_paths DEF, CLOCKS
define r3_paths
	@mkdir -p $(dir $@)
	corner=$(word 2,$(subst _, ,$*)); \
	ROUTED_DEF=$(1) CLOCKS=$(2) PARASITICS=placement CORNER=$$corner \
		MODE_SDC=$(call r3_mode_sdc,$(word 1,$(subst _, ,$*))) REPORT_DIR=$(dir $@) \
		$(LAYPNR) -threads $(REPORT_THREADS) -no_splash -exit scripts/worst_paths.tcl > $@.log 2>&1; \
		status=$$?; grep -E "^(mode|setup|hold|units|  |FAIL)" $@.log > $@.new; \
		[ $$status -eq 0 ] && mv $@.new $@
endef

$(R3_DIR)/reports/place/paths_%.txt: $(R3_DIR)/place.def scripts/worst_paths.tcl $(R3_FUNC_SDC) \
		constraints/cwd_rx_shift.sdc
	$(call r3_paths,$<,ideal)
$(R3_DIR)/reports/cts/paths_%.txt: $(R3_ROUTE)/cts.def scripts/worst_paths.tcl $(R3_FUNC_SDC) \
		constraints/cwd_rx_shift.sdc
	$(call r3_paths,$<,propagated)

.PHONY: r3-worst-paths-place r3-worst-paths-cts
r3-worst-paths-place: r3-place
	$(MAKE) --no-print-directory $(R3_LAYOUT) $(call r3_stage_paths,place)
	@grep -hE "^(mode|setup|hold)" $(call r3_stage_paths,place) | head -12
r3-worst-paths-cts: r3-cts
	$(MAKE) --no-print-directory $(R3_LAYOUT) $(call r3_stage_paths,cts)
	@grep -hE "^(mode|setup|hold)" $(call r3_stage_paths,cts) | head -12

# From a clean checkout: 1.0, 1.1, 1.2 and 2.0 rebuilt and checked against
# their released DEFs, the outline reference of 3.0 checked against 2.0's
# DEF, then 3.0 from its RTL to its views, its sign-off and our own checks
# on it. A failing sign-off does not stop the checks that follow it. The
# sign-off of the head release is make signoff (tools/release31.mk).
.PHONY: signoff-3.0
signoff-3.0:
	$(MAKE) --no-print-directory base-check
	$(MAKE) --no-print-directory eco1-check
	$(MAKE) --no-print-directory eco2-check
	$(MAKE) --no-print-directory r2-layout-check
	$(MAKE) --no-print-directory r3-outline-reference-check
	$(MAKE) --no-print-directory r3-handoff
	-$(MAKE) --no-print-directory r3-signoff-run
	$(MAKE) --no-print-directory r3-final-timing
	$(MAKE) --no-print-directory r3-backend-checks
	$(MAKE) --no-print-directory r3-check-views
	$(MAKE) --no-print-directory r3-lef-compare
	$(MAKE) --no-print-directory r3-scan-sim
	$(MAKE) --no-print-directory r3-power-frozen
	$(MAKE) --no-print-directory r3-grid-current-activity
	$(MAKE) --no-print-directory r3-ready-arrival
	$(MAKE) --no-print-directory r3-layout-check
	@tail -1 $(R3_DIR)/signoff.log | grep -q "SIGNOFF PASS"

# Release 3.0.1 changes no silicon, so the rebuilt final DEF must equal the
# one that release 3.0 handed off.
.PHONY: r3-layout-check r3-layout-check-bad
r3-layout-check: r3-final
	sha256sum -c release3/layout.sha256

# That check has to fail on another layout's final DEF, here 2.0's.
r3-layout-check-bad:
	@test -f $(R3_START_DEF) || { echo "FAIL: $(R3_START_DEF) is missing, make r2-final first"; exit 1; }
	@mkdir -p $(R3_DIR)/bad
	@sed 's|  .*$$|  $(R3_START_DEF)|' release3/layout.sha256 > $(R3_DIR)/bad/layout.sha256
	@if sha256sum --quiet -c $(R3_DIR)/bad/layout.sha256 2>/dev/null; then \
		echo "r3-layout-check passed a layout that is not release 3.0"; exit 1; fi
	@echo "r3-layout-check fails on $(R3_START_DEF), as it must"
