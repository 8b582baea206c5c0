# Command path testbench of release 3.2 (tests/command), in the simulator and
# in Verilator, and its check on the RTL of 3.1

R32_COMMAND_DIR := build/r32_command
R32_COMMAND_TB := tests/command/cwd_rx_command_tb.sv
R32_COMMAND_RTL := $(sort $(filter-out $(addprefix release3/rtl/,$(notdir $(wildcard release32/rtl/*.sv))),$(wildcard release3/rtl/*.sv)) $(wildcard release32/rtl/*.sv))
R32_COMMAND_OLD_RTL := $(sort $(wildcard release3/rtl/*.sv))
R32_COMMAND_THREADS := 3
# Deferred, because sim.mk is read after this file.
R32_COMMAND_VERILATOR = $(filter-out --top-module cwd_rx_tb,$(VERILATOR_FLAGS)) --top-module cwd_rx_command_tb

# Runs as test:seed:period:start. A random start draws every register of
# cwd_rx from the seed, in two states in the simulator and through
# +verilator+rand+reset+2 in Verilator. The simulator's two-state runs take
# about three times as long, so only one of them is in the list.
R32_COMMAND_RUNS := fabric_reset_skew:1:6.25:fixed core_reset_ready:1:6.25:fixed reset_phases:1:6.25:fixed \
	reset_phases:2:7:fixed core_reset_ready:3:7:random
R32_COMMAND_VERILATOR_RUNS := fabric_reset_skew:1:6.25:fixed core_reset_ready:1:6.25:fixed \
	reset_phases:1:6.25:fixed fabric_reset_skew:4:7:random core_reset_ready:5:7:random reset_phases:6:6.25:random

R32_COMMAND_POPPY = poppy sim +define+FUNCTIONAL --timescale 1ns/1ps -nospecify $(KIT_MODELS) $(1) \
	$(R32_COMMAND_TB) --top cwd_rx_command_tb --threads 1 --build-threads $(R32_COMMAND_THREADS) --seed 1

# $(1) command, $(2) log, $(3) run name. A run passes on BENCH PASS as its
# last verdict, no error and exit 0. Verilator exits 0 after $error under
# +verilator+error+limit, so the log decides as much as the exit code.
define r32_command_run
	began=$$(date +%s%N); \
	$(1) > $(2) 2>&1; status=$$?; \
	millis=$$(( ($$(date +%s%N) - began) / 1000000 )); \
	verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(2) | tail -1); \
	errors=$$(grep -cE '^(ERROR|FATAL):|%(Error|Fatal)' $(2)); \
	printf '%-40s %-10s %4d errors  exit %-3d %6d ms\n' "$(3)" "$${verdict:-no verdict}" "$$errors" \
		"$$status" "$$millis"; \
	grep -E 'longest clear|landed after' $(2) | sed 's/^/    /'; \
	[ "$$verdict" = "BENCH PASS" ] && [ "$$errors" -eq 0 ] && [ "$$status" -eq 0 ]
endef

$(R32_COMMAND_DIR)/new/obj/Vcwd_rx_command_tb: $(R32_COMMAND_RTL) $(R32_COMMAND_TB)
	@mkdir -p $(R32_COMMAND_DIR)/new
	verilator $(R32_COMMAND_VERILATOR) -Mdir $(R32_COMMAND_DIR)/new/obj $(KIT_MODELS) $(R32_COMMAND_RTL) \
		$(R32_COMMAND_TB) > $(R32_COMMAND_DIR)/new/build.log 2>&1 || \
		(tail -40 $(R32_COMMAND_DIR)/new/build.log; exit 1)

$(R32_COMMAND_DIR)/old/obj/Vcwd_rx_command_tb: $(R32_COMMAND_OLD_RTL) $(R32_COMMAND_TB)
	@mkdir -p $(R32_COMMAND_DIR)/old
	verilator $(R32_COMMAND_VERILATOR) -Mdir $(R32_COMMAND_DIR)/old/obj $(KIT_MODELS) $(R32_COMMAND_OLD_RTL) \
		$(R32_COMMAND_TB) > $(R32_COMMAND_DIR)/old/build.log 2>&1 || \
		(tail -40 $(R32_COMMAND_DIR)/old/build.log; exit 1)

.PHONY: r32-command-bench r32-command-bench-old
r32-command-bench: $(R32_COMMAND_DIR)/new/obj/Vcwd_rx_command_tb
	@test -n "$(wildcard release32/rtl/*.sv)" || { echo "FAIL: no RTL in release32/rtl"; exit 1; }
	@failed=0; \
	for run in $(R32_COMMAND_RUNS); do \
		set -- $$(echo $$run | tr : ' '); test=$$1; seed=$$2; period=$$3; start=$$4; \
		log=$(R32_COMMAND_DIR)/new/$$test.$$seed.$$start.log; \
		random=""; [ "$$start" = random ] && random="--two-state=random:$$seed --two-state-module cwd_rx"; \
		$(call r32_command_run,$(call R32_COMMAND_POPPY,$(R32_COMMAND_RTL)) $$random \
			+test=$$test +seed=$$seed +period_ns=$$period,$$log,poppy $$test seed $$seed $$period ns $$start) \
			|| failed=1; \
	done; \
	for run in $(R32_COMMAND_VERILATOR_RUNS); do \
		set -- $$(echo $$run | tr : ' '); test=$$1; seed=$$2; period=$$3; start=$$4; \
		log=$(R32_COMMAND_DIR)/new/$$test.$$seed.$$start.verilator.log; \
		random=""; [ "$$start" = random ] && random="+verilator+rand+reset+2 +verilator+seed+$$seed"; \
		$(call r32_command_run,$< +test=$$test +seed=$$seed +period_ns=$$period $$random \
			+verilator+error+limit+1000000,$$log,verilator $$test seed $$seed $$period ns $$start) \
			|| failed=1; \
	done; \
	if [ $$failed -eq 0 ]; then echo "r32-command-bench: every run passes"; \
	else echo "r32-command-bench: FAIL, see $(R32_COMMAND_DIR)/new"; exit 1; fi

# On 3.1 each fault's test must end in BENCH FAIL with its own message, in
# the simulator and in Verilator.
R32_COMMAND_SAYS_fabric_reset_skew := a value never sent to it|that no read asked for
R32_COMMAND_SAYS_core_reset_ready := cmd_ready 1 at a fabric edge

r32-command-bench-old: $(R32_COMMAND_DIR)/old/obj/Vcwd_rx_command_tb
	@test -n "$(R32_COMMAND_OLD_RTL)" || { echo "FAIL: no RTL in release3/rtl"; exit 1; }
	@failed=0; \
	for test in fabric_reset_skew core_reset_ready; do \
		case $$test in \
			fabric_reset_skew) message="$(R32_COMMAND_SAYS_fabric_reset_skew)";; \
			*) message="$(R32_COMMAND_SAYS_core_reset_ready)";; \
		esac; \
		for engine in poppy verilator; do \
			log=$(R32_COMMAND_DIR)/old/$$test.$$engine.log; \
			if [ $$engine = poppy ]; then \
				$(call R32_COMMAND_POPPY,$(R32_COMMAND_OLD_RTL)) +test=$$test +seed=1 \
					+period_ns=$(R3_PERIOD) > $$log 2>&1; \
			else \
				$< +test=$$test +seed=1 +period_ns=$(R3_PERIOD) +verilator+error+limit+1000000 > $$log 2>&1; \
			fi; \
			verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
			if [ "$$verdict" != "BENCH FAIL" ]; then \
				echo "$$test ($$engine): $${verdict:-no verdict} on 3.1, the fault is not caught"; failed=1; \
			elif ! grep -qE "$$message" $$log; then \
				echo "$$test ($$engine): fails on 3.1, but not at its own check"; failed=1; \
			else \
				errors=$$(grep -oE '[0-9]+ errors$$' $$log | tail -1); \
				echo "$$test ($$engine): fails on 3.1 ($$errors), first of its own:"; \
				grep -m1 -E "$$message" $$log | \
					sed -E 's/.*cwd_rx_command_tb.sv:[0-9]+: (Assertion failed in [^:]*: )?/    /'; \
			fi; \
		done; \
	done; exit $$failed
