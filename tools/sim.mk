# Testbench runs of cwd_rx
# Poppy runs the self-checking bench and the four-state check of the control
# outputs. The sign-off builds its own copy of the bench in Verilator, so
# bench-verilator runs the same list there.

BENCH_DIR := build/bench
BENCH_THREADS := 3
BENCH_TIMEOUT := 300
BENCH_PERIOD := 7
BENCH_RTL := $(sort $(wildcard rtl/*.sv))
BENCH_TB := tb/cwd_rx_tb.sv
BENCH_DESIGN := design.json
KIT_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_MODELS := $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v \
	$(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v

POPPY_BENCH := poppy sim +define+FUNCTIONAL --timescale 1ns/1ps -nospecify \
	$(KIT_MODELS) $(BENCH_RTL) $(BENCH_TB) --top cwd_rx_tb \
	--threads $(BENCH_THREADS) --build-threads $(BENCH_THREADS) --seed 1

VERILATOR_FLAGS := --binary --timing -j $(BENCH_THREADS) --top-module cwd_rx_tb \
	+define+FUNCTIONAL --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	-Wno-MULTIDRIVEN -Wno-TIMESCALEMOD -Wno-SPECIFYIGN

# Run list
$(BENCH_DIR)/runs.txt: $(BENCH_DESIGN) scripts/bench_runs.tcl
	@mkdir -p $(BENCH_DIR)
	@tclsh scripts/bench_runs.tcl $(BENCH_DESIGN) > $@.new && mv $@.new $@ || { rm -f $@.new; exit 1; }

# The reader has to fail on a design file without the bench's plusargs.
.PHONY: bench-runs-bad
bench-runs-bad:
	@mkdir -p $(BENCH_DIR)
	@if tclsh scripts/bench_runs.tcl tests/cases/design_no_bench.json \
		> $(BENCH_DIR)/runs_bad.txt 2> $(BENCH_DIR)/runs_bad.log; then \
		echo "bench_runs.tcl passed a design file without the bench list"; exit 1; fi
	@grep "has no bench.plusargs list" $(BENCH_DIR)/runs_bad.log

# Every run of the list, with all its errors shown rather than only the first.
# A run passes when its last verdict is BENCH PASS, it printed no error (the
# design's own assertions included) and it exited 0. Poppy exits 0 after a
# BENCH FAIL that no $error came with, so the exit code alone is not enough.
define run_bench
	@failed=0; \
	while read -r args; do \
		name=$$(echo $$args | tr -d '+' | tr ' ' ','); \
		start=$$(date +%s%N); \
		timeout $(BENCH_TIMEOUT) $(1) $$args +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/$$name.log 2>&1; \
		status=$$?; \
		millis=$$(( ($$(date +%s%N) - start) / 1000000 )); \
		verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(BENCH_DIR)/$$name.log | tail -1); \
		errors=$$(grep -cE '^(ERROR|FATAL):|%(Error|Fatal)' $(BENCH_DIR)/$$name.log); \
		[ "$$verdict" = "BENCH PASS" ] && [ "$$errors" -eq 0 ] && [ "$$status" -eq 0 ] || failed=1; \
		printf '%-26s %-10s %4d errors  exit %-3d %7d ms\n' "$$name" "$${verdict:-no verdict}" \
			"$$errors" "$$status" "$$millis"; \
	done < $(BENCH_DIR)/runs.txt; \
	exit $$failed
endef

.PHONY: bench
bench: $(BENCH_DIR)/runs.txt
	$(call run_bench,$(POPPY_BENCH))

$(BENCH_DIR)/obj/Vcwd_rx_tb: $(BENCH_RTL) $(BENCH_TB)
	@mkdir -p $(BENCH_DIR)
	verilator $(VERILATOR_FLAGS) -Mdir $(BENCH_DIR)/obj $(KIT_MODELS) $(BENCH_RTL) $(BENCH_TB) \
		> $(BENCH_DIR)/build.log 2>&1 || (tail -40 $(BENCH_DIR)/build.log; exit 1)

.PHONY: bench-verilator
bench-verilator: $(BENCH_DIR)/obj/Vcwd_rx_tb $(BENCH_DIR)/runs.txt
	$(call run_bench,$(BENCH_DIR)/obj/Vcwd_rx_tb +verilator+error+limit+1000000)

# One run by its test name, for example make bench-run TEST=overflow SEED=3
TEST ?= workload
SEED ?= 1
.PHONY: bench-run bench-run-verilator
bench-run:
	@mkdir -p $(BENCH_DIR)
	$(POPPY_BENCH) +test=$(TEST) +seed=$(SEED) +period_ns=$(BENCH_PERIOD) | tee $(BENCH_DIR)/$(TEST).log

bench-run-verilator: $(BENCH_DIR)/obj/Vcwd_rx_tb
	$(BENCH_DIR)/obj/Vcwd_rx_tb +test=$(TEST) +seed=$(SEED) +period_ns=$(BENCH_PERIOD) \
		+verilator+error+limit+1000000 | tee $(BENCH_DIR)/$(TEST).log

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
