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
