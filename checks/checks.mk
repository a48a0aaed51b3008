# ============================================================================
# checks.mk : the project's own checks beside the sign-off command
# ============================================================================

# Every check reads the stage named by CHECK_STAGE, final by default, and
# never rebuilds it. An ECO database is named by BANK_DB or TOP_DB. Each one
# prints its report and passes only when the report's last line is PASS, so
# a check that stops early fails. Run them all with make -k own-checks.

CHECKS      := $(BUILD)/checks
CHECK_STAGE ?= final
BANK_DB     ?= $(BANK)/$(CHECK_STAGE).odb
TOP_DB      ?= $(TOP)/$(CHECK_STAGE).odb
LIB_FF      ?= $(subst _SS_,_FF_,$(LIB_SS))

# Before routing the rule report judges padding and fixed shapes only. A
# routed stage with no wires fails.
UNROUTED_STAGES := floorplan place cts
RULES_ROUTED    ?= $(if $(filter $(CHECK_STAGE),$(UNROUTED_STAGES)),0,1)

BANK_CHECKS = $(CHECKS)/tm_bank/$(notdir $(basename $(BANK_DB)))
TOP_CHECKS  = $(CHECKS)/tm_slice/$(notdir $(basename $(TOP_DB)))

.PHONY: own-checks rules rules-bank rules-top utilization utilization-bank utilization-top
.PHONY: slvt slvt-bank slvt-top flat-timing skew xcheck scan-sim scan-sim-bank scan-sim-top

own-checks: rules utilization slvt flat-timing skew xcheck scan-sim

# $(1) report, $(2) log. Prints the report and ends with the shell's status.
define verdict
	if [ -s $(1) ]; then cat $(1); fi; \
	last=$$(tail -n 1 $(1) 2>/dev/null); \
	if [ "$$last" != PASS ] && [ "$$last" != FAIL ]; then \
	  echo "FAIL: the check stopped before its verdict, see $(2)"; tail -n 5 $(2); fi; \
	[ $$status -eq 0 ] && [ "$$last" = PASS ]
endef

# $(1) script, $(2) layout, $(3) report, $(4) further settings
define layout_check
	@mkdir -p $(dir $(3)); rm -f $(3)
	@status=0; $(call run_layout_script,$(FLOW_ROOT)/$(1),$(basename $(3)).log, \
	  $(4) CHECK_DB=$(2) CHECK_REPORT=$(3) MACRO_LEF="$(MACRO_LEF)") || status=$$?; \
	$(call verdict,$(3),$(basename $(3)).log)
endef

# ============================================================================
# Manufacturability rules and floorplan targets
# ============================================================================

rules: rules-bank rules-top
utilization: utilization-bank utilization-top

rules-bank utilization-bank: MACRO_LEF = $(SRAM_LEF)
rules-top utilization-top:   MACRO_LEF = $(BANK)/views/tm_bank.lef

rules-bank:
	$(call layout_check,checks/rules.tcl,$(BANK_DB),$(BANK_CHECKS)/rules.rpt,RULES_ROUTED=$(RULES_ROUTED))

rules-top:
	$(call layout_check,checks/rules.tcl,$(TOP_DB),$(TOP_CHECKS)/rules.rpt,RULES_ROUTED=$(RULES_ROUTED))

utilization-bank:
	$(call layout_check,checks/utilization.tcl,$(BANK_DB),$(BANK_CHECKS)/utilization.rpt,)

utilization-top:
	$(call layout_check,checks/utilization.tcl,$(TOP_DB),$(TOP_CHECKS)/utilization.rpt,)

# ============================================================================
# SLVT share
# ============================================================================
# The whole slice counts the top once and the bank once for each instance.

