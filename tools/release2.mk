# Release 2.0: a new layout of the whole block from release2/rtl, with the
# outline, pins and pin order of release 1.2
# The rules of 1.0 build it in a second make, which gets the folders, the
# RTL, the gatesyn script and the layout settings of 2.0 on its command
# line. gatesyn synthesizes with tools/synth2.tcl, laypnr runs the flow with
# release2/config.mk, and the sign-off reads signoff/cwd_rx_2.toml.

R2_DIR := build/release2
R2_SRC := $(R2_DIR)/src
R2_ROUTE := $(R2_DIR)/route
R2_RESULTS := $(R2_DIR)/orfs/results/ihp-sg13g2/cwd_rx
R2_LOGS := $(R2_DIR)/orfs/logs/ihp-sg13g2/cwd_rx
R2_REPORTS := $(R2_DIR)/orfs/reports/ihp-sg13g2/cwd_rx
R2_RTL := $(sort $(wildcard release2/rtl/*.sv))
R2_TB := $(sort $(wildcard tb/*.sv))
R2_START_DEF := build/eco2/final.def

# The bench of 2.0 is that of 1.2 with the expected REVISION value of
# release2/tb.patch, once that patch exists.
R2_TB_PATCHES := eco/tb.patch eco/tb2.patch release2/tb.patch

# REVISION_TIES=0 leaves out the steps for the REVISION tie cells, for RTL
# that has none yet.
REVISION_TIES ?= 1

# Inputs of the stages that differ from 1.0. The outline text is that of a
# floorplan that passed the outline check, so no placement starts from one
# that failed.
R2_FLOORPLAN_INPUTS := release2/config.mk flow/config.mk flow/revision_keep.tcl flow/revision_cone.tcl \
	flow/tracks.tcl flow/layers.tcl flow/scan_cells.tcl flow/scan_replace.tcl flow/pins.tcl flow/pins_afe.txt \
	flow/pins_uplink.txt flow/macros.tcl flow/pdn.tcl $(R2_DIR)/sums/revision_ties.txt
R2_PLACE_INPUTS := $(R2_DIR)/outline.txt flow/scan_stitch.tcl flow/spares.tcl flow/place_repair.tcl \
	flow/revision_ties.tcl flow/revision_cone.tcl

R2_LAYOUT := FLOW_DIR=$(R2_DIR) RTL_FILES="$(R2_RTL)" SYNTHESIS_SCRIPTS="tools/synth2.tcl tools/synth.tcl" \
	LAYOUT_CONFIG=release2/config.mk FLOORPLAN_INPUTS="$(R2_FLOORPLAN_INPUTS)" \
	PLACE_INPUTS="$(R2_PLACE_INPUTS)" REVISION_TIES=$(REVISION_TIES) \
	ROUTE_DIR=$(R2_ROUTE) PLACE_DEF=$(R2_DIR)/place.def PLACE_RESULTS=$(R2_RESULTS)/base \
	STAGE_RESULTS=$(R2_RESULTS)/route STAGE_LOGS=$(R2_LOGS)/route STAGE_REPORTS=$(R2_REPORTS)/route \
	BACKEND_SETTINGS="release2/config.mk $(BACKEND_SETTINGS)" FINAL_GDS_COPY="$(PYTHON_EXE) scripts/gds_nodate.py" \
	HANDOFF_DIR=$(R2_DIR)/handoff HANDOFF_FINAL_DEF=$(R2_ROUTE)/final.def HANDOFF_FINAL_GDS=$(R2_ROUTE)/final.gds \
	VIEWS_DIR=views/2.0 VIEWS_CHECK_DIR=$(R2_DIR)/views_check SCAN_DIR=$(R2_DIR)/scan \
	NETLIST=$(R2_ROUTE)/final.def REPORT_DIR=$(R2_DIR)/reports

# The setting as a file, so that a change of it redoes the floorplan
$(R2_DIR)/sums/revision_ties.txt: FORCE
	@mkdir -p $(dir $@)
	@echo "REVISION_TIES=$(REVISION_TIES)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Sources
# The design file names the files of release2/rtl in the order of 1.0's,
# with files that 1.0 does not have first, and the patched testbench.
$(R2_DIR)/sums/src.sum: FORCE $(R2_RTL) $(R2_TB) design.json $(R2_TB_PATCHES)
	$(content_sum)

.PHONY: r2-src
r2-src: $(R2_DIR)/design.json
$(R2_DIR)/design.json: $(R2_DIR)/sums/src.sum
	rm -rf $(R2_SRC)
	mkdir -p $(R2_SRC)
	cp -r tb design.json $(R2_SRC)/
	for patch in $(R2_TB_PATCHES); do patch -d $(R2_SRC) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; done
	sed -e 's|"rtl/|"release2/rtl/|' -e 's|"tb/|"$(R2_SRC)/tb/|' -e 's|"flow/config.mk"|"release2/config.mk"|' \
		$(R2_SRC)/design.json > $@.new
	@listed=" $$(grep -o '"release2/rtl/[^"]*"' $@.new | tr -d '"' | tr '\n' ' ')"; \
	for file in $$listed; do [ -f $$file ] || { echo "$$file is in design.json but not in release2/rtl"; exit 1; }; done; \
	added=$$(for file in $(R2_RTL); do case "$$listed " in *" $$file "*) ;; *) echo $$file;; esac; done); \
	awk -v added="$$added" '{ print } /^  "files": \[$$/ { count = split(added, names); \
		for (i = 1; i <= count; i++) printf "    \"%s\",\n", names[i] }' $@.new > $@
	@rm $@.new
	@echo "design.json names $$(grep -c '"release2/rtl/' $@) files of release2/rtl and the testbench of $(R2_TB_PATCHES)"

# Stages and checks by the rules of 1.0
R2_STAGES := r2-synth r2-cell-count r2-timing r2-equivalence r2-check-floorplan r2-check-floorplan-bad \
	r2-cts r2-grt r2-route r2-final r2-final-timing r2-backend-checks r2-views r2-check-views r2-scan-sim
.PHONY: $(R2_STAGES) r2-floorplan r2-place r2-eco r2-handoff
$(R2_STAGES):
	$(MAKE) --no-print-directory $(R2_LAYOUT) $(patsubst r2-%,%,$@)

# These read the final layout by its full path, so it is built first.
r2-check-views r2-scan-sim: r2-final
r2-views: r2-handoff

r2-floorplan:
	$(MAKE) --no-print-directory $(R2_LAYOUT) floorplan $(R2_DIR)/outline.txt

r2-place:
	$(MAKE) --no-print-directory $(R2_LAYOUT) place
	@if [ "$(REVISION_TIES)" = 1 ]; then cat $(R2_REPORTS)/base/revision_ties.txt; fi

# The routed repairs by their file, since the target eco also names 1.1
r2-eco:
	$(MAKE) --no-print-directory $(R2_LAYOUT) $(R2_ROUTE)/eco.txt

# Hand-off views, and the spare-cell table for the integration notes
r2-handoff: r2-final
	$(MAKE) --no-print-directory $(R2_LAYOUT) handoff doc/spare_table_2.0.rst

doc/spare_table_2.0.rst: $(R2_ROUTE)/final.def scripts/spare_table.tcl
	FINAL_ODB=$(R2_RESULTS)/route/6_final.odb SPARE_TABLE=$@ SPARE_TABLE_TARGET=r2-handoff \
		$(LAYPNR) -exit scripts/spare_table.tcl > $(R2_DIR)/spare_table.log 2>&1 \
		|| (grep FAIL $(R2_DIR)/spare_table.log; exit 1)
	@grep "^spare table" $(R2_DIR)/spare_table.log

# Outline check
# DIEAREA, the rows and the pins must equal those of 1.2's final DEF, but
# for the net that a pin joins, which may have another name. They are
# compared with release2/outline_1.2.txt, which make r2-outline-reference
# writes from 1.2's final DEF, so that a checkout without the 1.2 build
# (CI) can run the check. make r2-outline-reference-check compares that
# file with the 1.2 DEF once it is built. The outline text of the layout is
# written only when the check passes.
R2_OUTLINE_REFERENCE := release2/outline_1.2.txt
r2_outline = sed -n -e '/^DIEAREA/p' -e '/^ROW /p' -e '/^PINS /,/^END PINS/p' $(1) | sed 's/ + NET [^ ]*//'

# $(call r2_outline_check,DEF,REFERENCE,OUTLINE TEXT[,OUTLINE FUNCTION]), the
# function r2_outline unless another is named
r2_outline_check = ( { test -s $(1) && test -s $(2); } || { echo "FAIL: $(1) or $(2) is missing"; exit 1; }; \
	$(call $(or $(4),r2_outline),$(1)) > $(3).new; grep -v '^\#' $(2) > $(3).start; \
	for file in $(3).new $(3).start; do for section in '^DIEAREA' '^ROW ' '^PINS ' '^END PINS'; do \
		grep -q "$$section" $$file || { echo "FAIL: no $$section in $$file"; exit 1; }; done; done; \
	diff $(3).start $(3).new > $(3).diff \
		|| { head -20 $(3).diff; echo "FAIL: outline, rows or pins of $(1) differ from $(2)"; exit 1; }; \
	mv $(3).new $(3); \
	echo "pass: outline, $$(grep -c '^ROW ' $(3)) rows and $$(grep -c '^    - ' $(3)) pins of $(1) as in $(2)" )

$(R2_DIR)/outline.txt: $(R2_DIR)/floorplan.def $(R2_OUTLINE_REFERENCE)
	@$(call r2_outline_check,$<,$(R2_OUTLINE_REFERENCE),$@)

# Reference from 1.2's final DEF, named by its full path so that make takes
# it as it stands and never starts a stage of 1.2 for it
.PHONY: r2-outline-reference r2-outline-reference-check
r2-outline-reference: $(abspath $(R2_START_DEF))
	@echo "# Generated by make r2-outline-reference from build/eco2/final.def (release 1.2); do not edit." > $(R2_OUTLINE_REFERENCE)
	$(call r2_outline,$(R2_START_DEF)) >> $(R2_OUTLINE_REFERENCE)

r2-outline-reference-check: $(abspath $(R2_START_DEF))
	@mkdir -p $(R2_DIR)/bad
	@$(call r2_outline_check,$(R2_START_DEF),$(R2_OUTLINE_REFERENCE),$(R2_DIR)/outline_reference.txt)

.PHONY: r2-pins-check r2-pins-check-bad
r2-pins-check:
	$(MAKE) --no-print-directory $(R2_LAYOUT) $(R2_DIR)/outline.txt

# The check has to fail on a copy of the 2.0 floorplan in which afe_bit[0]
# and afe_bit[16] trade places.
r2-pins-check-bad: r2-floorplan
	@mkdir -p $(R2_DIR)/bad
	sed -e 's/^    - afe_bit\[0\] /    - swapped /' -e 's/^    - afe_bit\[16\] /    - afe_bit[0] /' \
		-e 's/^    - swapped /    - afe_bit[16] /' $(R2_DIR)/floorplan.def > $(R2_DIR)/bad/swapped_pins.def
	@if $(call r2_outline_check,$(R2_DIR)/bad/swapped_pins.def,$(R2_OUTLINE_REFERENCE),$(R2_DIR)/bad/outline.txt) \
		> $(R2_DIR)/bad/outline.log; then echo "the outline check passed two swapped pins"; exit 1; fi
	grep "^FAIL" $(R2_DIR)/bad/outline.log

# Each placement step has to fail on a bad input:
#   the tie search on resp_addr, whose bits have no tie cells of their own
#   the tie placement held to 1 um
#   the spare clusters at a pitch of 140 um, which gives more than 58
.PHONY: r2-place-checks-bad
r2-place-checks-bad: r2-place
	@mkdir -p $(R2_DIR)/bad
	printf '%s\n' "read_db $(R2_RESULTS)/base/1_synth.odb" "source flow/revision_keep.tcl" > $(R2_DIR)/bad/ties_none.tcl
	@if REVISION_TIES=1 REVISION_REGISTER=u_command.resp_addr REVISION_BITS=12 \
		$(LAYPNR) -exit $(R2_DIR)/bad/ties_none.tcl > $(R2_DIR)/bad/ties_none.log 2>&1; then \
		echo "the tie search passed a register without tie cells"; exit 1; fi
	grep "FLW-0091" $(R2_DIR)/bad/ties_none.log
	printf '%s\n' "read_db $(R2_RESULTS)/base/3_4_place_resized.odb" "detailed_placement" \
		"source flow/revision_ties.tcl" > $(R2_DIR)/bad/ties_far.tcl
	@if REVISION_TIES=1 REVISION_REGISTER=u_command.resp_data REVISION_BITS=16 REVISION_TIE_DISTANCE=1 \
		REPORTS_DIR=$(R2_DIR)/bad $(LAYPNR) -exit $(R2_DIR)/bad/ties_far.tcl > $(R2_DIR)/bad/ties_far.log 2>&1; then \
		echo "the tie placement passed a limit of 1 um"; exit 1; fi
	grep "FLW-0094" $(R2_DIR)/bad/ties_far.log
	printf '%s\n' "read_db $(R2_RESULTS)/base/2_floorplan.odb" "source flow/spares.tcl" > $(R2_DIR)/bad/spares.tcl
	@if SPARE_PITCH=140 SPARE_MACRO_KEEPOUT=20 SPARE_CLUSTERS=58 \
		$(LAYPNR) -exit $(R2_DIR)/bad/spares.tcl > $(R2_DIR)/bad/spares.log 2>&1; then \
		echo "the spare clusters passed a pitch of 140 um"; exit 1; fi
	grep "FLW-0080" $(R2_DIR)/bad/spares.log

# Early sign-off of the placed DEF
.PHONY: r2-early
r2-early: r2-place r2-src
	signoff run signoff/cwd_rx_2.toml --early $(R2_DIR)/place.def --out $(R2_DIR)/early > $(R2_DIR)/early.log 2>&1; \
		status=$$?; tail -20 $(R2_DIR)/early.log; exit $$status

# Picture of the routed layout
.PHONY: r2-routed-image
r2-routed-image: r2-final
	@mkdir -p doc/images
	PLACED_DEF=$(R2_ROUTE)/final.def IMAGE=doc/images/routed_2.0.png QT_QPA_PLATFORM=offscreen \
		openroad -exit scripts/placed_image.tcl > $(R2_ROUTE)/routed_image.log 2>&1

# Sign-off of 2.0
.PHONY: r2-signoff-run r2-signoff-record
r2-signoff-run: r2-handoff r2-src r2-synth
	signoff run signoff/cwd_rx_2.toml -j $(SIGNOFF_THREADS) --out $(R2_DIR)/signoff $(SIGNOFF_FLAGS) \
		> $(R2_DIR)/signoff.log 2>&1; status=$$?; tail -40 $(R2_DIR)/signoff.log; exit $$status
r2-signoff-record:
	$(MAKE) --no-print-directory r2-signoff-run SIGNOFF_FLAGS=--record

# Own power and grid reports of 2.0, from the simulator's activity on the
# routed netlist with the hand-off SPEF of the typical corner (power) and of
# the slow corner (grid)
R2_POWER := DEF=$(R2_ROUTE)/final.def POWER_BENCH=$(R2_SRC)/tb/cwd_rx_tb.sv POWER_RESULTS=build/power_own/2.0
.PHONY: r2-power-workload r2-power-frozen r2-grid-current-activity
r2-power-workload r2-power-frozen: r2-handoff r2-src
	$(MAKE) --no-print-directory $(subst r2-,,$@) $(R2_POWER) SPEF=$(R2_DIR)/handoff/cwd_rx_typ.spef

r2-grid-current-activity: r2-handoff r2-src
	$(MAKE) --no-print-directory grid-current-activity $(R2_POWER) SPEF=$(R2_DIR)/handoff/cwd_rx_slow.spef

# Release 2.0 from a clean checkout: 1.0, 1.1 and 1.2 rebuilt and checked
# against their released DEFs, the outline reference of 2.0 checked against
# 1.2's DEF, then 2.0 from its RTL to its views, its sign-off and our own
# checks on it. A failing sign-off does not stop the checks that follow it.
.PHONY: signoff-2.0 r2-layout-check
signoff-2.0:
	$(MAKE) --no-print-directory base-check
	$(MAKE) --no-print-directory eco1-check
	$(MAKE) --no-print-directory eco2-check
	$(MAKE) --no-print-directory r2-outline-reference-check
	$(MAKE) --no-print-directory r2-handoff
	-$(MAKE) --no-print-directory r2-signoff-run
	$(MAKE) --no-print-directory r2-final-timing
	$(MAKE) --no-print-directory r2-backend-checks
	$(MAKE) --no-print-directory r2-check-views
	$(MAKE) --no-print-directory r2-lef-compare
	$(MAKE) --no-print-directory r2-scan-sim
	$(MAKE) --no-print-directory r2-power-frozen
	$(MAKE) --no-print-directory r2-grid-current-activity
	@tail -1 $(R2_DIR)/signoff.log | grep -q "SIGNOFF PASS"

# The rebuilt 2.0 layout has to be the released one
r2-layout-check: r2-final
	sha256sum -c release2/layout.sha256

# That check has to fail on another layout's final DEF, here 1.2's.
.PHONY: r2-layout-check-bad
r2-layout-check-bad: $(abspath $(R2_START_DEF))
	@mkdir -p $(R2_DIR)/bad
	@sed 's|  .*$$|  $(R2_START_DEF)|' release2/layout.sha256 > $(R2_DIR)/bad/layout.sha256
	@if sha256sum --quiet -c $(R2_DIR)/bad/layout.sha256 2>/dev/null; then \
		echo "r2-layout-check passed a layout that is not release 2.0"; exit 1; fi
	@echo "r2-layout-check fails on $(R2_START_DEF), as it must"

# Worst paths of the routed 2.0 layout, by the rules of 1.0. PATH_RUNS is
# set in reports.mk, which is read after this file.
R2_PATH_FILES = $(foreach run,$(PATH_RUNS),$(R2_DIR)/reports/paths_$(run).txt)
.PHONY: r2-worst-paths
r2-worst-paths: r2-handoff
	$(MAKE) --no-print-directory $(R2_LAYOUT) $(R2_PATH_FILES)
	@echo "# Generated by make r2-worst-paths from build/release2/route/final.def; do not edit." > runs/worst-paths-2.0.txt
	@for file in $(R2_PATH_FILES); do echo; cat $$file; done >> runs/worst-paths-2.0.txt
	@grep -E "^(mode|setup|hold)" runs/worst-paths-2.0.txt | head -12
