# Synthesis, floorplan and placement of cwd_rx
# gatesyn synthesizes, laypnr runs OpenROAD-flow-scripts and eqcheck proves
# the placed netlist against the RTL.

FLOW_DIR := build/flow
FLOW_THREADS := 8
GATESYN := gatesyn
LAYPNR := $(shell command -v laypnr)
EQCHECK := eqcheck
RTL_FILES := $(sort $(wildcard rtl/*.sv))

# Sources, scripts and settings that release 2.0 gives on the command line
# of a second make (tools/release2.mk). gatesyn runs the first script, which
# may source the others. The final GDS is copied in tools/backend.mk.
SYNTHESIS_SCRIPTS := tools/synth.tcl
LAYOUT_CONFIG := flow/config.mk
FLOORPLAN_INPUTS := flow/config.mk flow/outline.tcl flow/tracks.tcl flow/layers.tcl flow/scan_cells.tcl \
	flow/scan_replace.tcl flow/pins.tcl flow/pins_afe.txt flow/pins_uplink.txt flow/macros.tcl flow/pdn.tcl
PLACE_INPUTS := flow/scan_stitch.tcl flow/place_repair.tcl
FINAL_GDS_COPY := cp

ORFS_RESULTS := $(FLOW_DIR)/orfs/results/ihp-sg13g2/cwd_rx/base
ORFS_LOGS := $(FLOW_DIR)/orfs/logs/ihp-sg13g2/cwd_rx/base
ORFS_REPORTS := $(FLOW_DIR)/orfs/reports/ihp-sg13g2/cwd_rx/base
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/$(LAYOUT_CONFIG) WORK_HOME=$(CURDIR)/$(FLOW_DIR)/orfs \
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

$(FLOW_DIR)/sums/synth.sum: FORCE $(RTL_FILES) $(SYNTHESIS_SCRIPTS) $(FUNC_SDC)
	$(content_sum)
$(FLOW_DIR)/sums/floorplan.sum: FORCE $(FLOW_DIR)/synth/cwd_rx.v $(FLOORPLAN_INPUTS)
	$(content_sum)
$(FLOW_DIR)/sums/place.sum: FORCE $(FLOW_DIR)/sums/floorplan.sum $(PLACE_INPUTS)
	$(content_sum)

# Synthesis
.PHONY: synth
synth: $(FLOW_DIR)/synth/cwd_rx.v
$(FLOW_DIR)/synth/cwd_rx.v: $(FLOW_DIR)/sums/synth.sum
	@mkdir -p $(dir $@)
	rm -rf $(FLOW_DIR)/synth/stages
	$(GATESYN) $(firstword $(SYNTHESIS_SCRIPTS)) $(FLOW_DIR)/synth $(RTL_FILES) > $(FLOW_DIR)/synth/synth.log 2>&1 \
		|| (tail -20 $(FLOW_DIR)/synth/synth.log; exit 1)
	@grep -E "FLOW-040|ERROR" $(FLOW_DIR)/synth/synth.log || true

# Cells by unit, from a second build that keeps the units apart
.PHONY: cell-count
cell-count: $(FLOW_DIR)/synth/cells_by_unit.txt
$(FLOW_DIR)/synth/cells_by_unit.txt: $(FLOW_DIR)/sums/synth.sum
	@mkdir -p $(dir $@)
	$(GATESYN) $(firstword $(SYNTHESIS_SCRIPTS)) -units $(FLOW_DIR)/synth $(RTL_FILES) > $(FLOW_DIR)/synth/units.log 2>&1 \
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
# The flat netlist is proved against the RTL through a second build that keeps
# the output stage apart: that build's top against the RTL with the output
# stage as a box, its output stage against the RTL of that module, and the
# flat netlist against that build register by register. The output stage reads
# its queue past the end in states that reset never reaches. eqcheck shows
# that on the stage alone in seconds, but gives up on it in the flat design.
# The placed netlist is then proved against the flat one.
# eqcheck refuses paths through links and inputs in its own folder, so each
# job runs in the real build folder with its inputs one level below.
EQUIVALENCE_DIR = $(realpath $(FLOW_DIR))/equivalence
EQUIVALENCE_THREADS := 6
EQUIVALENCE_BUDGET_S := 600
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SLOW_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(SRAM_DIR)/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib \
	$(SRAM_DIR)/lib/RM_IHPSG13_1P_256x16_c2_bm_bist_slow_1p08V_125C.lib
ALL_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	$(SRAM_DIR)/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef $(SRAM_DIR)/lef/RM_IHPSG13_1P_256x16_c2_bm_bist.lef

# Job file lines
EQUIVALENCE_JOB = \
	"liberty_files: [$(shell echo $(SLOW_LIBS) | sed 's/ /, /g')]" \
	"constants: {scan_en: 0}" \
	"threads: $(EQUIVALENCE_THREADS)" \
	"budget_wall_s: $(EQUIVALENCE_BUDGET_S)" \
	"report_json: report.json"
EQUIVALENCE_TOP = \
	"verilog_design1_top: cwd_rx" \
	"verilog_design2_top: cwd_rx" \
	"clock: [core_clk, fabric_clk]" \
	"control_rule: off"
EQUIVALENCE_FROM_RTL = \
	"input_paths:" \
	"  - ['in/reference.v', 'in/reference.v.boxes']" \
	"  - ['in/proof.v', 'in/reference.v.boxes']" \
	"mode: replace" \
	"unset_registers: chosen_after_reset" \
	"golden_x: free" \
	"coarse_cells: true"
EQUIVALENCE_PAIRED = \
	"mode: strict" \
	"registers: paired"
run_eqcheck = cd $(1) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -1 eqcheck.log | cut -c1-300; exit $$status
gatesyn_reference = $(GATESYN) ref $(addprefix --lib ,$(SLOW_LIBS)) -o $(1)/in/reference.v $(2) $(RTL_FILES) > $(1)/reference.log 2>&1

.PHONY: equivalence
equivalence: $(FLOW_DIR)/equivalence_synth.pass $(FLOW_DIR)/equivalence_place.pass

$(FLOW_DIR)/equivalence_synth.pass: $(FLOW_DIR)/equivalence_top.pass $(FLOW_DIR)/equivalence_output.pass \
		$(FLOW_DIR)/equivalence_split.pass
	touch $@

# Proof build
$(FLOW_DIR)/synth/proof.v: $(FLOW_DIR)/sums/synth.sum
	@mkdir -p $(dir $@)
	$(GATESYN) $(firstword $(SYNTHESIS_SCRIPTS)) -proof $(FLOW_DIR)/synth $(RTL_FILES) > $(FLOW_DIR)/synth/proof.log 2>&1 \
		|| (tail -20 $(FLOW_DIR)/synth/proof.log; exit 1)

# Top with the output stage as a box
$(FLOW_DIR)/equivalence_top.pass: $(FLOW_DIR)/synth/proof.v
	rm -rf $(EQUIVALENCE_DIR)/top $@
	mkdir -p $(EQUIVALENCE_DIR)/top/in
	$(call gatesyn_reference,$(EQUIVALENCE_DIR)/top,--top cwd_rx --blackbox cwd_output)
	awk '/^module cwd_output\(/ { skip = 1 } !skip { print } /^endmodule/ { skip = 0 }' \
		$< > $(EQUIVALENCE_DIR)/top/in/proof.v
	printf '%s\n' $(EQUIVALENCE_FROM_RTL) \
		"reset: {core_rst_n: 0, fabric_rst_n: 0}" \
		"reset_cycles: 4" \
		$(EQUIVALENCE_TOP) $(EQUIVALENCE_JOB) > $(EQUIVALENCE_DIR)/top/job.yaml
	$(call run_eqcheck,$(EQUIVALENCE_DIR)/top)
	touch $@

# Output stage alone
# The stage is proved from one clock of its own reset. Any core reset that an
# edge samples reaches it through the synchronizer, so that covers the top.
$(FLOW_DIR)/equivalence_output.pass: $(FLOW_DIR)/synth/proof.v
	rm -rf $(EQUIVALENCE_DIR)/output $@
	mkdir -p $(EQUIVALENCE_DIR)/output/in
	$(call gatesyn_reference,$(EQUIVALENCE_DIR)/output,--top cwd_output)
	awk '/^module cwd_output\(/ { keep = 1 } keep { print } /^endmodule/ { keep = 0 }' \
		$< > $(EQUIVALENCE_DIR)/output/in/proof.v
	printf '%s\n' $(EQUIVALENCE_FROM_RTL) \
		"reset: {rst_n: 0}" \
		"reset_cycles: 1" \
		"verilog_design1_top: cwd_output" \
		"verilog_design2_top: cwd_output" \
		"clock: [clk]" \
		$(EQUIVALENCE_JOB) > $(EQUIVALENCE_DIR)/output/job.yaml
	$(call run_eqcheck,$(EQUIVALENCE_DIR)/output)
	touch $@

# Flat netlist against the proof build
$(FLOW_DIR)/equivalence_split.pass: $(FLOW_DIR)/synth/cwd_rx.v $(FLOW_DIR)/synth/proof.v
	rm -rf $(EQUIVALENCE_DIR)/split $@
	mkdir -p $(EQUIVALENCE_DIR)/split/in
	cp $(FLOW_DIR)/synth/cwd_rx.v $(EQUIVALENCE_DIR)/split/in/synth.v
	cp $(FLOW_DIR)/synth/proof.v $(EQUIVALENCE_DIR)/split/in/proof.v
	printf '%s\n' \
		"input_paths: ['in/synth.v', 'in/proof.v']" \
		$(EQUIVALENCE_PAIRED) $(EQUIVALENCE_TOP) $(EQUIVALENCE_JOB) > $(EQUIVALENCE_DIR)/split/job.yaml
	$(call run_eqcheck,$(EQUIVALENCE_DIR)/split)
	touch $@

# Placed netlist against the flat one
# The scan outputs of placement have no counterpart in synthesis, so they are
# taken off both netlists.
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
		$(EQUIVALENCE_PAIRED) $(EQUIVALENCE_TOP) $(EQUIVALENCE_JOB) > $(EQUIVALENCE_DIR)/place/job.yaml
	$(call run_eqcheck,$(EQUIVALENCE_DIR)/place)
	touch $@

# Placed timing by mode
# A name in the constraints that matches nothing, or an endpoint that no
# constraint reaches, fails the step.
.PHONY: timing
timing: $(FLOW_DIR)/timing_func.txt $(FLOW_DIR)/timing_shift.txt
$(FLOW_DIR)/timing_%.txt: $(FLOW_DIR)/place.def $(FUNC_SDC) $(MODE_SHIFT_SDC) flow/report_timing.tcl
	STAGE_ODB=$(ORFS_RESULTS)/3_place.odb MODE_SDC=$(call mode_sdc,$*) \
		$(LAYPNR) -exit flow/report_timing.tcl > $@.log 2>&1
	@grep -v "^read " $@.log > $@
	@grep -E "^(worst slack|tns)" $@
	@if grep -E "STA-0363|STA-0366|STA-0473|not found|unconstrained endpoint|missing set_" $@; then \
		echo "constraints of $* leave something out"; rm $@; exit 1; fi
