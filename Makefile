# ============================================================================
# Makefile : synthesis and layout of the traffic manager slice
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.PHONY: FORCE

FLOW_ROOT := $(abspath .)
BUILD     := $(FLOW_ROOT)/build
THREADS   ?= 4

.PHONY: all
all: place-bank place-top

include tools/tools.mk

# ---------------------------------------------------------------- kit
$(if $(FLOW_HOME),,$(error FLOW_HOME must name the OpenROAD flow folder with the asap7 platform))
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR      := $(PLATFORM_DIR)/lef
VT_LIBS      := RVT LVT SLVT
VT_LEFS      := R L SL

LIB_SS := $(foreach vt,$(VT_LIBS), \
            $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
            $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEF := $(foreach vt,$(VT_LEFS),$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SRAM_LIB := $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeram_256x64.lib
SRAM_LEF := $(LEF_DIR)/fakeram_256x128.lef $(LEF_DIR)/fakeram_256x64.lef

# Flops without a scan twin, latches and clock gates are barred everywhere,
# and the smallest drives ease pin access. Scan flops come in by swap only.
DONT_USE       := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHLx* DLLx* ICG*
SYNTH_DONT_USE := SDF*
SYNTH_LEAK_PRICE ?= 0.04
SLVT_LIMIT       := 25
EQ_BUDGET_S      ?= 900

export FLOW_ROOT FLOW_HOME PLATFORM_DIR LIB_SS TECH_LEF CELL_LEF DONT_USE THREADS

# ---------------------------------------------------------------- sources
# Packages come first, tm_pkg ahead of the others.
RTL_PKG := rtl/tm_pkg.sv $(filter-out rtl/tm_pkg.sv,$(sort $(wildcard rtl/*_pkg.sv)))
RTL     := $(RTL_PKG) $(filter-out $(RTL_PKG),$(sort $(wildcard rtl/*.sv)))

# The bank's own modules, so that edits elsewhere leave its build alone.
BANK_RTL := $(RTL_PKG) $(sort $(wildcard rtl/tm_bank*.sv)) rtl/tm_clock_gate.sv \
            $(sort $(wildcard rtl/tm_sram_*.sv))

BANK := $(BUILD)/tm_bank
TOP  := $(BUILD)/tm_slice

# ---------------------------------------------------------------- content stamps
# A stage is redone when the hash of its inputs and settings changes, never
# for a date alone. The stamp is rewritten only when that hash differs.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(2); echo '$(1)' | sha256sum; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FLOW_COMMON := $(sort $(wildcard flow/common/*.tcl))
KIT_SETTINGS := $(LIB_SS) $(CELL_LEF) $(DONT_USE)

# ============================================================================
# Bank partition
# ============================================================================

.PHONY: synth-bank floorplan-bank place-bank views-bank
synth-bank:     $(BANK)/synth.v
floorplan-bank: $(BANK)/floorplan.odb
place-bank:     $(BANK)/place.odb
views-bank:     $(BANK)/views/tm_bank.lef

$(BANK)/%: PNR_ALLOW =
$(BANK)/%: MACRO_LIB = $(SRAM_LIB)
$(BANK)/%: MACRO_LEF = $(SRAM_LEF)

# ---------------------------------------------------------------- synthesis
$(BANK)/synth.stamp: FORCE
	$(call stamp,$(KIT_SETTINGS) $(SYNTH_DONT_USE) $(SYNTH_LEAK_PRICE), \
	  $(BANK_RTL) constraints/tm_bank_func.sdc tools/synth.tcl)

$(BANK)/synth.v: RTL = $(BANK_RTL)
$(BANK)/synth.v: $(BANK)/synth.stamp
	$(call run_synthesis,tm_bank,$(BANK),$(FLOW_ROOT)/constraints/tm_bank_func.sdc,)
	tclsh flow/cell_counts.tcl $@ 20000 $(SLVT_LIMIT) | tee $(BANK)/reports/synth_counts.txt

# ---------------------------------------------------------------- layout
$(BANK)/floorplan.stamp: $(BANK)/synth.v FORCE
	$(call stamp,$(KIT_SETTINGS), $(BANK)/synth.v constraints/tm_bank_func.sdc $(FLOW_COMMON) \
	  flow/tm_bank/setup.tcl flow/tm_bank/floorplan.tcl flow/tm_bank/pdn.tcl)

$(BANK)/floorplan.odb: $(BANK)/floorplan.stamp
	$(call run_layout,$(BANK),tm_bank,floorplan,NETLIST=$(BANK)/synth.v)

$(BANK)/place.stamp: $(BANK)/floorplan.odb FORCE
	$(call stamp,$(KIT_SETTINGS), $(BANK)/floorplan.odb constraints/tm_bank_func.sdc \
	  $(FLOW_COMMON) flow/tm_bank/setup.tcl flow/tm_bank/place.tcl tools/hooks/place.tcl)

$(BANK)/place.odb: $(BANK)/place.stamp
	$(call run_layout,$(BANK),tm_bank,place)

# ---------------------------------------------------------------- views for the top
# Until the bank is routed, the top is laid out against its placed views.
$(BANK)/views.stamp: $(BANK)/place.odb FORCE
	$(call stamp,$(KIT_SETTINGS), $(BANK)/place.odb constraints/tm_bank_func.sdc \
	  $(FLOW_COMMON) flow/tm_bank/setup.tcl flow/tm_bank/views.tcl tools/hooks/views.tcl)

$(BANK)/views/tm_bank.lef: $(BANK)/views.stamp
	$(call run_layout,$(BANK),tm_bank,views,SOURCE_STAGE=place)

# ============================================================================
# Top level
# ============================================================================

.PHONY: synth-top floorplan-top place-top
synth-top:     $(TOP)/synth.v
floorplan-top: $(TOP)/floorplan.odb
place-top:     $(TOP)/place.odb

BANK_VIEWS := $(BANK)/views/tm_bank.lef $(BANK)/views/tm_bank_ss.lib
$(TOP)/%: PNR_ALLOW = $(PNR_ALLOW_TOP)
$(TOP)/%: MACRO_LIB = $(BANK)/views/tm_bank_ss.lib
$(TOP)/%: MACRO_LEF = $(BANK)/views/tm_bank.lef

$(TOP)/synth.stamp: FORCE
	$(call stamp,$(KIT_SETTINGS) $(SYNTH_DONT_USE) $(SYNTH_LEAK_PRICE), \
	  $(RTL) constraints/tm_slice_func.sdc tools/synth.tcl)

$(TOP)/synth.v: MACRO_LIB =
$(TOP)/synth.v: MACRO_LEF =
$(TOP)/synth.v: $(TOP)/synth.stamp
	$(call run_synthesis,tm_slice,$(TOP),$(FLOW_ROOT)/constraints/tm_slice_func.sdc,tm_bank)
	tclsh flow/cell_counts.tcl $@ 17000 $(SLVT_LIMIT) | tee $(TOP)/reports/synth_counts.txt

$(TOP)/floorplan.stamp: $(TOP)/synth.v $(BANK_VIEWS) FORCE
	$(call stamp,$(KIT_SETTINGS), $(TOP)/synth.v $(BANK_VIEWS) constraints/tm_slice_func.sdc \
	  $(FLOW_COMMON) flow/tm_slice/setup.tcl flow/tm_slice/floorplan.tcl flow/tm_slice/pdn.tcl \
	  tools/hooks/floorplan.tcl)

$(TOP)/floorplan.odb: $(TOP)/floorplan.stamp
	$(call run_layout,$(TOP),tm_slice,floorplan,NETLIST=$(TOP)/synth.v)

$(TOP)/place.stamp: $(TOP)/floorplan.odb FORCE
	$(call stamp,$(KIT_SETTINGS), $(TOP)/floorplan.odb constraints/tm_slice_func.sdc \
	  $(FLOW_COMMON) flow/tm_slice/setup.tcl flow/tm_slice/place.tcl tools/hooks/place.tcl)

$(TOP)/place.odb: $(TOP)/place.stamp
	$(call run_layout,$(TOP),tm_slice,place)

# ============================================================================
# Later stages
# ============================================================================
# Each stage reads the database of the one before and saves its own. Their
# scripts (flow/LEVEL/STAGE.tcl) come with the clock tree and routing work.

define later_stage
.PHONY: $(2)-$(3)
$(2)-$(3): $$($(1))/$(2).odb
$$($(1))/$(2).stamp: $$($(1))/$(4).odb FORCE
	$$(call stamp,$$(KIT_SETTINGS), $$($(1))/$(4).odb $$(FLOW_COMMON) flow/$(5)/setup.tcl flow/$(5)/$(2).tcl)
$$($(1))/$(2).odb: $$($(1))/$(2).stamp
	$$(call run_layout,$$($(1)),$(5),$(2))
endef

$(eval $(call later_stage,BANK,cts,bank,place,tm_bank))
$(eval $(call later_stage,BANK,route,bank,cts,tm_bank))
$(eval $(call later_stage,BANK,final,bank,route,tm_bank))
$(eval $(call later_stage,TOP,cts,top,place,tm_slice))
$(eval $(call later_stage,TOP,route,top,cts,tm_slice))
$(eval $(call later_stage,TOP,final,top,route,tm_slice))

# ============================================================================
# Checks
# ============================================================================

.PHONY: check-floorplan check-floorplan-bank check-floorplan-top equivalence-bank
.PHONY: early early-bank early-top early-top-synth
.PHONY: pictures picture-bank picture-top ci-flow

check-floorplan: check-floorplan-bank check-floorplan-top

check-floorplan-bank picture-bank: MACRO_LIB = $(SRAM_LIB)
check-floorplan-bank picture-bank: MACRO_LEF = $(SRAM_LEF)
check-floorplan-top picture-top:   MACRO_LIB = $(BANK)/views/tm_bank_ss.lib
check-floorplan-top picture-top:   MACRO_LEF = $(BANK)/views/tm_bank.lef

check-floorplan-bank: $(BANK)/place.odb
	$(call run_layout_check,$(BANK),$(FLOW_ROOT)/flow/check_floorplan.tcl)

check-floorplan-top: $(TOP)/place.odb
	$(call run_layout_check,$(TOP),$(FLOW_ROOT)/flow/check_floorplan.tcl)

equivalence-bank: MACRO_LIB = $(SRAM_LIB)
equivalence-bank: RTL = $(BANK_RTL)
equivalence-bank: $(BANK)/place.odb
	$(call run_equivalence,$(BANK),tm_bank,place,)

# The early sign-off of each level reads the DEF that it placed.
early: early-bank early-top

early-bank: $(BANK)/place.odb
	signoff run signoff/tm_bank.toml --early $(BANK)/place.def

early-top: $(TOP)/place.odb
	signoff run signoff/tm_slice.toml --early $(TOP)/place.def

# CI does not place the top, so its early run reads the synthesized netlist.
early-top-synth: $(TOP)/synth.v
	signoff run signoff/tm_slice.toml --early $(TOP)/synth.v

pictures: picture-bank picture-top
picture-bank: $(BANK)/place.png
picture-top: $(TOP)/place.png

$(BANK)/%.png: RESOLUTION = 0.1
$(TOP)/%.png:  RESOLUTION = 0.25
%.png: %.odb
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(<:.odb=.def) LAYOUT_PNG=$@ LAYOUT_RESOLUTION=$(RESOLUTION) \
	MACRO_LEF="$(MACRO_LEF)" openroad -exit flow/picture.tcl > $(@D)/logs/picture.log 2>&1

# The bank's path in CI: synthesis, layout through global placement, the
# equivalence proof, early sign-off of both levels and the floorplan checks.
ci-flow: place-bank equivalence-bank check-floorplan-bank early-bank synth-top early-top-synth
