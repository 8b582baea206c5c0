# Release 1.2 testbench runs, the saturation run and the bad inputs

ECO2_BENCH_DIR := build/eco2_bench
ECO2_BENCH_SRC := $(ECO2_BENCH_DIR)/src
ECO2_BENCH_PATCHES := eco/rtl.patch eco/tb.patch eco/rtl2.patch eco/tb2.patch
ECO2_SATURATION_SEED := 12
ECO2_SATURATION_TIMEOUT := 7200

# Copy of the sources with the given patches: $(call eco2_copy,FOLDER,PATCHES)
define eco2_copy
	rm -rf $(1)
	mkdir -p $(1)
	cp -r rtl tb design.json $(1)/
	for patch in $(2); do patch -d $(1) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; done
endef

# One run of a built bench, judged as the bench rules judge it, with the
# run's own lines and its time: $(call eco2_run,FOLDER,TEST,SEED,TIMEOUT)
define eco2_run
	start=$$(date +%s); \
	timeout $(4) $(1)/obj/Vcwd_rx_tb +test=$(2) +seed=$(3) +period_ns=$(BENCH_PERIOD) \
		+verilator+error+limit+1000000 > $(1)/$(2).log 2>&1; \
	status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	grep -E '^(test |$(2): |BENCH )|%Error' $(1)/$(2).log | head -20; \
	verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(1)/$(2).log | tail -1); \
	errors=$$(grep -cE '^(ERROR|FATAL):|%(Error|Fatal)' $(1)/$(2).log); \
	echo "$(2): $${verdict:-no verdict}, $$errors errors, exit $$status, $$seconds s"; \
	[ "$$verdict" = "BENCH PASS" ] && [ "$$errors" -eq 0 ] && [ "$$status" -eq 0 ]
endef

