# Testbench runs of cwd_rx
# Verilator runs the self-checking bench, as the sign-off does, and Poppy runs
# the short four-state check of the control outputs.

BENCH_DIR := build/bench
BENCH_THREADS := 3
BENCH_RTL := $(sort $(wildcard rtl/*.sv))
KIT_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_MODELS := $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v \
	$(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v

VERILATOR_FLAGS := --binary --timing -j $(BENCH_THREADS) --top-module cwd_rx_tb \
	+define+FUNCTIONAL --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	-Wno-MULTIDRIVEN -Wno-TIMESCALEMOD -Wno-SPECIFYIGN

$(BENCH_DIR)/obj/Vcwd_rx_tb: $(BENCH_RTL) tb/cwd_rx_tb.sv
	@mkdir -p $(BENCH_DIR)
	verilator $(VERILATOR_FLAGS) -Mdir $(BENCH_DIR)/obj $(KIT_MODELS) $(BENCH_RTL) tb/cwd_rx_tb.sv \
		> $(BENCH_DIR)/build.log 2>&1 || (tail -40 $(BENCH_DIR)/build.log; exit 1)

# Every run, with all its errors shown rather than only the first. A run
# passes when it ends in BENCH PASS and printed no %Error, the design's own
# assertions included.
.PHONY: bench
bench: $(BENCH_DIR)/obj/Vcwd_rx_tb
	@python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' \
		> $(BENCH_DIR)/runs.txt
	@failed=0; \
	while read -r args; do \
		name=$$(echo $$args | tr -d '+' | tr ' ' ','); \
		start=$$(date +%s%N); \
		$(BENCH_DIR)/obj/Vcwd_rx_tb $$args +period_ns=7 +verilator+error+limit+1000000 \
			> $(BENCH_DIR)/$$name.log 2>&1; \
		millis=$$(( ($$(date +%s%N) - start) / 1000000 )); \
		verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(BENCH_DIR)/$$name.log | tail -1); \
		errors=$$(grep -c '%Error' $(BENCH_DIR)/$$name.log); \
		[ "$$verdict" = "BENCH PASS" ] && [ "$$errors" -eq 0 ] || \
			{ failed=1; verdict="$${verdict:-BENCH FAIL (no verdict)}, $$errors errors"; }; \
		printf '%-24s %-24s %6d ms\n' "$$name" "$$verdict" "$$millis"; \
	done < $(BENCH_DIR)/runs.txt; \
	exit $$failed

# One run by its test name, for example make bench-run TEST=overflow SEED=3
TEST ?= workload
SEED ?= 1
.PHONY: bench-run
bench-run: $(BENCH_DIR)/obj/Vcwd_rx_tb
	$(BENCH_DIR)/obj/Vcwd_rx_tb +test=$(TEST) +seed=$(SEED) +period_ns=7 +verilator+error+limit+1000000 \
		| tee $(BENCH_DIR)/$(TEST).log

# Four-state check: no control output is unknown after reset, and cmd_ready
# not even during the fabric reset.
.PHONY: xcheck
xcheck:
	@mkdir -p $(BENCH_DIR)/xcheck
	cd $(BENCH_DIR)/xcheck && poppy sim +define+FUNCTIONAL --timescale 1ns/1ps -nospecify \
		$(KIT_MODELS) $(addprefix $(CURDIR)/,$(BENCH_RTL) tb/cwd_rx_xcheck_tb.sv) \
		--top cwd_rx_xcheck_tb --threads $(BENCH_THREADS) --seed 1 > xcheck.log 2>&1; \
		status=$$?; tail -5 xcheck.log; \
		grep -q '^XCHECK PASS' xcheck.log && [ $$status -eq 0 ]
