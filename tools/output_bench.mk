# Unit testbench of the output stage in Poppy and Verilator
# The bench runs on cwd_output alone, at a capacity of 512 on release3/rtl and
# 256 on release2/rtl. output-bench-bad and output-bench-bad-3.0 run it on
# mutated copies of the stage, and each of them must fail.

OUTPUT_BENCH_DIR := build/output_bench
OUTPUT_BENCH_TB := tests/output/cwd_output_tb.sv
OUTPUT_BENCH_SEED ?= 1
OUTPUT_BENCH_TIMEOUT := 900
OUTPUT_BENCH_MODULES := cwd_output.sv cwd_clock_gate.sv cwd_sram_256x48.sv
OUTPUT_BENCH_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v

output_bench_poppy = poppy sim +define+FUNCTIONAL $(3) --timescale 1ns/1ps -nospecify \
	$(OUTPUT_BENCH_KIT) $(addprefix $(1)/,$(OUTPUT_BENCH_MODULES)) $(OUTPUT_BENCH_TB) \
	--top cwd_output_tb -G CAPACITY=$(2) --threads 2 --build-threads 2 +seed=$(OUTPUT_BENCH_SEED)

# Verdict of one run from its log and exit code
# Poppy exits 0 after a FAIL verdict that came without an error, so a run
# passes only on the PASS line, no error line and exit code 0.
define output_bench_verdict
verdict=$$(grep -E '^OUTPUT BENCH (PASS|FAIL)' $(1) | tail -1); \
errors=$$(grep -cE '^(ERROR|FATAL):|%(Error|Fatal)' $(1)); \
printf '%-44s %-18s %3d error lines  exit %-3d %4d s\n' "$(1)" "$${verdict:-no verdict}" \
	"$$errors" "$$status" "$$seconds"; \
[ "$$verdict" = "OUTPUT BENCH PASS" ] && [ "$$errors" -eq 0 ] && [ "$$status" -eq 0 ]
endef

# Targets of one release: name suffix, folder, RTL folder, capacity, defines
define output_bench_rules
.PHONY: output-bench$(1) output-bench$(1)-verilator
output-bench$(1):
	@mkdir -p $(OUTPUT_BENCH_DIR)/$(2)
	@start=$$$$(date +%s); \
	timeout $(OUTPUT_BENCH_TIMEOUT) $$(call output_bench_poppy,$(3),$(4),$(5)) \
		> $(OUTPUT_BENCH_DIR)/$(2)/run.log 2>&1; \
	status=$$$$?; seconds=$$$$(( $$$$(date +%s) - start )); \
	sed -n '/^Coverage/,/^OUTPUT BENCH/p' $(OUTPUT_BENCH_DIR)/$(2)/run.log; \
	$$(call output_bench_verdict,$(OUTPUT_BENCH_DIR)/$(2)/run.log)

$(OUTPUT_BENCH_DIR)/$(2)-verilator/obj/Vcwd_output_tb: $(addprefix $(3)/,$(OUTPUT_BENCH_MODULES)) $(OUTPUT_BENCH_TB)
	@mkdir -p $(OUTPUT_BENCH_DIR)/$(2)-verilator
	verilator --binary --timing -j 2 --top-module cwd_output_tb -GCAPACITY=$(4) \
		+define+FUNCTIONAL $(5) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
		-Wno-MULTIDRIVEN -Wno-TIMESCALEMOD -Wno-SPECIFYIGN \
		-Mdir $(OUTPUT_BENCH_DIR)/$(2)-verilator/obj $(OUTPUT_BENCH_KIT) \
		$(addprefix $(3)/,$(OUTPUT_BENCH_MODULES)) $(OUTPUT_BENCH_TB) \
		> $(OUTPUT_BENCH_DIR)/$(2)-verilator/build.log 2>&1 \
		|| (tail -40 $(OUTPUT_BENCH_DIR)/$(2)-verilator/build.log; exit 1)

output-bench$(1)-verilator: $(OUTPUT_BENCH_DIR)/$(2)-verilator/obj/Vcwd_output_tb
	@start=$$$$(date +%s); \
	timeout $(OUTPUT_BENCH_TIMEOUT) $$< +seed=$(OUTPUT_BENCH_SEED) +verilator+error+limit+1000000 \
		> $(OUTPUT_BENCH_DIR)/$(2)-verilator/run.log 2>&1; \
	status=$$$$?; seconds=$$$$(( $$$$(date +%s) - start )); \
	sed -n '/^Coverage/,/^OUTPUT BENCH/p' $(OUTPUT_BENCH_DIR)/$(2)-verilator/run.log; \
	$$(call output_bench_verdict,$(OUTPUT_BENCH_DIR)/$(2)-verilator/run.log)
endef

$(eval $(call output_bench_rules,,3.0,release3/rtl,512,+define+TWO_BANKS))
$(eval $(call output_bench_rules,-2.0,2.0,release2/rtl,256))