# Patched copy, and a design file that names it
# RTL_FILES is set in flow.mk, which is read after this file.
$(ECO2_BENCH_DIR)/sums/src.sum: FORCE $(sort $(wildcard rtl/*.sv)) tb/cwd_rx_tb.sv design.json $(ECO2_BENCH_PATCHES)
	$(content_sum)

.PHONY: eco2-bench-src
eco2-bench-src: $(ECO2_BENCH_DIR)/design.json
$(ECO2_BENCH_DIR)/design.json: $(ECO2_BENCH_DIR)/sums/src.sum
	$(call eco2_copy,$(ECO2_BENCH_SRC),$(ECO2_BENCH_PATCHES))
	sed -e 's|"rtl/|"$(ECO2_BENCH_SRC)/rtl/|' -e 's|"tb/|"$(ECO2_BENCH_SRC)/tb/|' $(ECO2_BENCH_SRC)/design.json > $@

# Every run of the design file, in the simulator and in Verilator
ECO2_BENCH := BENCH_DIR=$(ECO2_BENCH_DIR)/bench BENCH_TB=$(ECO2_BENCH_SRC)/tb/cwd_rx_tb.sv \
	BENCH_DESIGN=$(ECO2_BENCH_DIR)/design.json
ECO2_BENCH_TARGETS := eco2-bench eco2-bench-verilator eco2-bench-run eco2-bench-run-verilator
.PHONY: $(ECO2_BENCH_TARGETS) eco2-bench-build
$(ECO2_BENCH_TARGETS): $(ECO2_BENCH_DIR)/design.json
	$(MAKE) --no-print-directory $(subst eco2-,,$@) $(ECO2_BENCH) \
		BENCH_RTL="$$(ls $(ECO2_BENCH_SRC)/rtl/*.sv | sort | tr '\n' ' ')"

eco2-bench-build: $(ECO2_BENCH_DIR)/design.json
	$(MAKE) --no-print-directory $(ECO2_BENCH_DIR)/bench/obj/Vcwd_rx_tb $(ECO2_BENCH) \
		BENCH_RTL="$$(ls $(ECO2_BENCH_SRC)/rtl/*.sv | sort | tr '\n' ' ')"

# DROPPED through 65,536 drops in one read, which must return 0xFFFF. The
# run takes 134.7 million core cycles, about half an hour in Verilator, so
# it is left out of the design file's list and of CI.
.PHONY: eco2-saturation
eco2-saturation: eco2-bench-build
	@$(call eco2_run,$(ECO2_BENCH_DIR)/bench,saturation,$(ECO2_SATURATION_SEED),$(ECO2_SATURATION_TIMEOUT))

# Bad inputs. Each copy breaks what one new check looks at, and the run must
# fail with the message that names it:
#   eco2_count_bit7.patch        count bit 7 stuck at 0, run dropped
#   eco2_paused_boundary.patch   a CTRL write decoded after bit 2046 waits for
#                                the following boundary even when the boundary
#                                is armed, run config
#   the 1.1 sources (no eco/rtl2.patch), which read 0 at 0x109, run revision
#   eco2_revision_value.patch    REVISION reads 0x0103, whole response words
#                                of run revision
#   eco2_revision_decode.patch   0x10B reads 0x0102 too, neighbour addresses
#   eco2_revision_clears.patch   a read of REVISION clears DROPPED, run dropped
#   eco2_revision_marker.patch   a write to REVISION gives a marker
#   eco2_revision_payload.patch  a payload word like 0x4109 is answered
#   eco2_response_reset.patch    a response outlives a core reset that takes
#                                effect at the read's start edge
#   eco2_command_priority.patch  no coefficient read ever waits for the engine
#   eco2_saturation.patch        the count holds at 0xFFFE, run saturation
# Each copy is a Verilator build of about 90 s, so make -j2 runs two at once.
# $(call eco2_bad,NAME,PATCHES,TEST,SEED,TIMEOUT,MESSAGE)
define eco2_bad
	$(call eco2_copy,$(ECO2_BENCH_DIR)/$(1)/src,$(2))
	verilator $(VERILATOR_FLAGS) -Mdir $(ECO2_BENCH_DIR)/$(1)/obj $(KIT_MODELS) \
		$$(ls $(ECO2_BENCH_DIR)/$(1)/src/rtl/*.sv | sort) $(ECO2_BENCH_DIR)/$(1)/src/tb/cwd_rx_tb.sv \
		> $(ECO2_BENCH_DIR)/$(1)/build.log 2>&1 || (tail -20 $(ECO2_BENCH_DIR)/$(1)/build.log; exit 1)
	@if $(call eco2_run,$(ECO2_BENCH_DIR)/$(1),$(3),$(4),$(5)); then \
		echo "$(3) passed on $(1)"; exit 1; fi
	@grep -q "$(6)" $(ECO2_BENCH_DIR)/$(1)/$(3).log || { echo "$(3) failed on $(1), but not with: $(6)"; exit 1; }
	@echo "$(3) fails on $(1), as it must"
endef

ECO2_BAD_TARGETS := eco2-bad-count eco2-bad-boundary eco2-bad-revision eco2-bad-revision-value \
	eco2-bad-revision-decode eco2-bad-revision-clears eco2-bad-revision-marker \
	eco2-bad-revision-payload eco2-bad-response-reset eco2-bad-command-priority
.PHONY: eco2-bench-bad $(ECO2_BAD_TARGETS) eco2-saturation-bad
eco2-bench-bad: $(ECO2_BAD_TARGETS)

eco2-bad-count:
	$(call eco2_bad,bad_count,$(ECO2_BENCH_PATCHES) tests/cases/eco2_count_bit7.patch,dropped,10,300,read 108: expected 0080)

eco2-bad-boundary:
	$(call eco2_bad,bad_boundary,$(ECO2_BENCH_PATCHES) tests/cases/eco2_paused_boundary.patch,config,5,300,expected at the paused boundary)

eco2-bad-revision:
	$(call eco2_bad,bad_revision,eco/rtl.patch eco/tb.patch eco/tb2.patch,revision,11,300,read 109: expected 0102)

eco2-bad-revision-value:
	$(call eco2_bad,bad_revision_value,$(ECO2_BENCH_PATCHES) tests/cases/eco2_revision_value.patch,revision,11,300,expected 010001090102)

eco2-bad-revision-decode:
	$(call eco2_bad,bad_revision_decode,$(ECO2_BENCH_PATCHES) tests/cases/eco2_revision_decode.patch,revision,11,300,neighbour addresses: word 4 is 0100010b0102)

eco2-bad-revision-clears:
	$(call eco2_bad,bad_revision_clears,$(ECO2_BENCH_PATCHES) tests/cases/eco2_revision_clears.patch,dropped,10,300,read 108: expected 0080)

eco2-bad-revision-marker:
	$(call eco2_bad,bad_revision_marker,$(ECO2_BENCH_PATCHES) tests/cases/eco2_revision_marker.patch,revision,11,300,revision sample 1: marker)

eco2-bad-revision-payload:
	$(call eco2_bad,bad_revision_payload,$(ECO2_BENCH_PATCHES) tests/cases/eco2_revision_payload.patch,revision,11,300,payload words like 0x109: 4 tagged words)

eco2-bad-response-reset:
	$(call eco2_bad,bad_response_reset,$(ECO2_BENCH_PATCHES) tests/cases/eco2_response_reset.patch,revision,11,300,and the read was answered)

eco2-bad-command-priority:
	$(call eco2_bad,bad_command_priority,$(ECO2_BENCH_PATCHES) tests/cases/eco2_command_priority.patch,revision,11,300,no coefficient read waited for the engine)

eco2-saturation-bad:
	$(call eco2_bad,bad_saturation,$(ECO2_BENCH_PATCHES) tests/cases/eco2_saturation.patch,saturation,$(ECO2_SATURATION_SEED),$(ECO2_SATURATION_TIMEOUT),read 108: expected ffff)
