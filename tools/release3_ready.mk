# Clock arrival at the registers that capture out_ready, routed 3.0 layout,
# functional mode
# The rules on ROUTE_DIR run in the second make of tools/release3.mk, where
# ROUTE_DIR, FUNC_SDC and CLOCK_SPEF are those of 3.0, so laypnr reads the
# SPEF that the clock report reads. Without READY_LEAD_LIMIT the check
# fails, because the limit belongs to 3.0 alone.

# The specification's limit (Release 3.0, Clock tree)
R3_READY_LEAD_LIMIT := 0.09

.PHONY: ready-arrival ready-arrival-bad r3-ready-arrival r3-ready-arrival-bad
ready-arrival: $(foreach corner,$(CORNERS_CHECKED),$(ROUTE_DIR)/ready_arrival_$(corner).txt)
$(ROUTE_DIR)/ready_arrival_%.txt: $(ROUTE_DIR)/final.def $(CLOCK_SPEF) scripts/ready_arrival.tcl $(FUNC_SDC)
	ROUTED_DEF=$< READ_SPEF=$(CLOCK_SPEF) CORNER=$* MODE_SDC=$(call mode_sdc,func) READY_LEAD_LIMIT=$(READY_LEAD_LIMIT) \
		$(CHECK_LAYPNR) scripts/ready_arrival.tcl > $(ROUTE_DIR)/ready_arrival_$*.log 2>&1; \
		status=$$?; grep -E "^(pass|FAIL|info|core_clk|out_ready|ready arrival)" $(ROUTE_DIR)/ready_arrival_$*.log | tee $@.new; \
		[ $$status -eq 0 ] && mv $@.new $@

# The check has to fail on a lead limit of -0.10 ns, which would have every
# out_ready register arrive at least 0.1 ns after the mean. In the routed
# layout they sit within about 0.04 ns of it on either side.
ready-arrival-bad: $(ROUTE_DIR)/final.def $(CLOCK_SPEF) scripts/ready_arrival.tcl $(FUNC_SDC)
	if ROUTED_DEF=$< READ_SPEF=$(CLOCK_SPEF) CORNER=slow MODE_SDC=$(call mode_sdc,func) READY_LEAD_LIMIT=-0.10 \
		$(CHECK_LAYPNR) scripts/ready_arrival.tcl > $(ROUTE_DIR)/ready_arrival_bad.log 2>&1; then \
		echo "the out_ready arrival check passed a lead limit of -0.10 ns"; exit 1; fi
	grep -E "^FAIL: out_ready register lead" $(ROUTE_DIR)/ready_arrival_bad.log

r3-ready-arrival:
	$(MAKE) --no-print-directory $(R3_LAYOUT) READY_LEAD_LIMIT=$(R3_READY_LEAD_LIMIT) ready-arrival

r3-ready-arrival-bad:
	$(MAKE) --no-print-directory $(R3_LAYOUT) ready-arrival-bad