# Mutants of the output stage
# Each is one sed edit of a copy of cwd_output.sv, and the bench must fail on
# it. A mutant whose edit leaves the file unchanged fails the target, so a
# change of the RTL text shows here. The 2.0 list edits the released stage:
# the buffer full at 255, a dropped marker lost, an OVERFLOW clear that wins
# over a drop, a drop at the edge of a DROPPED read lost, and a count that
# holds at 0xFFFE. The 3.0 list edits the two-bank port: reads sent to the
# write's bank, read data always taken from bank 0, both banks enabled, two
# reads in flight instead of four, the held sample written ahead of reads,
# a marker sent ahead of a waiting response, and a count that passes 0xFFFF
# (the two survivors of the sign-off's mutant check on the 3.0 sources that
# the design's runs cannot reach).
OUTPUT_MUTANTS := capacity marker_carry clear_wins read_edge saturation
OUTPUT_MUTANT_capacity := s/held == CAPACITY;/held == CAPACITY - 1'b1;/
OUTPUT_MUTANT_marker_carry := s/dc_marker || marker_carry;/dc_marker;/
OUTPUT_MUTANT_clear_wins := s/overflow <= drop || (overflow \&\& !overflow_clear);/overflow <= (drop || overflow) \&\& !overflow_clear;/
OUTPUT_MUTANT_read_edge := s/dropped_count <= {15'd0, drop};/dropped_count <= 16'd0;/
OUTPUT_MUTANT_saturation := s/(dropped_count != 16'hFFFF)/(dropped_count != 16'hFFFE)/

OUTPUT_MUTANTS-3.0 := bank_select read_bank both_banks queue_two write_first marker_priority saturation
OUTPUT_MUTANT-3.0_bank_select := s/sram_bank = write_now ? stored_count\[8\] : issued_count\[8\];/sram_bank = stored_count[8];/
OUTPUT_MUTANT-3.0_read_bank := s/= read_bank ? read_data_1 : read_data_0;/= read_data_0;/
OUTPUT_MUTANT-3.0_both_banks := s/bank_enable = {sram_enable \&\& sram_bank,/bank_enable = {sram_enable,/
OUTPUT_MUTANT-3.0_queue_two := s/(outstanding < QUEUE_DEPTH\[9:0\])/(outstanding < 10'd2)/
OUTPUT_MUTANT-3.0_write_first := s/write_now = hold_full \&\& (!read_wanted || accept);/write_now = hold_full;/
OUTPUT_MUTANT-3.0_marker_priority := s/assign send_marker = !send_response \&\& head_valid/assign send_marker = head_valid/
OUTPUT_MUTANT-3.0_saturation := s/end else if (drop \&\& (dropped_count != 16'hFFFF)) begin/end else if (drop) begin/

# Mutant targets of one release: name suffix, RTL folder, capacity, defines
define output_bench_mutants
.PHONY: output-bench-bad$(1) $(addprefix output-bench-bad$(1)-,$(OUTPUT_MUTANTS$(1)))
output-bench-bad$(1): $(addprefix output-bench-bad$(1)-,$(OUTPUT_MUTANTS$(1)))
	@echo "output-bench-bad$(1): $(words $(OUTPUT_MUTANTS$(1))) mutants, each caught"

$(addprefix output-bench-bad$(1)-,$(OUTPUT_MUTANTS$(1))): output-bench-bad$(1)-%:
	@rm -rf $(OUTPUT_BENCH_DIR)/bad$(1)/$$*
	@mkdir -p $(OUTPUT_BENCH_DIR)/bad$(1)/$$*
	@cp $(addprefix $(2)/,$(OUTPUT_BENCH_MODULES)) $(OUTPUT_BENCH_DIR)/bad$(1)/$$*/
	@sed -i -e "$$(OUTPUT_MUTANT$(1)_$$*)" $(OUTPUT_BENCH_DIR)/bad$(1)/$$*/cwd_output.sv
	@if cmp -s $(2)/cwd_output.sv $(OUTPUT_BENCH_DIR)/bad$(1)/$$*/cwd_output.sv; then \
		echo "$$*: the edit left cwd_output.sv unchanged"; exit 1; fi
	@start=$$$$(date +%s); \
	timeout $(OUTPUT_BENCH_TIMEOUT) $$(call output_bench_poppy,$(OUTPUT_BENCH_DIR)/bad$(1)/$$*,$(3),$(4)) \
		> $(OUTPUT_BENCH_DIR)/bad$(1)/$$*/run.log 2>&1; \
	status=$$$$?; seconds=$$$$(( $$$$(date +%s) - start )); \
	if $$(call output_bench_verdict,$(OUTPUT_BENCH_DIR)/bad$(1)/$$*/run.log); then \
		echo "$$*: the bench passes, the mutant survives"; exit 1; fi; \
	grep -m 1 -E '^ERROR:' $(OUTPUT_BENCH_DIR)/bad$(1)/$$*/run.log
endef

$(eval $(call output_bench_mutants,,release2/rtl,256))
$(eval $(call output_bench_mutants,-3.0,release3/rtl,512,+define+TWO_BANKS))
