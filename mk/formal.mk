# Stage 5 half-band result proof of release 3.0 (tests/formal/README.rst)
FORMAL_DIR := build/formal
FORMAL_SBY := tests/formal/hb_result.sby
FORMAL_MUTANT := tests/cases/release3/gate_halfband_control_dropped.patch
FORMAL_RTL := cwd_reset_sync cwd_enable cwd_cic cwd_halfband cwd_hb_mac cwd_hb_coef_port \
	cwd_clock_gate cwd_sram_256x48 cwd_sram_256x16
FORMAL_INPUTS := $(FORMAL_SBY) $(wildcard tests/formal/*.sv) $(FORMAL_MUTANT) \
	$(addprefix release3/rtl/,$(addsuffix .sv,$(FORMAL_RTL)))

.PHONY: formal-hb-result formal-hb-result-bad
formal-hb-result: $(FORMAL_DIR)/src/patched.ok
	@rm -rf $(FORMAL_DIR)/prove
	sby -f -d $(FORMAL_DIR)/prove $(FORMAL_SBY) prove > $(FORMAL_DIR)/prove.log 2>&1 \
		|| { tail -20 $(FORMAL_DIR)/prove.log; exit 1; }
	@grep -q "successful proof by k-induction" $(FORMAL_DIR)/prove.log \
		|| { echo "the proof did not end by k-induction"; exit 1; }
	@grep -E "DONE \(PASS|Elapsed clock" $(FORMAL_DIR)/prove.log

# Copy of the 3.0 RTL with the mutant applied. The patch must take out the
# term and nothing else, so its copy is compared with the original.
$(FORMAL_DIR)/src/patched.ok: $(FORMAL_INPUTS)
	rm -rf $(FORMAL_DIR)/src
	mkdir -p $(FORMAL_DIR)/src/release3/rtl
	cp $(addprefix release3/rtl/,$(addsuffix .sv,$(FORMAL_RTL))) $(FORMAL_DIR)/src/release3/rtl/
	patch -s -p1 -d $(FORMAL_DIR)/src < $(FORMAL_MUTANT)
	@diff release3/rtl/cwd_halfband.sv $(FORMAL_DIR)/src/release3/rtl/cwd_halfband.sv \
		| grep -qx "< *|| result_valid" || { echo "the patch did not drop the result-valid term"; exit 1; }
	@[ $$(diff release3/rtl/cwd_halfband.sv $(FORMAL_DIR)/src/release3/rtl/cwd_halfband.sv | grep -c "^[<>]") -eq 1 ] \
		|| { echo "the patch changed more than one line"; exit 1; }
	@touch $@

# The same claim for a result of every stage is false: a stage 1 result
# waits for the next CIC sample. The induction must not prove it, and the
# bounded check must find it from reset.
formal-hb-result-bad: $(FORMAL_DIR)/src/patched.ok
	@rm -rf $(FORMAL_DIR)/every_stage $(FORMAL_DIR)/every_stage_bmc
	@sby -f -d $(FORMAL_DIR)/every_stage $(FORMAL_SBY) every_stage > $(FORMAL_DIR)/every_stage.log 2>&1; \
		if grep -q "DONE (PASS" $(FORMAL_DIR)/every_stage.log; then \
			echo "the induction proved a result of every stage taken at once"; exit 1; fi
	@grep -q "DONE (UNKNOWN\|DONE (FAIL" $(FORMAL_DIR)/every_stage.log \
		|| { tail -20 $(FORMAL_DIR)/every_stage.log; exit 1; }
	@grep -m1 "failed assertion .*gate_open" $(FORMAL_DIR)/every_stage.log
	@sby -f -d $(FORMAL_DIR)/every_stage_bmc $(FORMAL_SBY) every_stage_bmc > $(FORMAL_DIR)/every_stage_bmc.log 2>&1; \
		status=$$?; if [ $$status -ne 2 ]; then \
			echo "the bounded check of every stage ended with $$status, not 2"; exit 1; fi
	@grep -m1 "failed assertion .*gate_open" $(FORMAL_DIR)/every_stage_bmc.log
