# ============================================================================
# tools.mk : commands of the synthesis, layout and equivalence tools
# ============================================================================

TOOLS_DIR := $(FLOW_ROOT)/tools

# ---------------------------------------------------------------- synthesis
# $(1) top, $(2) build folder, $(3) constraints, $(4) black boxes
define run_synthesis
	mkdir -p $(2)/logs
	SYNTH_TOP=$(1) SYNTH_OUT=$(2) SYNTH_SDC=$(3) SYNTH_BLACKBOX="$(4)" \
	SYNTH_RTL="$(RTL)" SYNTH_THREADS=$(THREADS) SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) MACRO_LIB="$(MACRO_LIB)" MACRO_LEF="$(MACRO_LEF)" \
	gatesyn $(TOOLS_DIR)/synth.tcl > $(2)/logs/synth.log 2>&1 \
	  || { tail -20 $(2)/logs/synth.log; exit 1; }
endef

# ---------------------------------------------------------------- layout
# Under --no-guess a constraint that matches nothing, or anything else that
# the tool would drop or guess, stops the stage.

# Stages that time the slow and fast corners in one session read both sets of
# cell libraries. Each scene times with its own set, so the notice that a
# cell is read twice (STA-9719) is expected. The fast XOR and XNOR views add
# an unconditional arc beside the conditional ones that both corners have,
# and that extra arc is passed by (STA-1122). After the clock tree the
# constraints are read again into modes that already have two scenes each
# (STA-1556); the port loads were seen to reach both scenes.
PNR_ALLOW_SCENES := STA-9719 STA-1122 STA-1556

# The technology LEF gives density limits on its pad layer, which the
# router does not hold (DRT-9890). No wire of a partition lies on that layer.
# The LEF has no antenna rules, which the repair on routed wires reports
# when it checks antennas (ANT-9700).
PNR_ALLOW_ROUTE := DRT-9890 ANT-9700

# Where the top's detailed route ends with shorts left, extraction reports
# each net that touches another (RCX-0572) and prices it as drawn. The
# database goes on to the repair and the final stage so that sign-off's
# routing and drc checks judge the shorts.
PNR_ALLOW_SHORTS := RCX-0572

# $(1) build folder, $(2) level, $(3) stage script, $(4) further settings
define run_layout
	mkdir -p $(1)/logs
	$(4) LEVEL_DIR=$(1) STAGE_HOOKS=$(TOOLS_DIR)/hooks MACRO_LIB="$(MACRO_LIB)" MACRO_LEF="$(MACRO_LEF)" \
	laypnr --no-guess $(addprefix --allow ,$(PNR_ALLOW)) -exit $(FLOW_ROOT)/flow/$(2)/$(3).tcl > $(1)/logs/$(3).log 2>&1 \
	  || { tail -20 $(1)/logs/$(3).log; exit 1; }
endef

# $(1) build folder, $(2) check script; its verdict lines are printed either way
define run_layout_check
	mkdir -p $(1)/logs
	status=0; LEVEL_DIR=$(1) MACRO_LIB="$(MACRO_LIB)" MACRO_LEF="$(MACRO_LEF)" \
	laypnr -exit $(2) > $(1)/logs/$(notdir $(basename $(2))).log 2>&1 || status=$$?; \
	grep -E '^(check|CHECK)' $(1)/logs/$(notdir $(basename $(2))).log || true; exit $$status
endef

# ---------------------------------------------------------------- equivalence
# $(1) build folder, $(2) top, $(3) stage whose netlist is proved, $(4) black boxes
define run_equivalence
	mkdir -p $(1)/logs
	EQ_BLACKBOX="$(4)" EQ_BUDGET_S=$(EQ_BUDGET_S) RTL="$(RTL)" MACRO_LIB="$(MACRO_LIB)" \
	tclsh $(TOOLS_DIR)/eqcheck_job.tcl $(1) $(2) $(3) > $(1)/logs/eqcheck_job.log 2>&1 \
	  || { tail -20 $(1)/logs/eqcheck_job.log; exit 1; }
	cd $$(realpath $(1))/eqcheck && eqcheck --config job.yaml > $(1)/logs/eqcheck.log 2>&1 \
	  || { tail -20 $(1)/logs/eqcheck.log; exit 1; }
	tail -3 $(1)/logs/eqcheck.log
endef

# ---------------------------------------------------------------- own checks
# One-line commands for the project's own checks in checks/checks.mk.

# $(1) script, $(2) log, $(3) settings
define run_layout_script
$(3) laypnr -exit $(1) > $(2) 2>&1
endef

# $(1) file list, $(2) bench, $(3) log. The RTL's own assertions are left
# out: from an unknown start they fire on the first edge, before the
# registered reset is known, and this bench judges the outputs alone.
define run_rtl_simulation
poppy sim -f $(1) --top $(2) --seed 1 --threads $(THREADS) --no-assert > $(3) 2>&1
endef

# $(1) file list, $(2) bench, $(3) log, $(4) macro definitions (NAME=VALUE),
# $(5) plusargs. One test of a bench, with the RTL's assertions left out as
# above.
define run_rtl_test
poppy sim -f $(1) --top $(2) --seed 1 --threads $(THREADS) --no-assert $(addprefix +define+,$(4)) $(5) > $(3) 2>&1
endef

# $(1) file list, $(2) bench, $(3) log, $(4) include folder. Gate level,
# with the cell models' timing off.
define run_gate_simulation
poppy sim -f $(1) +incdir+$(4) --top $(2) --seed 1 --threads $(THREADS) -nospecify > $(3) 2>&1
endef
