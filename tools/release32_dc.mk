# Tests dc_limit and dc_limit_q of the extra testbench on the RTL of releases 3.2 and 3.1
R32_DC_DIR := build/r32_dc
R32_DC_RTL := $(sort $(filter-out $(addprefix release3/rtl/,$(notdir $(wildcard release32/rtl/*.sv))),$(wildcard release3/rtl/*.sv)) $(wildcard release32/rtl/*.sv))
R32_DC_OLD_RTL := $(sort $(wildcard release3/rtl/*.sv))
R32_DC_TB := tests/top/cwd_rx_extra_tb.sv
R32_DC_TESTS := dc_limit dc_limit_q
R32_DC_CASE := $(foreach test,$(R32_DC_TESTS),tests/cases/release32/$(test).param.hex tests/cases/release32/$(test).expect.hex)
R32_DC_PERIOD := 6.25
R32_DC_RUN := +test=$$test +seed=1 +period_ns=$(R32_DC_PERIOD)
# tools/sim.mk is read after this file, so the flags are taken when used.
R32_DC_VERILATOR = $(filter-out --top-module cwd_rx_tb,$(VERILATOR_FLAGS)) --top-module cwd_rx_extra_tb

# $(1) RTL files, $(2) log
r32_dc_poppy = poppy sim +define+FUNCTIONAL --timescale 1ns/1ps -nospecify $(KIT_MODELS) $(1) $(R32_DC_TB) \
	--top cwd_rx_extra_tb --threads 1 --build-threads $(BENCH_THREADS) --seed 1 $(R32_DC_RUN) > $(2) 2>&1

# $(1) binary, $(2) log
r32_dc_verilated = $(1) $(R32_DC_RUN) +verilator+error+limit+1000000 > $(2) 2>&1

# Sets status, verdict, errors and first (the first sample mismatch) from log $(1)
define r32_dc_read
	status=$$?; \
	verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(1) | tail -1); \
	errors=$$(grep -cE '^(ERROR|FATAL):|%(Error|Fatal)' $(1)); \
	first=$$(grep -o -m1 "$$test sample [0-9]*: expected .*" $(1))
endef

$(R32_DC_DIR)/new/obj/Vcwd_rx_extra_tb: $(R32_DC_RTL) $(R32_DC_TB)
	@mkdir -p $(R32_DC_DIR)/new
	verilator $(R32_DC_VERILATOR) -Mdir $(R32_DC_DIR)/new/obj $(KIT_MODELS) $(R32_DC_RTL) $(R32_DC_TB) \
		> $(R32_DC_DIR)/new/build.log 2>&1 || (tail -40 $(R32_DC_DIR)/new/build.log; exit 1)

$(R32_DC_DIR)/old/obj/Vcwd_rx_extra_tb: $(R32_DC_OLD_RTL) $(R32_DC_TB)
	@mkdir -p $(R32_DC_DIR)/old
	verilator $(R32_DC_VERILATOR) -Mdir $(R32_DC_DIR)/old/obj $(KIT_MODELS) $(R32_DC_OLD_RTL) $(R32_DC_TB) \
		> $(R32_DC_DIR)/old/build.log 2>&1 || (tail -40 $(R32_DC_DIR)/old/build.log; exit 1)

# A run passes on BENCH PASS as its last verdict, no error and exit 0. The
# target passes only if every test passes in both simulators.
.PHONY: r32-dc-bench r32-dc-bench-old
r32-dc-bench: $(R32_DC_DIR)/new/obj/Vcwd_rx_extra_tb $(R32_DC_CASE)
	@failed=0; \
	for test in $(R32_DC_TESTS); do \
	for run in poppy verilator; do \
		log=$(R32_DC_DIR)/new/$$test.$$run.log; \
		if [ $$run = poppy ]; then $(call r32_dc_poppy,$(R32_DC_RTL),$$log); \
		else $(call r32_dc_verilated,$<,$$log); fi; \
		$(call r32_dc_read,$$log); \
		if [ "$$verdict" = "BENCH PASS" ] && [ "$$errors" -eq 0 ] && [ "$$status" -eq 0 ]; then \
			echo "$$test on 3.2, $$run: BENCH PASS ($$(grep -m1 'samples compared' $$log))"; \
		else \
			echo "$$test on 3.2, $$run: fails ($${verdict:-no verdict}, $$errors errors, exit $$status), see $$log"; \
			[ -z "$$first" ] || echo "  $$first"; failed=1; \
		fi; \
	done; done; exit $$failed

# 3.1 wraps d at sample 15, in I for dc_limit and in Q for dc_limit_q, so
# every run must fail, and its first mismatch must be exactly the line
# below. A run that fails elsewhere, or passes, fails this target.
r32-dc-bench-old: $(R32_DC_DIR)/old/obj/Vcwd_rx_extra_tb $(R32_DC_CASE)
	@failed=0; \
	for test in $(R32_DC_TESTS); do \
	case $$test in \
		dc_limit) want='dc_limit sample 16: expected I 387201 Q 0, seen I -8388608 Q 0';; \
		dc_limit_q) want='dc_limit_q sample 16: expected I 0 Q 387201, seen I 0 Q -8388608';; \
		*) want='';; \
	esac; \
	for run in poppy verilator; do \
		log=$(R32_DC_DIR)/old/$$test.$$run.log; \
		if [ $$run = poppy ]; then $(call r32_dc_poppy,$(R32_DC_OLD_RTL),$$log); \
		else $(call r32_dc_verilated,$<,$$log); fi; \
		$(call r32_dc_read,$$log); \
		if [ "$$verdict" = "BENCH PASS" ] && [ "$$errors" -eq 0 ] && [ "$$status" -eq 0 ]; then \
			echo "$$test on 3.1, $$run: passed, the wrapping loop is not caught"; failed=1; \
		elif [ "$$verdict" != "BENCH FAIL" ] || [ "$$errors" -eq 0 ]; then \
			echo "$$test on 3.1, $$run: no verdict or no error ($${verdict:-no verdict}, $$errors errors), see $$log"; failed=1; \
		elif [ -z "$$want" ] || [ "$$first" != "$$want" ]; then \
			echo "$$test on 3.1, $$run: fails, but not as expected ($${first:-no sample mismatch}), see $$log"; failed=1; \
		else \
			echo "$$test on 3.1, $$run: fails as it must ($$verdict, $$errors errors, exit $$status)"; \
			echo "  $$first"; \
		fi; \
	done; done; exit $$failed
