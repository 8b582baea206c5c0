# Case files of release 3.2 from the reference model
# Release 3.2 holds the DC loop's estimate at the ends of its 40 bits. The
# cases dc_limit (I) and dc_limit_q (Q) take it to -2^39, which release 3.1
# wraps, and they stand in tests/cases/release32 so that the cases of the
# earlier releases stay as they are. compare_cases and MODEL_GENERATE come from mk/model3.mk.

MODEL32_DIR := build/r32_dc/model
MODEL32_CASES := tests/cases/release32

.PHONY: model32 model32-check model32-check-bad
model32:
	$(MODEL_GENERATE) --release32-cases --out $(MODEL32_CASES)

define write_cases_32
	rm -rf $(MODEL32_DIR)/cases
	@mkdir -p $(MODEL32_DIR)
	$(MODEL_GENERATE) --release32-cases --out $(MODEL32_DIR)/cases > $(MODEL32_DIR)/cases.log
endef

# The parameters and samples of dc_limit and dc_limit_q
model32-check:
	$(write_cases_32)
	@$(call compare_cases,$(MODEL32_DIR)/cases,$(MODEL32_CASES),4)

# The comparison has to fail on a copy of tests/cases/release32 in which one
# digit of sample 16, the first sample that 3.1 gets wrong, is changed in
# each expect file: in I of dc_limit and in Q of dc_limit_q. Both files must
# be reported.
model32-check-bad:
	$(write_cases_32)
	@rm -rf $(MODEL32_DIR)/bad
	@mkdir -p $(MODEL32_DIR)/bad
	@cp $(MODEL32_CASES)/* $(MODEL32_DIR)/bad/
	@sed -i '18{s/^0/1/;t;s/^./0/}' $(MODEL32_DIR)/bad/dc_limit.expect.hex
	@sed -i '18{s/^\(.\{6\}\)0/\11/;t;s/^\(.\{6\}\)./\10/}' $(MODEL32_DIR)/bad/dc_limit_q.expect.hex
	@for name in dc_limit dc_limit_q; do \
		if cmp -s $(MODEL32_CASES)/$$name.expect.hex $(MODEL32_DIR)/bad/$$name.expect.hex; then \
			echo "the bad copy of $$name.expect.hex is unchanged"; exit 1; fi; \
	done
	@if ( $(call compare_cases,$(MODEL32_DIR)/cases,$(MODEL32_DIR)/bad,4) ) > $(MODEL32_DIR)/bad.log; then \
		echo "the case comparison passed a changed byte"; exit 1; fi
	@for name in dc_limit dc_limit_q; do \
		grep -q "^FAIL .*/$$name.expect.hex differs" $(MODEL32_DIR)/bad.log || \
			{ echo "the changed $$name.expect.hex was not reported"; exit 1; }; \
	done
	@grep "^FAIL" $(MODEL32_DIR)/bad.log
