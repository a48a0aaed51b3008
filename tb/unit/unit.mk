# ============================================================================
# unit.mk : runs of the four unit testbenches
# ============================================================================

# Each bench takes the whole RTL, the memory models and the kit's clock gate
# cell from a file list of its own under build/unit/NAME.

UNIT         := $(BUILD)/unit
UNIT_BENCHES := tm_write_path tm_read_path tm_bank tm_axi_regs
UNIT_MODELS  := $(abspath $(sort $(wildcard tb/models/*.sv))) \
                $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

.PHONY: unit $(addprefix unit-,$(UNIT_BENCHES)) $(addprefix unit-run-,$(UNIT_BENCHES))

# A run records its exit status and never stops make, so that every bench
# runs and one failure does not hide another.
$(addprefix unit-run-,$(UNIT_BENCHES)): unit-run-%:
	@mkdir -p $(UNIT)/$*
	@printf '%s\n' --timescale 1ns/1ps $(abspath $(RTL)) $(UNIT_MODELS) \
	  $(abspath tb/unit/$*_unit_tb.sv) > $(UNIT)/$*/files.f
	@status=0; $(call run_rtl_simulation,$(UNIT)/$*/files.f,$*_unit_tb,$(UNIT)/$*/sim.log) \
	  || status=$$?; \
	echo $$status > $(UNIT)/$*/status; \
	if [ $$status -eq 0 ]; then echo "unit $*: PASS"; \
	else echo "unit $*: FAIL, see $(UNIT)/$*/sim.log"; tail -n 5 $(UNIT)/$*/sim.log; fi

$(addprefix unit-,$(UNIT_BENCHES)): unit-%: unit-run-%
	@exit $$(cat $(UNIT)/$*/status)

unit: $(addprefix unit-run-,$(UNIT_BENCHES))
	@failed=0; for bench in $(UNIT_BENCHES); do \
	  if [ "$$(cat $(UNIT)/$$bench/status)" != 0 ]; then failed=$$((failed + 1)); fi; done; \
	if [ $$failed -ne 0 ]; then echo "unit: $$failed of $(words $(UNIT_BENCHES)) benches failed"; exit 1; fi; \
	echo "unit: all $(words $(UNIT_BENCHES)) benches passed"
