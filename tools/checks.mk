# Own checks of the placed and the final layout
# laypnr runs the floorplan, layout, pin and clock scripts. OpenROAD extracts
# the parasitics for the clock report, and tclsh reads the GDS. This file is
# read after tools/backend.mk and before tools/flow.mk, so its targets and
# prerequisites use the paths of tools/backend.mk.

CHECK_THREADS := 2
CHECK_LAYPNR = $(LAYPNR) -threads $(CHECK_THREADS) -exit

# Macro names that differ from the flow's, as the floorplan check's
# environment (release 3.0 names the banks of its output buffer here)
FLOORPLAN_CHECK_SETTINGS :=

# Floorplan and scan check of the placed design
.PHONY: check-floorplan check-floorplan-bad
check-floorplan: $(PLACE_DEF)
	$(FLOORPLAN_CHECK_SETTINGS) PLACED_DEF=$< $(CHECK_LAYPNR) scripts/check_floorplan.tcl > $(FLOW_DIR)/check_floorplan.log 2>&1; \
		status=$$?; grep -E "^(FAIL|floorplan check)" $(FLOW_DIR)/check_floorplan.log; exit $$status

# The check has to fail on pin lists in which two AFE pins are swapped.
check-floorplan-bad: $(PLACE_DEF)
	if $(FLOORPLAN_CHECK_SETTINGS) PLACED_DEF=$< PIN_LISTS="tests/cases/pins_afe_swapped.txt flow/pins_uplink.txt" \
		$(CHECK_LAYPNR) scripts/check_floorplan.tcl > $(FLOW_DIR)/check_floorplan_bad.log 2>&1; then \
		echo "floorplan check passed a swapped pin list"; exit 1; fi
	grep "^FAIL" $(FLOW_DIR)/check_floorplan_bad.log

# Checks of the final layout
# The tree is built for 150 ps of skew, and routing adds up to about half
# again. Insertion is held to 1.6 ns at the slow corner, where the 5%
# derates then cost at most 80 ps on the part of two paths that is not
# shared. The port register limit is the sign-off's 300 ps.
CLOCK_LIMITS := CLOCK_SKEW_LIMIT=0.30 CLOCK_INSERTION_LIMIT=1.60 PORT_SPREAD_LIMIT=0.30
CLOCK_SPEF := $(ROUTE_DIR)/reports/clock.spef
CORNERS_CHECKED := slow fast
FLOORPLAN_VALUES := FLOORPLAN_ASPECT=$(shell sed -n 's/^export FLOORPLAN_ASPECT = //p' flow/config.mk) \
	FLOORPLAN_UTILIZATION=$(shell sed -n 's/^export FLOORPLAN_UTILIZATION = //p' flow/config.mk)
FINAL_UTILIZATION_MAX := 64
PIN_LINES := pins off the south edge|the pin lists name every port|pins west to east
GDS_STRUCTURES := cwd_rx $(shell sed -n 's/^SRAM_MACROS = //p' flow/config.mk) $(FILL_CELLS)

.PHONY: clock-report check-layout check-pins check-topmetal2 backend-checks
backend-checks: clock-report check-layout check-pins check-topmetal2

# laypnr's own extraction puts the insertion delay 30 to 50 ps below that of
# OpenROAD's, which the sign-off uses, so OpenROAD writes the SPEF and laypnr
# only reads it.
$(CLOCK_SPEF): $(ROUTE_DIR)/final.def scripts/clock_report.tcl
	@mkdir -p $(dir $@)
	ROUTED_DEF=$< WRITE_SPEF=$@.new openroad -threads $(CHECK_THREADS) -exit -no_splash scripts/clock_report.tcl \
		> $(ROUTE_DIR)/clock_spef.log 2>&1 || (tail -20 $(ROUTE_DIR)/clock_spef.log; exit 1)
	mv $@.new $@

clock-report: $(foreach mode,$(MODES),$(foreach corner,$(CORNERS_CHECKED),$(ROUTE_DIR)/clock_$(mode)_$(corner).txt))
$(ROUTE_DIR)/clock_%.txt: $(ROUTE_DIR)/final.def $(CLOCK_SPEF) scripts/clock_report.tcl
	corner=$(word 2,$(subst _, ,$*)); \
	ROUTED_DEF=$< READ_SPEF=$(CLOCK_SPEF) CORNER=$$corner MODE_SDC=$(call mode_sdc,$(word 1,$(subst _, ,$*))) \
		$(CLOCK_LIMITS) $(CHECK_LAYPNR) scripts/clock_report.tcl > $@.log 2>&1; \
		status=$$?; grep -E "^(pass|FAIL|info|core_clk|fabric_clk|clock report)" $@.log | tee $@.new; \
		[ $$status -eq 0 ] && mv $@.new $@

check-layout: $(ROUTE_DIR)/final.def
	FINAL_DEF=$< $(FLOORPLAN_VALUES) FINAL_UTILIZATION_MAX=$(FINAL_UTILIZATION_MAX) \
		$(CHECK_LAYPNR) scripts/check_layout.tcl > $(ROUTE_DIR)/check_layout.log 2>&1; \
		status=$$?; grep -E "^(pass|FAIL|info)" $(ROUTE_DIR)/check_layout.log; exit $$status

