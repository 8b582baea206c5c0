# Power breakdown and register load rates of a signed-off layout
# The defaults are release 1.2. For 2.0, point POWER_SIGNOFF at its sign-off
# folder and POWER_NETLIST at its netlist.
POWER_SIGNOFF ?= build/eco2/signoff
POWER_NETLIST ?= build/eco2/handoff/cwd_rx.v
POWER_DIR ?= build/power
power_inputs = $(POWER_SIGNOFF)/power/instances.tsv $(POWER_SIGNOFF)/activity/activity.tcl \
	$(POWER_SIGNOFF)/report.json $(POWER_NETLIST)

.PHONY: power-breakdown load-rates power-breakdown-bad
power-breakdown: $(POWER_DIR)/breakdown.rst
load-rates: $(POWER_DIR)/load_rates.rst

$(POWER_DIR)/breakdown.rst: $(power_inputs) scripts/power_breakdown.tcl
	@mkdir -p $(POWER_DIR)
	SIGNOFF_DIR=$(POWER_SIGNOFF) NETLIST=$(POWER_NETLIST) POWER_TABLES=$@ \
		tclsh scripts/power_breakdown.tcl > $(POWER_DIR)/breakdown.log 2>&1 || { cat $(POWER_DIR)/breakdown.log; rm -f $@; exit 1; }
	@cat $(POWER_DIR)/breakdown.log

$(POWER_DIR)/load_rates.rst: $(power_inputs) scripts/load_rates.tcl scripts/power_breakdown.tcl
	@mkdir -p $(POWER_DIR)
	SIGNOFF_DIR=$(POWER_SIGNOFF) NETLIST=$(POWER_NETLIST) LOAD_RATES=$@ \
		tclsh scripts/load_rates.tcl > $(POWER_DIR)/load_rates.log 2>&1 || { cat $(POWER_DIR)/load_rates.log; rm -f $@; exit 1; }
	@cat $(POWER_DIR)/load_rates.log

# The breakdown has to fail on an instance table cut short, here after its
# first 60,000 rows.
power-breakdown-bad: $(power_inputs)
	@mkdir -p $(POWER_DIR)/bad/power $(POWER_DIR)/bad/activity
	head -n 60001 $(POWER_SIGNOFF)/power/instances.tsv > $(POWER_DIR)/bad/power/instances.tsv
	ln -sf $(abspath $(POWER_SIGNOFF)/activity/activity.tcl) $(POWER_DIR)/bad/activity/activity.tcl
	ln -sf $(abspath $(POWER_SIGNOFF)/report.json) $(POWER_DIR)/bad/report.json
	@if SIGNOFF_DIR=$(POWER_DIR)/bad NETLIST=$(POWER_NETLIST) POWER_TABLES=$(POWER_DIR)/bad/breakdown.rst \
		tclsh scripts/power_breakdown.tcl > $(POWER_DIR)/bad/breakdown.log 2>&1; then \
		echo "power_breakdown.tcl passed a truncated instance table"; exit 1; fi
	@grep "^FAIL:" $(POWER_DIR)/bad/breakdown.log