slvt:      SLVT_INPUTS ?= $(TOP_DB:.odb=.def) $(BANK_DB:.odb=.def)
slvt-bank: SLVT_INPUTS ?= $(BANK_DB:.odb=.def)
slvt-top:  SLVT_INPUTS ?= $(TOP_DB:.odb=.def)
slvt:      SLVT_REPORT = $(CHECKS)/slvt/$(CHECK_STAGE).rpt
slvt-bank: SLVT_REPORT = $(BANK_CHECKS)/slvt.rpt
slvt-top:  SLVT_REPORT = $(TOP_CHECKS)/slvt.rpt

slvt slvt-bank slvt-top:
	@mkdir -p $(dir $(SLVT_REPORT)); rm -f $(SLVT_REPORT)
	@status=0; CHECK_REPORT=$(SLVT_REPORT) tclsh checks/slvt_share.tcl $(SLVT_INPUTS) \
	  > $(basename $(SLVT_REPORT)).log 2>&1 || status=$$?; \
	$(call verdict,$(SLVT_REPORT),$(basename $(SLVT_REPORT)).log)

# ============================================================================
# Flat timing and skew across the hierarchy
# ============================================================================
# The top's netlist is timed with the bank's linked under every bank. Each
# level's SS file serves both corners, since the kit has one set of
# extraction rules. Before routing, parasitics are estimated from each
# level's placement, and before the clock tree the clocks are ideal.

FLAT              := $(CHECKS)/flat/$(CHECK_STAGE)
FLAT_ROUTED       := $(RULES_ROUTED)
FLAT_TOP_NETLIST  ?= $(TOP_DB:.odb=.v)
FLAT_BANK_NETLIST ?= $(BANK_DB:.odb=.v)
FLAT_TOP_SPEF     ?= $(if $(filter 1,$(FLAT_ROUTED)),$(TOP_DB:.odb=_ss.spef),$(FLAT)/tm_slice.spef)
FLAT_BANK_SPEF    ?= $(if $(filter 1,$(FLAT_ROUTED)),$(BANK_DB:.odb=_ss.spef),$(FLAT)/tm_bank.spef)
FLAT_CLOCK_TREE   ?= $(if $(filter floorplan place,$(CHECK_STAGE)),0,1)

FLAT_SETTINGS = FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_BANK_NETLIST=$(FLAT_BANK_NETLIST) \
  FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_BANK_SPEF=$(FLAT_BANK_SPEF) \
  FLAT_PARASITICS=$(if $(filter 1,$(FLAT_ROUTED)),extracted,estimated) \
  FLAT_CLOCK_TREE=$(FLAT_CLOCK_TREE) LIB_FF="$(LIB_FF)" SRAM_LIB="$(SRAM_LIB)"

# $(1) layout, $(2) SPEF, $(3) macro views. Only before routing.
define estimate_spef
	@if [ $(FLAT_ROUTED) = 0 ]; then mkdir -p $(FLAT); status=0; \
	  $(call run_layout_script,$(FLOW_ROOT)/checks/estimate_parasitics.tcl,$(2:.spef=.log), \
	    CHECK_DB=$(1) SPEF_FILE=$(2) MACRO_LIB="$(3)") || status=$$?; \
	  if [ $$status -ne 0 ]; then echo "FAIL: no parasitics estimated from $(1), see $(2:.spef=.log)"; exit 1; fi; fi
endef

flat-timing skew: $(FLAT)/.estimated

$(FLAT)/.estimated: FORCE
	$(call estimate_spef,$(BANK_DB),$(FLAT)/tm_bank.spef,$(SRAM_LIB))
	$(call estimate_spef,$(TOP_DB),$(FLAT)/tm_slice.spef,$(BANK)/views/tm_bank_ss.lib)

flat-timing:
	@mkdir -p $(FLAT); rm -f $(FLAT)/timing.rpt
	@status=0; $(call run_layout_script,$(FLOW_ROOT)/checks/flat_timing.tcl,$(FLAT)/timing.log, \
	  $(FLAT_SETTINGS) CHECK_REPORT=$(FLAT)/timing.rpt) || status=$$?; \
	$(call verdict,$(FLAT)/timing.rpt,$(FLAT)/timing.log)