# Pin side and order come from the floorplan check, run on the final DEF.
# Only its pin lines count here: its utilization and halo rules are for the
# placed design.
check-pins: $(ROUTE_DIR)/final.def
	-PLACED_DEF=$< $(CHECK_LAYPNR) scripts/check_floorplan.tcl > $(ROUTE_DIR)/check_pins.log 2>&1
	@grep -E "^(pass|FAIL): ([0-9]+ )?($(PIN_LINES))" $(ROUTE_DIR)/check_pins.log
	@[ $$(grep -cE "^pass: ([0-9]+ )?($(PIN_LINES))" $(ROUTE_DIR)/check_pins.log) -eq 3 ]

check-topmetal2: $(ROUTE_DIR)/final.gds
	tclsh scripts/check_topmetal2.tcl $< $(GDS_STRUCTURES) > $(ROUTE_DIR)/check_topmetal2.log 2>&1; \
		status=$$?; grep -E "^(pass|FAIL|info)" $(ROUTE_DIR)/check_topmetal2.log; exit $$status

# Each check has to fail on a bad input:
#   clock-report-bad     a clock slew limit of 20 ps (tests/cases), and
#                        skew and insertion limits of 50 ps
#   check-layout-bad     a 1:1 outline and a 50% ceiling on utilization
#   check-pins-bad       two AFE pins swapped in the list (tests/cases)
#   check-topmetal2-bad  a small GDS with one TopMetal2 box, and the final
#                        GDS cut short; the same GDS with the box on
#                        TopMetal1 instead has to pass
.PHONY: backend-checks-bad clock-report-bad check-layout-bad check-pins-bad check-topmetal2-bad
backend-checks-bad: clock-report-bad check-layout-bad check-pins-bad check-topmetal2-bad

clock-report-bad: $(ROUTE_DIR)/final.def $(CLOCK_SPEF)
	if ROUTED_DEF=$< READ_SPEF=$(CLOCK_SPEF) CORNER=slow MODE_SDC=tests/cases/clock_slew_limit.sdc \
		CLOCK_SKEW_LIMIT=0.05 CLOCK_INSERTION_LIMIT=0.05 PORT_SPREAD_LIMIT=0.30 \
		$(CHECK_LAYPNR) scripts/clock_report.tcl > $(ROUTE_DIR)/clock_bad.log 2>&1; then \
		echo "clock report passed a bad input"; exit 1; fi
	grep -E "^FAIL" $(ROUTE_DIR)/clock_bad.log

check-layout-bad: $(ROUTE_DIR)/final.def
	if FINAL_DEF=$< FLOORPLAN_ASPECT=1 FLOORPLAN_UTILIZATION=53 FINAL_UTILIZATION_MAX=50 \
		$(CHECK_LAYPNR) scripts/check_layout.tcl > $(ROUTE_DIR)/check_layout_bad.log 2>&1; then \
		echo "layout check passed a bad input"; exit 1; fi
	grep -E "^FAIL" $(ROUTE_DIR)/check_layout_bad.log

check-pins-bad: $(ROUTE_DIR)/final.def
	-PLACED_DEF=$< PIN_LISTS="tests/cases/pins_afe_swapped.txt flow/pins_uplink.txt" \
		$(CHECK_LAYPNR) scripts/check_floorplan.tcl > $(ROUTE_DIR)/check_pins_bad.log 2>&1
	@grep -E "^FAIL: ([0-9]+ )?($(PIN_LINES))" $(ROUTE_DIR)/check_pins_bad.log

check-topmetal2-bad: $(ROUTE_DIR)/final.gds
	tclsh tests/cases/topmetal2_gds.tcl $(ROUTE_DIR)/topmetal2_clean.gds 126 $(GDS_STRUCTURES)
	tclsh tests/cases/topmetal2_gds.tcl $(ROUTE_DIR)/topmetal2_bad.gds 134 $(GDS_STRUCTURES)
	head -c -1001 $< > $(ROUTE_DIR)/topmetal2_short.gds
	tclsh scripts/check_topmetal2.tcl $(ROUTE_DIR)/topmetal2_clean.gds $(GDS_STRUCTURES) \
		> $(ROUTE_DIR)/check_topmetal2_clean.log 2>&1 || (cat $(ROUTE_DIR)/check_topmetal2_clean.log; exit 1)
	if tclsh scripts/check_topmetal2.tcl $(ROUTE_DIR)/topmetal2_bad.gds $(GDS_STRUCTURES) \
		> $(ROUTE_DIR)/check_topmetal2_bad.log 2>&1; then echo "TopMetal2 check passed a TopMetal2 box"; exit 1; fi
	grep -E "^FAIL: [1-9][0-9]* shapes on TopMetal2" $(ROUTE_DIR)/check_topmetal2_bad.log
	if tclsh scripts/check_topmetal2.tcl $(ROUTE_DIR)/topmetal2_short.gds $(GDS_STRUCTURES) \
		> $(ROUTE_DIR)/check_topmetal2_short.log 2>&1; then echo "TopMetal2 check passed a cut GDS"; exit 1; fi
	grep -E "^FAIL" $(ROUTE_DIR)/check_topmetal2_short.log
