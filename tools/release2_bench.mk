# Release 2.0 testbench runs, four-state check and CI function checks
# The bench of 1.0 runs on release2/rtl with the testbench that make r2-src
# patches, through the rules of tools/sim.mk in a second make.

R2_BENCH := BENCH_DIR=build/release2/bench BENCH_TB=build/release2/src/tb/cwd_rx_tb.sv \
	BENCH_DESIGN=build/release2/design.json BENCH_RTL="$(sort $(wildcard release2/rtl/*.sv))"
R2_BENCH_TARGETS := r2-bench r2-bench-verilator r2-bench-run r2-bench-run-verilator r2-xcheck
.PHONY: $(R2_BENCH_TARGETS)
$(R2_BENCH_TARGETS): r2-src
	$(MAKE) --no-print-directory $(subst r2-,,$@) $(R2_BENCH)

# Function checks of the sign-off on the 2.0 sources: lock, design, bench,
# coverage and mutants
.PHONY: ci-function-2
ci-function-2: r2-src
	signoff run signoff/cwd_rx_2.toml --only lock,design,bench,coverage,mutants -j 8 --out build/ci/function_2

# Mutants of the clock gate enables
# Each tests/cases/gate_*.patch breaks one gate's enable of 2.0, either
# closed for good or with one load condition left out, and one bench run in
# the simulator must then fail, through the bench's own checks or the gate
# assertion ("while its gate is closed"). The run is config unless the mutant
# shows only in another.
R2_GATE_DIR := build/release2/gate_bad
R2_GATE_PATCHES := $(sort $(wildcard tests/cases/gate_*.patch))
R2_GATE_TARGETS := $(patsubst tests/cases/%.patch,r2-gate-bad-%,$(R2_GATE_PATCHES))
R2_GATE_RUN_gate_output_write_dropped := +test=overflow +seed=7
gate_run = $(or $(R2_GATE_RUN_$(1)),+test=config +seed=5)

.PHONY: r2-gate-bad $(R2_GATE_TARGETS)
r2-gate-bad: $(R2_GATE_TARGETS)
	@echo "r2-gate-bad: $(words $(R2_GATE_TARGETS)) enable mutants, each caught"

$(R2_GATE_TARGETS): r2-gate-bad-%: r2-src
	@rm -rf $(R2_GATE_DIR)/$*
	@mkdir -p $(R2_GATE_DIR)/$*/release2
	@cp -r release2/rtl $(R2_GATE_DIR)/$*/release2/
	@patch -d $(R2_GATE_DIR)/$* -p1 -s --no-backup-if-mismatch < tests/cases/$*.patch
	@poppy sim +define+FUNCTIONAL --timescale 1ns/1ps -nospecify $(KIT_MODELS) \
		$$(ls $(R2_GATE_DIR)/$*/release2/rtl/*.sv | sort) build/release2/src/tb/cwd_rx_tb.sv --top cwd_rx_tb \
		--threads 1 --build-threads 1 --seed 1 $(call gate_run,$*) +period_ns=$(BENCH_PERIOD) \
		> $(R2_GATE_DIR)/$*/run.log 2>&1; status=$$?; \
	verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(R2_GATE_DIR)/$*/run.log | tail -1); \
	errors=$$(grep -cE '^(ERROR|FATAL):|%(Error|Fatal)' $(R2_GATE_DIR)/$*/run.log); \
	closed=$$(grep -c "while its gate is closed" $(R2_GATE_DIR)/$*/run.log); \
	if [ "$$verdict" = "BENCH PASS" ] && [ "$$errors" -eq 0 ] && [ "$$status" -eq 0 ]; then \
		echo "$*: $(call gate_run,$*) passed, the mutant survives"; exit 1; fi; \
	echo "$*: $(call gate_run,$*) fails ($${verdict:-no verdict}, $$errors errors, $$closed gate assertions)"