skew:
	@mkdir -p $(FLAT); rm -f $(FLAT)/skew.rpt
	@status=0; $(call run_layout_script,$(FLOW_ROOT)/checks/skew.tcl,$(FLAT)/skew.log, \
	  $(FLAT_SETTINGS) CHECK_REPORT=$(FLAT)/skew.rpt) || status=$$?; \
	$(call verdict,$(FLAT)/skew.rpt,$(FLAT)/skew.log)

# ============================================================================
# Simulations
# ============================================================================
# A bench prints PASS or FAIL last. Its report is the bench's own lines.

# $(1) log, $(2) report
define bench_report
	{ grep -E '^(chain |cycle |control |scan chains:)' $(1) || true; \
	  if [ $$status -eq 0 ] && grep -qx PASS $(1) && ! grep -qx FAIL $(1); then echo PASS; else echo FAIL; fi; } > $(2); \
	$(call verdict,$(2),$(1))
endef

# ---------------------------------------------------------------- four-state start
# The whole slice's RTL from an unknown state, with the kit's model of the
# clock gate cell.
XCHECK := $(CHECKS)/xcheck

xcheck:
	@mkdir -p $(XCHECK); rm -f $(XCHECK)/xcheck.rpt
	@printf '%s\n' $(abspath $(RTL) $(sort $(wildcard tb/models/*.sv))) \
	  $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	  $(abspath tb/tm_slice_xcheck_tb.sv) > $(XCHECK)/files.f
	@status=0; $(call run_rtl_simulation,$(XCHECK)/files.f,tm_slice_xcheck_tb,$(XCHECK)/xcheck.log) \
	  || status=$$?; \
	$(call bench_report,$(XCHECK)/xcheck.log,$(XCHECK)/xcheck.rpt)

# ---------------------------------------------------------------- scan shift
# The netlists of the stage, with the kit's cell models made for every
# flavour at run time. Chain lengths and inversions are read from the
# netlists first, and a netlist without stitched chains fails there.
SCAN         := $(CHECKS)/scan/$(CHECK_STAGE)
CELL_MODELS  := $(addprefix $(PLATFORM_DIR)/verilog/stdcell/, asap7sc7p5t_AO_RVT_TT_201020.v \
                  asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v \
                  asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v)
SCAN_MODELS  := $(abspath rtl/tm_pkg.sv) $(CHECKS)/scan/cells.v $(abspath $(sort $(wildcard tb/models/*.sv)))

scan-sim: scan-sim-bank scan-sim-top

scan-sim-bank: SCAN_LEVEL    = tm_bank
scan-sim-bank: SCAN_NETLISTS = $(FLAT_BANK_NETLIST)
scan-sim-top:  SCAN_LEVEL    = tm_slice
scan-sim-top:  SCAN_NETLISTS = $(FLAT_TOP_NETLIST) $(FLAT_BANK_NETLIST)

$(CHECKS)/scan/cells.v: $(CELL_MODELS) checks/cell_models.tcl
	@mkdir -p $(@D)
	tclsh checks/cell_models.tcl $@ $(CELL_MODELS)

scan-sim-bank scan-sim-top: $(CHECKS)/scan/cells.v
	@mkdir -p $(SCAN)/$(SCAN_LEVEL); rm -f $(SCAN)/$(SCAN_LEVEL)/scan.rpt
	@status=0; tclsh checks/scan_chains.tcl $(SCAN)/$(SCAN_LEVEL)/chains.svh $(SCAN_NETLISTS) \
	  > $(SCAN)/$(SCAN_LEVEL)/chains.log 2>&1 || status=$$?; \
	cp $(SCAN)/$(SCAN_LEVEL)/chains.log $(SCAN)/$(SCAN_LEVEL)/scan.log; \
	if [ $$status -eq 0 ]; then \
	  printf '%s\n' $(SCAN_MODELS) $(abspath $(SCAN_NETLISTS)) $(abspath tb/$(SCAN_LEVEL)_scan_tb.sv) \
	    > $(SCAN)/$(SCAN_LEVEL)/files.f; \
	  $(call run_gate_simulation,$(SCAN)/$(SCAN_LEVEL)/files.f,$(SCAN_LEVEL)_scan_tb, \
	    $(SCAN)/$(SCAN_LEVEL)/scan.log,$(SCAN)/$(SCAN_LEVEL)) || status=$$?; \
	fi; \
	$(call bench_report,$(SCAN)/$(SCAN_LEVEL)/scan.log,$(SCAN)/$(SCAN_LEVEL)/scan.rpt)

# ============================================================================
# Faults
# ============================================================================
# Each fault damages a copy of a layout or netlist, or patches a copy of the
# project, and one check must fail on it with the text given. Layouts are
# taken from FAULT_STAGE, routed ones from FAULT_ROUTED_BANK, and trees from
# the cts stage.

FAULTS            := $(CHECKS)/faults
FAULT_STAGE       ?= place
FAULT_ROUTED_BANK ?= $(BANK)/final.odb
FAULT_TREE_TOP    ?= $(TOP)/cts.odb
FAULT_TREE_BANK   ?= $(BANK)/cts.odb
FAULT_LIST        := padding reserved-strap reserved-wire clock-layers unrouted channels slvt \
                     flat-timing skew xcheck scan-enable scan-unstitched

.PHONY: own-check-faults $(addprefix fault-,$(FAULT_LIST))
own-check-faults: $(addprefix fault-,$(FAULT_LIST))

# $(1) fault, $(2) make goal and settings, $(3) text of the failure,
# $(4) project folder, the checkout itself if empty
define expect_failure
	@if $(MAKE) --no-print-directory -C $(or $(4),$(FLOW_ROOT)) $(2) BUILD=$(BUILD) \
	    CHECKS=$(FAULTS)/$(1)/checks > $(FAULTS)/$(1)/check.log 2>&1; then \
	  echo "fault $(1): not caught"; exit 1; fi; \
	if ! grep -q -e '$(3)' $(FAULTS)/$(1)/check.log; then \
	  echo "fault $(1): failed without '$(3)'"; tail -n 5 $(FAULTS)/$(1)/check.log; exit 1; fi; \
	echo "fault $(1): caught"; grep -e '$(3)' $(FAULTS)/$(1)/check.log | head -n 3
endef

# $(1) fault, $(2) script, $(3) layout, $(4) further settings
define damage_layout
	@mkdir -p $(FAULTS)/$(1)
	@$(call run_layout_script,$(FLOW_ROOT)/tests/faults/$(2),$(FAULTS)/$(1)/fault.log, \
	  $(4) CHECK_DB=$(3) FAULT_DB=$(FAULTS)/$(1)/fault.odb) \
	  || { tail -n 5 $(FAULTS)/$(1)/fault.log; exit 1; }
	@grep '^fault:' $(FAULTS)/$(1)/fault.log
endef

# $(1) fault, $(2) patch. The copy leaves out the build folder and history.
define patched_copy
	@rm -rf $(FAULTS)/$(1)/project; mkdir -p $(FAULTS)/$(1)/project
	@tar -C $(FLOW_ROOT) --exclude=./build --exclude=./.git -cf - . | tar -C $(FAULTS)/$(1)/project -xf -
	@patch -s -p1 -d $(FAULTS)/$(1)/project < $(FLOW_ROOT)/tests/faults/$(2)
	@head -n 1 $(FLOW_ROOT)/tests/faults/$(2)
endef

fault-padding:
	$(call damage_layout,padding,padding_squeeze.tcl,$(BANK)/$(FAULT_STAGE).odb)
	$(call expect_failure,padding,rules-bank BANK_DB=$(FAULTS)/padding/fault.odb RULES_ROUTED=0,^padding  *FAIL)

fault-reserved-strap:
	$(call damage_layout,reserved-strap,reserved_strap.tcl,$(TOP)/$(FAULT_STAGE).odb)
	$(call expect_failure,reserved-strap,rules-top TOP_DB=$(FAULTS)/reserved-strap/fault.odb RULES_ROUTED=0,^reserved  *FAIL)

fault-reserved-wire:
	$(call damage_layout,reserved-wire,routed_wires.tcl,$(FAULT_ROUTED_BANK),FAULT=reserved)
	$(call expect_failure,reserved-wire,rules-bank BANK_DB=$(FAULTS)/reserved-wire/fault.odb RULES_ROUTED=1,^reserved  *FAIL)

fault-clock-layers:
	$(call damage_layout,clock-layers,routed_wires.tcl,$(FAULT_ROUTED_BANK),FAULT=clock)
	$(call expect_failure,clock-layers,rules-bank BANK_DB=$(FAULTS)/clock-layers/fault.odb RULES_ROUTED=1,^clock_layers  *FAIL)

# A placed layout judged as a routed one.
fault-unrouted:
	@mkdir -p $(FAULTS)/unrouted
	$(call expect_failure,unrouted,rules-bank BANK_DB=$(BANK)/$(FAULT_STAGE).odb RULES_ROUTED=1,a routed layout was asked for)

fault-channels:
	$(call damage_layout,channels,channel_shift.tcl,$(TOP)/$(FAULT_STAGE).odb)
	$(call expect_failure,channels,utilization-top TOP_DB=$(FAULTS)/channels/fault.odb,^channels  *FAIL)

fault-slvt:
	@mkdir -p $(FAULTS)/slvt
	@tclsh tests/faults/slvt_swap.tcl $(BANK)/$(FAULT_STAGE).def $(FAULTS)/slvt/fault.def
	$(call expect_failure,slvt,slvt-bank SLVT_INPUTS=$(FAULTS)/slvt/fault.def,is over the limit)

fault-flat-timing:
	$(call patched_copy,flat-timing,shift_clock_fast.patch)
	$(call expect_failure,flat-timing,flat-timing CHECK_STAGE=$(FAULT_STAGE),^ss_shift  *-,$(FAULTS)/flat-timing/project)

fault-skew:
	@mkdir -p $(FAULTS)/skew
	@tclsh tests/faults/bank_clock_delay.tcl $(FAULT_TREE_TOP:.odb=.v) $(FAULTS)/skew/fault.v
	$(call expect_failure,skew,skew CHECK_STAGE=cts TOP_DB=$(FAULT_TREE_TOP) BANK_DB=$(FAULT_TREE_BANK) \
	  FLAT_TOP_NETLIST=$(FAULTS)/skew/fault.v,u_bank_5/)

fault-xcheck:
	$(call patched_copy,xcheck,xcheck_bvalid_reset.patch)
	$(call expect_failure,xcheck,xcheck,unknown: s_axi_bvalid,$(FAULTS)/xcheck/project)

fault-scan-enable:
	@mkdir -p $(FAULTS)/scan-enable
	@tclsh tests/faults/scan_enable_tied.tcl $(BANK)/$(FAULT_STAGE).v $(FAULTS)/scan-enable/fault.v
	$(call expect_failure,scan-enable,scan-sim-bank FLAT_BANK_NETLIST=$(FAULTS)/scan-enable/fault.v,[1-9][0-9]* of [0-9]* pattern bits wrong)

# The synthesized netlist, whose chains are not stitched yet.
fault-scan-unstitched:
	@mkdir -p $(FAULTS)/scan-unstitched
	$(call expect_failure,scan-unstitched,scan-sim-bank FLAT_BANK_NETLIST=$(BANK)/synth.v,not stitched)
