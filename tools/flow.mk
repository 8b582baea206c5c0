# Synthesis, floorplan and placement of cwd_rx
# gatesyn synthesizes, laypnr runs OpenROAD-flow-scripts and eqcheck proves
# the placed netlist against the RTL.

FLOW_DIR := build/flow
FLOW_THREADS := 8
GATESYN := gatesyn
LAYPNR := $(shell command -v laypnr)
EQCHECK := eqcheck
RTL_FILES := $(sort $(wildcard rtl/*.sv))
ORFS_RESULTS := $(FLOW_DIR)/orfs/results/ihp-sg13g2/cwd_rx/base
ORFS_LOGS := $(FLOW_DIR)/orfs/logs/ihp-sg13g2/cwd_rx/base
ORFS_REPORTS := $(FLOW_DIR)/orfs/reports/ihp-sg13g2/cwd_rx/base
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(FLOW_DIR)/orfs \
	PROJECT_DIR=$(CURDIR) FLOW_DIR=$(CURDIR)/$(FLOW_DIR) \
	OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(FLOW_THREADS)

# Content sums
# A stage is redone when the content of its inputs changes, not their dates.
define content_sum
	@mkdir -p $(dir $@)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef
.PHONY: FORCE
FORCE:

$(FLOW_DIR)/sums/synth.sum: FORCE $(RTL_FILES) tools/synth.tcl constraints/cwd_rx_func.sdc
	$(content_sum)
$(FLOW_DIR)/sums/floorplan.sum: FORCE $(FLOW_DIR)/synth/cwd_rx.v flow/config.mk flow/outline.tcl flow/tracks.tcl \
		flow/layers.tcl flow/scan_cells.tcl flow/scan_replace.tcl flow/pins.tcl flow/pins_afe.txt \
		flow/pins_uplink.txt flow/macros.tcl flow/pdn.tcl
	$(content_sum)
$(FLOW_DIR)/sums/place.sum: FORCE $(FLOW_DIR)/sums/floorplan.sum flow/scan_stitch.tcl flow/place_repair.tcl
	$(content_sum)

# Synthesis
.PHONY: synth
synth: $(FLOW_DIR)/synth/cwd_rx.v
$(FLOW_DIR)/synth/cwd_rx.v: $(FLOW_DIR)/sums/synth.sum
	@mkdir -p $(dir $@)
	rm -rf $(FLOW_DIR)/synth/stages
	$(GATESYN) tools/synth.tcl $(FLOW_DIR)/synth $(RTL_FILES) > $(FLOW_DIR)/synth/synth.log 2>&1 \
		|| (tail -20 $(FLOW_DIR)/synth/synth.log; exit 1)
	@grep -E "FLOW-040|ERROR" $(FLOW_DIR)/synth/synth.log || true

# Cells by unit, from a second build that keeps the units apart
.PHONY: cell-count
cell-count: $(FLOW_DIR)/synth/cells_by_unit.txt
$(FLOW_DIR)/synth/cells_by_unit.txt: $(FLOW_DIR)/sums/synth.sum
	@mkdir -p $(dir $@)
	$(GATESYN) tools/synth.tcl -units $(FLOW_DIR)/synth $(RTL_FILES) > $(FLOW_DIR)/synth/units.log 2>&1 \
		|| (tail -20 $(FLOW_DIR)/synth/units.log; exit 1)
	tclsh scripts/count_cells.tcl $(FLOW_DIR)/synth/units.v cwd_rx > $@
	@cat $@

# Floorplan: outline, scan flops, pins, macros, power grid
.PHONY: floorplan
floorplan: $(FLOW_DIR)/floorplan.def
$(FLOW_DIR)/floorplan.def: $(FLOW_DIR)/sums/floorplan.sum
	rm -rf $(ORFS_RESULTS) $(ORFS_LOGS) $(ORFS_REPORTS)
	$(ORFS) do-yosys do-1_synth do-floorplan
	STAGE_ODB=$(ORFS_RESULTS)/2_floorplan.odb STAGE_DEF=$@ $(LAYPNR) -exit flow/write_def.tcl > $(ORFS_LOGS)/2_write_def.log 2>&1

# Placement: first placement, scan chains, placement, repair, legalization
.PHONY: place
place: $(FLOW_DIR)/place.def
$(FLOW_DIR)/place.def: $(FLOW_DIR)/floorplan.def $(FLOW_DIR)/sums/place.sum
	$(ORFS) do-place
	STAGE_ODB=$(ORFS_RESULTS)/3_place.odb STAGE_DEF=$@ $(LAYPNR) -exit flow/write_def.tcl > $(ORFS_LOGS)/3_write_def.log 2>&1

# Equivalence of the placed netlist and the RTL
# Two proofs: the synthesized netlist against the RTL, guided by the stages
# that synthesis wrote, and the placed netlist against the synthesized one,
# register by register. eqcheck refuses paths through links and inputs in
# its own folder, so each job runs in the real build folder with its inputs
# one level below. Scan is held off, and placement's scan outputs are taken
# off both netlists of the second job.
EQUIVALENCE_DIR = $(realpath $(FLOW_DIR))/equivalence
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SLOW_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(SRAM_DIR)/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib \
	$(SRAM_DIR)/lib/RM_IHPSG13_1P_256x16_c2_bm_bist_slow_1p08V_125C.lib
ALL_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	$(SRAM_DIR)/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef $(SRAM_DIR)/lef/RM_IHPSG13_1P_256x16_c2_bm_bist.lef
EQUIVALENCE_JOB = \
	"verilog_design1_top: cwd_rx" \
	"verilog_design2_top: cwd_rx" \
	"liberty_files: [$(shell echo $(SLOW_LIBS) | sed 's/ /, /g')]" \
	"clock: [core_clk, fabric_clk]" \
	"control_rule: off" \
	"constants: {scan_en: 0}" \
	"threads: $(FLOW_THREADS)" \
	"budget_wall_s: 1800" \
	"report_json: report.json"
run_eqcheck = cd $(1) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -3 eqcheck.log; exit $$status

.PHONY: equivalence
equivalence: $(FLOW_DIR)/equivalence_synth.pass $(FLOW_DIR)/equivalence_place.pass

$(FLOW_DIR)/equivalence_synth.pass: $(FLOW_DIR)/synth/cwd_rx.v
	rm -rf $(EQUIVALENCE_DIR)/synth $@
	mkdir -p $(EQUIVALENCE_DIR)/synth/in
	$(GATESYN) ref --top cwd_rx $(addprefix --lib ,$(SLOW_LIBS)) \
		-o $(EQUIVALENCE_DIR)/synth/in/reference.v $(RTL_FILES) > $(EQUIVALENCE_DIR)/synth/reference.log 2>&1
	cp $(FLOW_DIR)/synth/cwd_rx.v $(EQUIVALENCE_DIR)/synth/in/synth.v
	cp -r $(FLOW_DIR)/synth/stages $(EQUIVALENCE_DIR)/synth/in/stages
	printf '%s\n' \
		"input_paths:" \
		"  - ['in/reference.v', 'in/reference.v.boxes']" \
		"  - ['in/synth.v', 'in/reference.v.boxes']" \
		"mode: replace" \
		"reset: {core_rst_n: 0, fabric_rst_n: 0}" \
		"reset_cycles: 4" \
		"unset_registers: chosen_after_reset" \
		"golden_x: free" \
		"coarse_cells: true" \
		"hints: ['in/stages']" \
		$(EQUIVALENCE_JOB) > $(EQUIVALENCE_DIR)/synth/job.yaml
	$(call run_eqcheck,$(EQUIVALENCE_DIR)/synth)
	touch $@

$(FLOW_DIR)/equivalence_place.pass: $(FLOW_DIR)/synth/cwd_rx.v $(FLOW_DIR)/place.def
	rm -rf $(EQUIVALENCE_DIR)/place $@
	mkdir -p $(EQUIVALENCE_DIR)/place/in
	STAGE_VERILOG=$(FLOW_DIR)/synth/cwd_rx.v STAGE_LEFS="$(ALL_LEFS)" STAGE_LIBS="$(SLOW_LIBS)" \
		STAGE_NETLIST=$(EQUIVALENCE_DIR)/place/in/synth.v \
		$(LAYPNR) -exit flow/write_netlist.tcl > $(EQUIVALENCE_DIR)/place/synth_netlist.log 2>&1
	STAGE_ODB=$(ORFS_RESULTS)/3_place.odb STAGE_NETLIST=$(EQUIVALENCE_DIR)/place/in/placed.v \
		$(LAYPNR) -exit flow/write_netlist.tcl > $(EQUIVALENCE_DIR)/place/placed_netlist.log 2>&1
	printf '%s\n' \
		"input_paths: ['in/synth.v', 'in/placed.v']" \
		"mode: strict" \
		"registers: paired" \
		$(EQUIVALENCE_JOB) > $(EQUIVALENCE_DIR)/place/job.yaml
	$(call run_eqcheck,$(EQUIVALENCE_DIR)/place)
	touch $@

# Placed timing by mode
# A name in the constraints that matches nothing, or an endpoint that no
# constraint reaches, fails the step.
.PHONY: timing
timing: $(FLOW_DIR)/timing_func.txt $(FLOW_DIR)/timing_shift.txt
$(FLOW_DIR)/timing_%.txt: $(FLOW_DIR)/place.def constraints/cwd_rx_%.sdc flow/report_timing.tcl
	STAGE_ODB=$(ORFS_RESULTS)/3_place.odb MODE_SDC=constraints/cwd_rx_$*.sdc \
		$(LAYPNR) -exit flow/report_timing.tcl > $@.log 2>&1
	@grep -v "^read " $@.log > $@
	@grep -E "^(worst slack|tns)" $@
	@if grep -E "STA-0363|STA-0366|STA-0473|not found|unconstrained endpoint|missing set_" $@; then \
		echo "constraints of $* leave something out"; rm $@; exit 1; fi
