# Release 3.0 testbench runs, four-state check and CI checks
# The bench that make r3-src patches runs on release3/rtl through the rules
# of tools/sim.mk in a second make, always at the core period of 3.0.

R3_BENCH = BENCH_DIR=$(R3_DIR)/bench BENCH_TB=$(R3_SRC)/tb/cwd_rx_tb.sv BENCH_DESIGN=$(R3_DIR)/design.json \
	BENCH_RTL="$(R3_RTL)" BENCH_PERIOD=$(R3_PERIOD)

# The simulator and Verilator write a run's log under the same name in one
# folder, and each target refreshes the sources first, so run these one
# after another.
R3_BENCH_TARGETS := r3-bench r3-bench-verilator r3-bench-run r3-bench-run-verilator r3-xcheck
.PHONY: $(R3_BENCH_TARGETS)
$(R3_BENCH_TARGETS): r3-src
	$(MAKE) --no-print-directory $(subst r3-,,$@) $(R3_BENCH)

# Function checks of the sign-off on the 3.0 sources: lock, design, bench,
# coverage and mutants
.PHONY: ci-function-3
ci-function-3: r3-src
	signoff run signoff/cwd_rx_160.toml --only lock,design,bench,coverage,mutants -j 8 --out build/ci/function_3

# Flow of 3.0 through placement, with its checks
.PHONY: ci-flow-3
ci-flow-3: r3-synth r3-place r3-timing r3-check-floorplan r3-check-floorplan-bad r3-pins-check-bad \
	r3-place-checks-bad r3-equivalence r3-early

# Mutants of the clock gate enables
# Each gate_*.patch of R3_GATE_CASES breaks one gate's enable in a copy of
# the 3.0 RTL (paths release3/rtl/...), and one bench run in the simulator
# must then fail, as for 2.0. The run is config unless R3_GATE_RUN_<name>
# names another. An empty list fails, so that CI cannot pass on no mutants.
R3_GATE_DIR := $(R3_DIR)/gate_bad
R3_GATE_CASES := tests/cases/release3

# Enable mutants of 3.0, one patch each in tests/cases/release3
R3_GATE_PATCHES := $(sort $(wildcard $(R3_GATE_CASES)/gate_*.patch))
# The DROPPED-read term shows only where the count is not zero when read,
# and bank 1 holds samples 256 to 511, which only a full buffer reaches.
R3_GATE_RUN_gate_output_write_dropped := +test=overflow +seed=7
R3_GATE_RUN_gate_output_write_dropped_count := +test=dropped +seed=10
R3_GATE_RUN_gate_output_read_data_1_closed := +test=overflow +seed=7

R3_GATE_TARGETS := $(patsubst $(R3_GATE_CASES)/%.patch,r3-gate-bad-%,$(R3_GATE_PATCHES))
r3_gate_run = $(or $(R3_GATE_RUN_$(1)),+test=config +seed=5)

.PHONY: r3-gate-bad $(R3_GATE_TARGETS)
r3-gate-bad: $(R3_GATE_TARGETS)
	@if [ -z "$(R3_GATE_TARGETS)" ]; then \
		echo "FAIL: r3-gate-bad found no enable mutants of 3.0 ($(R3_GATE_CASES)/gate_*.patch)"; exit 1; fi
	@echo "r3-gate-bad: $(words $(R3_GATE_TARGETS)) enable mutants, each caught"

$(R3_GATE_TARGETS): r3-gate-bad-%: r3-src
	@rm -rf $(R3_GATE_DIR)/$*
	@mkdir -p $(R3_GATE_DIR)/$*/release3/rtl
	@cp $(R3_RTL) $(R3_GATE_DIR)/$*/release3/rtl/
	@patch -d $(R3_GATE_DIR)/$* -p1 -s --no-backup-if-mismatch < $(R3_GATE_CASES)/$*.patch
	@poppy sim +define+FUNCTIONAL --timescale 1ns/1ps -nospecify $(KIT_MODELS) \
		$$(ls $(R3_GATE_DIR)/$*/release3/rtl/*.sv | sort) $(R3_SRC)/tb/cwd_rx_tb.sv --top cwd_rx_tb \
		--threads 1 --build-threads 1 --seed 1 $(call r3_gate_run,$*) +period_ns=$(R3_PERIOD) \
		> $(R3_GATE_DIR)/$*/run.log 2>&1; status=$$?; \
	verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(R3_GATE_DIR)/$*/run.log | tail -1); \
	errors=$$(grep -cE '^(ERROR|FATAL):|%(Error|Fatal)' $(R3_GATE_DIR)/$*/run.log); \
	closed=$$(grep -c "while its gate is closed" $(R3_GATE_DIR)/$*/run.log); \
	if [ "$$verdict" = "BENCH PASS" ] && [ "$$errors" -eq 0 ] && [ "$$status" -eq 0 ]; then \
		echo "$*: $(call r3_gate_run,$*) passed, the mutant survives"; exit 1; fi; \
	echo "$*: $(call r3_gate_run,$*) fails ($${verdict:-no verdict}, $$errors errors, $$closed gate assertions)"
