# Power from the activity of a bench run on a layout's netlist
# Poppy runs one bench run on the netlist with the kit's cell models and
# writes the block's activity as SAIF. scripts/power_report.tcl turns it
# into power at the typical corner in OpenROAD, and scripts/grid_current.tcl
# into the grid current. The defaults are release 1.2.

POWER_OWN_DIR := build/power_own
POWER_THREADS := 2
# Two threads did not shorten the workload run (84 s, against 74 to 90 s
# on one).
POWER_SIM_THREADS := 1
POWER_TIMEOUT := 3600
POWER_BENCH ?= $(ECO2_DIR)/src/tb/cwd_rx_tb.sv
POWER_RESULTS ?= $(POWER_OWN_DIR)/1.2
power_script = openroad -threads $(POWER_THREADS) -no_splash -exit scripts/power_report.tcl

# One bench run with activity
# NETLIST is a Verilog netlist or a DEF, which is written out as Verilog
# first. RUN holds the bench's plusargs, FROM and TO the window in whole ns
# (Poppy counts in ps), and OUT the SAIF file. Without TO the run must end
# in BENCH PASS. With TO, Poppy stops the run at its last event before that
# time, which must come less than 10 ns before it, and without an error.
# The netlist and the bench (for 1.2, make eco2-src writes it) are named by
# their full paths, so that make takes them as they stand.
RUN ?= +test=workload +seed=1
OUT ?= $(POWER_OWN_DIR)/activity.saif
activity_netlist = $(if $(filter command line,$(origin NETLIST)),$(NETLIST),$(ECO2_DIR)/final.def)
activity_verilog = $(if $(filter %.def,$(activity_netlist)),$(dir $(OUT))netlist.v,$(activity_netlist))
activity_window = $(if $(FROM),--activity-from $(FROM)000) $(if $(TO),-timeout $(TO)000)

.PHONY: power-activity
power-activity: $(abspath $(POWER_BENCH) $(activity_netlist))
	@mkdir -p $(dir $(OUT))
	@if [ "$(activity_verilog)" != "$(activity_netlist)" ]; then \
		POWER_DEF=$(activity_netlist) POWER_NETLIST_OUT=$(activity_verilog) $(power_script) \
			> $(dir $(OUT))netlist.log 2>&1 || { tail -5 $(dir $(OUT))netlist.log; exit 1; }; fi
	@rm -f $(OUT) $(basename $(OUT)).status
	@echo "activity of $(RUN) on $(activity_netlist)$(if $(FROM), from $(FROM) ns)$(if $(TO), to $(TO) ns)"
	@start=$$(date +%s); \
	timeout $(POWER_TIMEOUT) poppy sim +define+FUNCTIONAL --timescale 1ns/1ps -nospecify \
		--threads $(POWER_SIM_THREADS) --build-threads $(POWER_SIM_THREADS) --seed 1 --top cwd_rx_tb \
		$(KIT_MODELS) $(activity_verilog) $(POWER_BENCH) \
		--activity $(OUT) --activity-scope cwd_rx_tb.dut $(activity_window) \
		--status $(basename $(OUT)).status --status-ended \
		$(RUN) +period_ns=$(BENCH_PERIOD) > $(basename $(OUT)).log 2>&1; \
	status=$$?; seconds=$$(( $$(date +%s) - start )); \
	grep -E '^(test |FIGURE |[a-z_]+: [0-9]+ samples|BENCH )' $(basename $(OUT)).log; \
	ended=$$(tail -1 $(basename $(OUT)).status 2>/dev/null); \
	errors=$$(grep -cE '^(ERROR|FATAL):' $(basename $(OUT)).log); \
	echo "exit $$status, $$errors errors, ended by '$$ended', $$seconds s"; \
	[ -s $(OUT) ] && [ "$$errors" -eq 0 ] || exit 1; \
	$(if $(TO),[ "$${ended%% *}" = timeout ] && [ "$${ended#* }" -gt $$(( $(TO)000 - 10000 )) ], \
		[ "$$status" -eq 0 ] && [ "$$(grep -E '^BENCH (PASS|FAIL)' $(basename $(OUT)).log | tail -1)" = "BENCH PASS" ])

# Power of a layout from an activity file
# DEF is the layout, SPEF its parasitics (without one they are estimated
# from the placement), ACTIVITY the SAIF file, REPORT the folder of the
# report and the instance table, and HELD_LOW nets that must stay low over
# the whole window.
.PHONY: power-report
power-report:
	@mkdir -p $(REPORT)
	@POWER_DEF=$(DEF) POWER_SPEF=$(SPEF) POWER_SDC=$(FUNC_SDC) POWER_ACTIVITY=$(ACTIVITY) \
		POWER_REPORT_DIR=$(REPORT) POWER_HELD_LOW="$(HELD_LOW)" $(power_script) > $(REPORT)/power.log 2>&1; \
		status=$$?; grep -E "^(info|power|FAIL)" $(REPORT)/power.log | tee $(REPORT)/power.txt; exit $$status

# Workload and frozen power of a layout
# DEF defaults to 1.2's final DEF with the hand-off SPEF of the typical
# corner. Another DEF has no SPEF unless one is given. POWER_BENCH names
# the bench and POWER_RESULTS the folder.
power_def = $(if $(DEF),$(DEF),$(ECO2_DIR)/final.def)
power_spef = $(if $(filter command line,$(origin SPEF)),$(SPEF),$(if $(DEF),,$(ECO2_DIR)/handoff/cwd_rx_typ.spef))

