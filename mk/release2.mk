# Release 2.0 checks that run no team tool

# Abstract against 1.2's
# The top takes 2.0 in place of 1.2, so the LEF may differ only in the
# antenna figures of its pins and in its obstructions.
R2_LEF := build/release2/handoff/cwd_rx.lef

.PHONY: r2-lef-compare r2-lef-compare-bad
r2-lef-compare: $(R2_LEF) scripts/lef_compare.tcl
	tclsh scripts/lef_compare.tcl $(R2_LEF) views/1.2/cwd_rx.lef

# The comparison has to fail on a copy of the 2.0 LEF whose first shape of
# afe_bit[0] sits 0.48 um further east.
r2-lef-compare-bad: $(R2_LEF) scripts/lef_compare.tcl
	@mkdir -p build/release2/lef_compare_bad
	@awk '/^  PIN afe_bit\[0\]/ { pin = 1 } pin && /RECT/ && !done { $$2 = $$2 + 0.48; $$4 = $$4 + 0.48; done = 1 } { print }' \
		$(R2_LEF) > build/release2/lef_compare_bad/cwd_rx.lef
	@if tclsh scripts/lef_compare.tcl build/release2/lef_compare_bad/cwd_rx.lef views/1.2/cwd_rx.lef \
		> build/release2/lef_compare_bad/compare.log; then echo "the LEF comparison passed a moved pin"; exit 1; fi
	@grep "^FAIL" build/release2/lef_compare_bad/compare.log