# Extra testbench of 3.0 (tests/top), in the simulator and in Verilator
R3_EXTRA_DIR := $(R3_DIR)/extra_bench
R3_EXTRA_TB := tests/top/cwd_rx_extra_tb.sv
R3_EXTRA_TESTS := marker_response coef_reset
R3_EXTRA_CASES := tests/cases/release3
R3_EXTRA_VERILATOR = $(filter-out --top-module cwd_rx_tb,$(VERILATOR_FLAGS)) --top-module cwd_rx_extra_tb

# $(1) run command, $(2) log. A run passes on BENCH PASS as its last
# verdict, no error and exit 0.
define r3_extra_verdict
	$(1) > $(2) 2>&1; status=$$?; \
	verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(2) | tail -1); \
	errors=$$(grep -cE '^(ERROR|FATAL):|%(Error|Fatal)' $(2)); \
	[ "$$verdict" = "BENCH PASS" ] && [ "$$errors" -eq 0 ] && [ "$$status" -eq 0 ]
endef

.PHONY: r3-extra-bench r3-extra-bench-verilator r3-extra-bench-bad
r3-extra-bench:
	@mkdir -p $(R3_EXTRA_DIR)
	@failed=0; for test in $(R3_EXTRA_TESTS); do \
		$(call r3_extra_verdict,poppy sim +define+FUNCTIONAL --timescale 1ns/1ps -nospecify $(KIT_MODELS) \
			$(R3_RTL) $(R3_EXTRA_TB) --top cwd_rx_extra_tb --threads 1 --build-threads $(BENCH_THREADS) \
			--seed 1 +test=$$test +seed=1 +period_ns=$(R3_PERIOD),$(R3_EXTRA_DIR)/$$test.log) \
			&& echo "$$test: BENCH PASS" || { echo "$$test: fails, see $(R3_EXTRA_DIR)/$$test.log"; failed=1; }; \
	done; exit $$failed

$(R3_EXTRA_DIR)/obj/Vcwd_rx_extra_tb: $(R3_RTL) $(R3_EXTRA_TB)
	@mkdir -p $(R3_EXTRA_DIR)
	verilator $(R3_EXTRA_VERILATOR) -Mdir $(R3_EXTRA_DIR)/obj $(KIT_MODELS) $(R3_RTL) $(R3_EXTRA_TB) \
		> $(R3_EXTRA_DIR)/build.log 2>&1 || (tail -40 $(R3_EXTRA_DIR)/build.log; exit 1)

r3-extra-bench-verilator: $(R3_EXTRA_DIR)/obj/Vcwd_rx_extra_tb
	@failed=0; for test in $(R3_EXTRA_TESTS); do \
		$(call r3_extra_verdict,$< +test=$$test +seed=1 +verilator+error+limit+1000000 +period_ns=$(R3_PERIOD),$(R3_EXTRA_DIR)/$$test.verilator.log) \
			&& echo "$$test: BENCH PASS" || { echo "$$test: fails, see $(R3_EXTRA_DIR)/$$test.verilator.log"; failed=1; }; \
	done; exit $$failed

