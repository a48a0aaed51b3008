# ============================================================================
# bank_count.mk : slice testbench at six and seven banks
# ============================================================================

# The slice is built with six to eight banks. The sign-off command runs the
# bench at eight, and this runs every test of design.json at the other two.

BANK_COUNTS      := 6 7
BANK_COUNT_TESTS := $(shell sed -n 's/.*"+test=\([a-z_]*\)".*/\1/p' design.json)
BANK_COUNT_RUNS  := $(foreach banks,$(BANK_COUNTS),$(addprefix $(banks)-,$(BANK_COUNT_TESTS)))
BANK_COUNT       := $(BUILD)/bank_count

.PHONY: bench-banks $(addprefix bench-banks-run-,$(BANK_COUNT_RUNS))

# A run records its exit status and never stops make, as in unit.mk.
$(addprefix bench-banks-run-,$(BANK_COUNT_RUNS)): bench-banks-run-%:
	@mkdir -p $(BANK_COUNT)/$*
	@banks=$(word 1,$(subst -, ,$*)); test=$(word 2,$(subst -, ,$*)); \
	status=0; $(call run_rtl_test,tb/tm_slice_tb.f,tm_slice_tb,$(BANK_COUNT)/$*/sim.log,TM_NUM_BANKS=$$banks,+test=$$test) \
	  || status=$$?; \
	if [ $$status -eq 0 ] && ! grep -qx 'BENCH PASS' $(BANK_COUNT)/$*/sim.log; then status=1; fi; \
	echo $$status > $(BANK_COUNT)/$*/status; \
	if [ $$status -eq 0 ]; then echo "bench $$test, $$banks banks: PASS"; \
	else echo "bench $$test, $$banks banks: FAIL, see $(BANK_COUNT)/$*/sim.log"; tail -n 3 $(BANK_COUNT)/$*/sim.log; fi

bench-banks: $(addprefix bench-banks-run-,$(BANK_COUNT_RUNS))
	@if [ -z "$(BANK_COUNT_TESTS)" ]; then echo "bench-banks: no test found in design.json"; exit 1; fi
	@failed=0; for run in $(BANK_COUNT_RUNS); do \
	  if [ "$$(cat $(BANK_COUNT)/$$run/status)" != 0 ]; then failed=$$((failed + 1)); fi; done; \
	if [ $$failed -ne 0 ]; then echo "bench-banks: $$failed of $(words $(BANK_COUNT_RUNS)) runs failed"; exit 1; fi; \
	echo "bench-banks: all $(words $(BANK_COUNT_RUNS)) runs passed"