.PHONY: power-workload
power-workload:
	$(MAKE) --no-print-directory power-activity NETLIST=$(power_def) RUN="+test=workload +seed=1" \
		FROM= TO= OUT=$(POWER_RESULTS)/workload/activity.saif
	$(MAKE) --no-print-directory power-report DEF=$(power_def) SPEF=$(power_spef) \
		ACTIVITY=$(POWER_RESULTS)/workload/activity.saif REPORT=$(POWER_RESULTS)/workload

# The workload activity alone, for the checks below when it is missing
$(POWER_RESULTS)/workload/activity.saif:
	$(MAKE) --no-print-directory power-activity NETLIST=$(power_def) RUN="+test=workload +seed=1" \
		FROM= TO= OUT=$@


# Frozen power: the enable held low
# Of the design file's runs, kbounds holds afe_enable low longest after its
# configuration: a clear waits 5,010 core cycles for a boundary (174.19 to
# 209.26 us at 7 ns). The window keeps a few cycles off both ends, and the
# report fails if afe_enable moves inside it.
FROZEN_RUN := +test=kbounds +seed=6
FROZEN_FROM := 174200
FROZEN_TO := 209250

.PHONY: power-frozen power-frozen-bad
power-frozen:
	$(MAKE) --no-print-directory power-activity NETLIST=$(power_def) RUN="$(FROZEN_RUN)" \
		FROM=$(FROZEN_FROM) TO=$(FROZEN_TO) OUT=$(POWER_RESULTS)/frozen/activity.saif
	$(MAKE) --no-print-directory power-report DEF=$(power_def) SPEF=$(power_spef) HELD_LOW=afe_enable \
		ACTIVITY=$(POWER_RESULTS)/frozen/activity.saif REPORT=$(POWER_RESULTS)/frozen

# The frozen report has to fail on a window that starts 600 core cycles
# before the enable falls.
power-frozen-bad:
	$(MAKE) --no-print-directory power-activity NETLIST=$(power_def) RUN="$(FROZEN_RUN)" \
		FROM=170000 TO=$(FROZEN_TO) OUT=$(POWER_OWN_DIR)/bad/frozen_early.saif
	@if $(MAKE) --no-print-directory power-report DEF=$(power_def) SPEF= HELD_LOW=afe_enable \
		ACTIVITY=$(POWER_OWN_DIR)/bad/frozen_early.saif REPORT=$(POWER_OWN_DIR)/bad/frozen_early > /dev/null 2>&1; then \
		echo "the frozen report passed a window in which the enable is high"; exit 1; fi
	grep "^FAIL: afe_enable is high" $(POWER_OWN_DIR)/bad/frozen_early/power.txt

# The report has to fail on an activity file cut after its first 20,000
# nets, which leaves most pins without activity.
.PHONY: power-report-bad
power-report-bad: $(POWER_RESULTS)/workload/activity.saif
	@mkdir -p $(POWER_OWN_DIR)/bad
	{ head -n 20011 $<; printf ')\n)\n)\n)\n'; } > $(POWER_OWN_DIR)/bad/cut.saif
	@if $(MAKE) --no-print-directory power-report DEF=$(power_def) SPEF= \
		ACTIVITY=$(POWER_OWN_DIR)/bad/cut.saif REPORT=$(POWER_OWN_DIR)/bad/cut > /dev/null 2>&1; then \
		echo "the power report passed an activity file cut short"; exit 1; fi
	grep "^FAIL: only" $(POWER_OWN_DIR)/bad/cut/power.txt

# Grid current at the workload's own activity
# DEF defaults to 1.2's final DEF with the hand-off SPEF of the slow corner,
# and ACTIVITY to the workload activity of power-workload. Without a SPEF
# the script extracts the DEF itself.
grid_activity = $(if $(ACTIVITY),$(ACTIVITY),$(POWER_RESULTS)/workload/activity.saif)
grid_spef = $(if $(filter command line,$(origin SPEF)),$(SPEF),$(if $(DEF),,$(ECO2_DIR)/handoff/cwd_rx_slow.spef))
GRID_ACTIVITY_RUN = ROUTED_DEF=$(power_def) GRID_SPEF=$(grid_spef) GRID_ACTIVITY=$(grid_activity) \
	MODE_SDC=$(FUNC_SDC) openroad -threads $(POWER_THREADS) -no_splash -exit scripts/grid_current.tcl

.PHONY: grid-current-activity grid-current-activity-bad
grid-current-activity: $(grid_activity)
	@mkdir -p $(POWER_RESULTS)/grid
	REPORT_DIR=$(POWER_RESULTS)/grid GRID_FEED=pins $(GRID_ACTIVITY_RUN) > $(POWER_RESULTS)/grid/grid.log 2>&1; \
		status=$$?; grep -E "$(GRID_LINES)" $(POWER_RESULTS)/grid/grid.log | tee $(POWER_RESULTS)/grid/grid_current.txt; \
		exit $$status

# The same check has to fail on limits a twentieth of the kit's, on a
# current line.
grid-current-activity-bad: $(grid_activity)
	@mkdir -p $(POWER_OWN_DIR)/bad/grid
	@if REPORT_DIR=$(POWER_OWN_DIR)/bad/grid GRID_NETS=VDD GRID_LIMITS=tests/cases/grid_limits_low.lef \
		$(GRID_ACTIVITY_RUN) > $(POWER_OWN_DIR)/bad/grid.log 2>&1; then \
		echo "grid current check passed limits a twentieth of the kit's"; exit 1; fi
	grep -E "^FAIL: VDD .* ratio" $(POWER_OWN_DIR)/bad/grid.log