# Each extra_<test>.patch breaks a copy of the 3.0 RTL so that its test must
# fail with its own message. Verilator runs them, as the sign-off's mutant
# check does, because the simulator's unknowns would stop the command port
# of the never-reset mutant before the check is reached.
r3-extra-bench-bad:
	@failed=0; for test in $(R3_EXTRA_TESTS); do \
		case $$test in marker_response) message="markers in the first";; *) message="must be cancelled";; esac; \
		dir=$(R3_EXTRA_DIR)/bad_$$test; rm -rf $$dir; mkdir -p $$dir/release3/rtl; \
		cp $(R3_RTL) $$dir/release3/rtl/; \
		patch -d $$dir -p1 -s --no-backup-if-mismatch < $(R3_EXTRA_CASES)/extra_$$test.patch || exit 1; \
		verilator $(R3_EXTRA_VERILATOR) -Mdir $$dir/obj $(KIT_MODELS) $$(ls $$dir/release3/rtl/*.sv | sort) \
			$(R3_EXTRA_TB) > $$dir/build.log 2>&1 || { tail -20 $$dir/build.log; exit 1; }; \
		if $(call r3_extra_verdict,$$dir/obj/Vcwd_rx_extra_tb +test=$$test +seed=1 +verilator+error+limit+1000000 \
			+period_ns=$(R3_PERIOD),$$dir/run.log); then \
			echo "$$test: passed on extra_$$test.patch, the mutant survives"; failed=1; \
		elif ! grep -q "$$message" $$dir/run.log; then \
			echo "$$test: fails on extra_$$test.patch, but not at its own check"; failed=1; \
		else echo "$$test: fails on extra_$$test.patch, as it must"; fi; \
	done; exit $$failed

# Mutants of the run waiting (release 3.0.1)
# Each patch breaks a copy of the 3.0 RTL, and the run waiting must then fail
# at its own check: a coefficient write that a core reset does not cancel,
# a marker lost behind a pending response, and a read stage that holds the
# last sample. Verilator runs them, as for r3-extra-bench-bad.
R3_WAITING_DIR := $(R3_DIR)/waiting_bad
R3_WAITING_MUTANTS := extra_coef_reset extra_marker_response gate_output_read_dropped
R3_WAITING_SAYS_extra_coef_reset := the waiting write was not cancelled
R3_WAITING_SAYS_extra_marker_response := markers in the drain
R3_WAITING_SAYS_gate_output_read_dropped := LEVEL reads
R3_WAITING_TARGETS := $(addprefix r3-waiting-bad-,$(R3_WAITING_MUTANTS))

.PHONY: r3-waiting-bad $(R3_WAITING_TARGETS)
r3-waiting-bad: $(R3_WAITING_TARGETS)
	@echo "r3-waiting-bad: $(words $(R3_WAITING_TARGETS)) mutants, each caught by the run waiting"

$(R3_WAITING_TARGETS): r3-waiting-bad-%: r3-src
	@rm -rf $(R3_WAITING_DIR)/$*
	@mkdir -p $(R3_WAITING_DIR)/$*/release3/rtl
	@cp $(R3_RTL) $(R3_WAITING_DIR)/$*/release3/rtl/
	@patch -d $(R3_WAITING_DIR)/$* -p1 -s --no-backup-if-mismatch < $(R3_GATE_CASES)/$*.patch
	@verilator $(VERILATOR_FLAGS) -Mdir $(R3_WAITING_DIR)/$*/obj $(KIT_MODELS) \
		$$(ls $(R3_WAITING_DIR)/$*/release3/rtl/*.sv | sort) $(R3_SRC)/tb/cwd_rx_tb.sv \
		> $(R3_WAITING_DIR)/$*/build.log 2>&1 || { tail -20 $(R3_WAITING_DIR)/$*/build.log; exit 1; }
	@if $(call r3_extra_verdict,$(R3_WAITING_DIR)/$*/obj/Vcwd_rx_tb +test=waiting +seed=12 \
		+verilator+seed+1 +verilator+error+limit+1000000 +period_ns=$(R3_PERIOD),$(R3_WAITING_DIR)/$*/run.log); then \
		echo "waiting: passed on $*.patch, the mutant survives"; exit 1; \
	elif ! grep -q "$(R3_WAITING_SAYS_$*)" $(R3_WAITING_DIR)/$*/run.log; then \
		echo "waiting: fails on $*.patch, but not at its own check ($(R3_WAITING_SAYS_$*))"; exit 1; fi
	@echo "waiting: fails on $*.patch with \"$$(grep -m1 -o '$(R3_WAITING_SAYS_$*).*' $(R3_WAITING_DIR)/$*/run.log)\""
