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

# The bank's own modules, so that edits elsewhere leave its build alone. The
# bank arbiter is named like them but belongs to the read path.
BANK_PKG := rtl/tm_pkg.sv rtl/tm_bank_secded_pkg.sv
BANK_RTL := $(BANK_PKG) \
            $(filter-out $(BANK_PKG) rtl/tm_bank_arbiter.sv,$(sort $(wildcard rtl/tm_bank*.sv))) \
            rtl/tm_clock_gate.sv $(sort $(wildcard rtl/tm_sram_*.sv))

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

.PHONY: synth-bank floorplan-bank place-bank cts-bank route-bank final-bank views-bank
synth-bank:     $(BANK)/synth.v
floorplan-bank: $(BANK)/floorplan.odb
place-bank:     $(BANK)/place.odb
cts-bank:       $(BANK)/cts.odb
route-bank:     $(BANK)/route.odb
final-bank:     $(BANK)/final.odb
views-bank:     $(BANK)/views/tm_bank.lef

$(BANK)/%: PNR_ALLOW =
$(BANK)/%: MACRO_LIB = $(SRAM_LIB)
$(BANK)/%: MACRO_LEF = $(SRAM_LEF)

# From the clock tree on, stages time the slow and fast corners in both
# modes, and the views are written for the typical corner as well.
LIB_TT   := $(subst _SS_,_TT_,$(LIB_SS))
LIB_FF   := $(subst _SS_,_FF_,$(LIB_SS))
BANK_SDC := constraints/tm_bank_func.sdc constraints/tm_bank_shift.sdc
export LIB_TT LIB_FF

$(BANK)/cts.odb: PNR_ALLOW = $(PNR_ALLOW_SCENES)
$(BANK)/route.odb $(BANK)/final.odb: PNR_ALLOW = $(PNR_ALLOW_SCENES) $(PNR_ALLOW_ROUTE)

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

# ---------------------------------------------------------------- clock tree and routing
$(BANK)/cts.stamp: $(BANK)/place.odb FORCE
	$(call stamp,$(KIT_SETTINGS) $(LIB_FF), $(BANK)/place.odb $(BANK_SDC) $(FLOW_COMMON) \
	  flow/tm_bank/setup.tcl flow/tm_bank/cts.tcl tools/hooks/cts.tcl)

$(BANK)/cts.odb: $(BANK)/cts.stamp
	$(call run_layout,$(BANK),tm_bank,cts)

$(BANK)/route.stamp: $(BANK)/cts.odb FORCE
	$(call stamp,$(KIT_SETTINGS) $(LIB_FF), $(BANK)/cts.odb $(BANK_SDC) $(FLOW_COMMON) \
	  flow/tm_bank/setup.tcl flow/tm_bank/route.tcl tools/hooks/routed.tcl tools/hooks/route.tcl)

$(BANK)/route.odb: $(BANK)/route.stamp
	$(call run_layout,$(BANK),tm_bank,route)

# The final stage fills the rows and writes the hand-off files: DEF, GDS,
# netlist and one SPEF for each corner.
$(BANK)/final.stamp: $(BANK)/route.odb FORCE
	$(call stamp,$(KIT_SETTINGS) $(LIB_FF), $(BANK)/route.odb $(BANK_SDC) $(FLOW_COMMON) \
	  flow/tm_bank/setup.tcl flow/tm_bank/final.tcl tools/hooks/stream.tcl tools/hooks/final.tcl)

$(BANK)/final.odb: $(BANK)/final.stamp
	$(call run_layout,$(BANK),tm_bank,final)

# ---------------------------------------------------------------- views for the top
# The views come from the filled bank and its extracted wires. Each corner's
# timing view is written in a session of its own, so that no other corner's
# delays leak into it.
BANK_VIEW_SOURCE := final

$(BANK)/views.stamp: $(BANK)/$(BANK_VIEW_SOURCE).odb FORCE
	$(call stamp,$(KIT_SETTINGS) $(LIB_TT) $(LIB_FF), $(BANK)/$(BANK_VIEW_SOURCE).odb \
	  $(BANK)/$(BANK_VIEW_SOURCE)_ss.spef \
	  constraints/tm_bank_func.sdc $(FLOW_COMMON) flow/tm_bank/setup.tcl flow/tm_bank/views.tcl \
	  tools/hooks/views.tcl)

$(BANK)/views/tm_bank.lef: $(BANK)/views.stamp
	$(call run_layout,$(BANK),tm_bank,views,SOURCE_STAGE=$(BANK_VIEW_SOURCE) VIEW_CORNER=ss)
	mv $(BANK)/logs/views.log $(BANK)/logs/views_ss.log
	$(call run_layout,$(BANK),tm_bank,views,SOURCE_STAGE=$(BANK_VIEW_SOURCE) VIEW_CORNER=tt)
	mv $(BANK)/logs/views.log $(BANK)/logs/views_tt.log
	$(call run_layout,$(BANK),tm_bank,views,SOURCE_STAGE=$(BANK_VIEW_SOURCE) VIEW_CORNER=ff)
	mv $(BANK)/logs/views.log $(BANK)/logs/views_ff.log

$(BANK)/views/tm_bank_%.lib: $(BANK)/views/tm_bank.lef ;

# ============================================================================
# Top level
# ============================================================================

.PHONY: synth-top floorplan-top place-top cts-top route-top eco-top final-top
synth-top:     $(TOP)/synth.v
floorplan-top: $(TOP)/floorplan.odb
place-top:     $(TOP)/place.odb
cts-top:       $(TOP)/cts.odb
route-top:     $(TOP)/route.odb
eco-top:       $(TOP)/eco.odb
final-top:     $(TOP)/final.odb

BANK_VIEWS := $(BANK)/views/tm_bank.lef $(BANK)/views/tm_bank_ss.lib
$(TOP)/%: PNR_ALLOW =
$(TOP)/%: MACRO_LIB = $(BANK)/views/tm_bank_ss.lib
$(TOP)/%: MACRO_LEF = $(BANK)/views/tm_bank.lef

$(TOP)/synth.stamp: FORCE
	$(call stamp,$(KIT_SETTINGS) $(SYNTH_DONT_USE) $(SYNTH_LEAK_PRICE), \
	  $(RTL) constraints/tm_slice_func.sdc tools/synth.tcl)

$(TOP)/synth.v: MACRO_LIB =
$(TOP)/synth.v: MACRO_LEF =
$(TOP)/synth.v: export SYNTH_CLOCKS = clk clk_axi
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

# ---------------------------------------------------------------- clock tree and routing
# From the clock tree on, both modes are timed at the slow and fast corners,
# each with the bank's view of that corner. The final stage writes the GDS
# with the bank's own layout.
TOP_SDC        := constraints/tm_slice_func.sdc constraints/tm_slice_shift.sdc
TOP_BANK_VIEWS := $(BANK_VIEWS) $(BANK)/views/tm_bank_ff.lib

$(TOP)/cts.odb $(TOP)/route.odb $(TOP)/eco.odb $(TOP)/final.odb: PNR_ALLOW = $(PNR_ALLOW_SCENES)
$(TOP)/route.odb $(TOP)/eco.odb $(TOP)/final.odb: PNR_ALLOW = $(PNR_ALLOW_SCENES) $(PNR_ALLOW_ROUTE) $(PNR_ALLOW_SHORTS)

$(TOP)/cts.stamp: $(TOP)/place.odb FORCE
	$(call stamp,$(KIT_SETTINGS) $(LIB_FF), $(TOP)/place.odb $(TOP_BANK_VIEWS) $(TOP_SDC) \
	  $(FLOW_COMMON) flow/tm_slice/setup.tcl flow/tm_slice/cts.tcl tools/hooks/net_layers.tcl \
	  tools/hooks/top_cts.tcl)

$(TOP)/cts.odb: $(TOP)/cts.stamp
	$(call run_layout,$(TOP),tm_slice,cts)

$(TOP)/route.stamp: $(TOP)/cts.odb FORCE
	$(call stamp,$(KIT_SETTINGS) $(LIB_FF), $(TOP)/cts.odb $(TOP_BANK_VIEWS) $(TOP_SDC) \
	  $(FLOW_COMMON) flow/tm_slice/setup.tcl flow/tm_slice/route.tcl tools/hooks/net_layers.tcl \
	  tools/hooks/routed.tcl tools/hooks/route_finish.tcl tools/hooks/top_route.tcl)

$(TOP)/route.odb: $(TOP)/route.stamp
	$(call run_layout,$(TOP),tm_slice,route)

$(TOP)/eco.stamp: $(TOP)/route.odb FORCE
	$(call stamp,$(KIT_SETTINGS) $(LIB_FF), $(TOP)/route.odb $(TOP_BANK_VIEWS) $(TOP_SDC) \
	  $(FLOW_COMMON) flow/tm_slice/setup.tcl flow/tm_slice/eco.tcl tools/hooks/net_layers.tcl \
	  tools/hooks/route_markers.tcl tools/hooks/eco.tcl tools/hooks/top_eco.tcl)

$(TOP)/eco.odb: $(TOP)/eco.stamp
	$(call run_layout,$(TOP),tm_slice,eco)

$(TOP)/final.stamp: $(TOP)/eco.odb $(BANK)/final.odb FORCE
	$(call stamp,$(KIT_SETTINGS) $(LIB_FF), $(TOP)/eco.odb $(BANK)/final.gds $(TOP_BANK_VIEWS) \
	  $(TOP_SDC) $(FLOW_COMMON) flow/tm_slice/setup.tcl flow/tm_slice/final.tcl tools/hooks/top_stream.tcl \
	  tools/hooks/top_final.tcl)

$(TOP)/final.odb: $(TOP)/final.stamp
	$(call run_layout,$(TOP),tm_slice,final)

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

# The top's sign-off feeds its grid at the bumps that the floorplan lists.
# The feed points are committed, so this is rerun by hand after a change of
# the die or the grid.
# The bumps' pad length, bump_size in flow/tm_slice/setup.tcl.
BUMP_SIZE := 16.0

.PHONY: power-sources
power-sources: $(TOP)/floorplan.odb
	tclsh flow/bump_sources.tcl $(TOP)/reports/bumps.txt signoff/tm_slice_power.toml $(BUMP_SIZE)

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
picture-bank: $(BANK)/final.png
picture-top: $(TOP)/place.png

$(BANK)/%.png: RESOLUTION = 0.1
$(TOP)/%.png:  RESOLUTION = 0.25
%.png: %.odb
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(<:.odb=.def) LAYOUT_PNG=$@ LAYOUT_RESOLUTION=$(RESOLUTION) \
	MACRO_LEF="$(MACRO_LEF)" openroad -exit flow/picture.tcl > $(@D)/logs/picture.log 2>&1

# The bank's path in CI: synthesis, layout through global placement, the
# equivalence proof, early sign-off of both levels and the floorplan checks.
ci-flow: place-bank equivalence-bank check-floorplan-bank early-bank synth-top early-top-synth

# ============================================================================
# Continuous integration
# ============================================================================
# Function checks of both levels, then the bank's layout path, the equivalence
# proof, the floorplan checks and the early sign-off of both levels.

.PHONY: ci ci-function
ci: ci-function ci-flow

ci-function: unit bench-banks
	signoff run signoff/tm_slice.toml --only lock,design,bench,coverage,mutants --out build/ci/tm_slice
	signoff run signoff/tm_bank.toml --only lock,design,bench,coverage,mutants --out build/ci/tm_bank

include checks/checks.mk
include tb/unit/unit.mk
include tb/bank_count.mk

# ============================================================================
# Pictures for the documents
# ============================================================================
# Generated here and committed: the README's pictures of the routed top and bank.

doc/images/tm_slice_final.png: $(TOP)/final.odb
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(TOP)/final.def LAYOUT_PNG=$@ LAYOUT_RESOLUTION=0.8 \
	MACRO_LEF="$(BANK)/views/tm_bank.lef" openroad -exit flow/picture.tcl > $(TOP)/logs/readme_picture.log 2>&1

doc/images/tm_bank_final.png: $(BANK)/final.odb
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(BANK)/final.def LAYOUT_PNG=$@ LAYOUT_RESOLUTION=0.3 \
	MACRO_LEF="$(SRAM_LEF)" openroad -exit flow/picture.tcl > $(BANK)/logs/readme_picture.log 2>&1
include model/protocol/model.mk

# ============================================================================
# Full sign-off
# ============================================================================
# Every level from RTL to GDS, then the sign-off command, bank first, and the
# project's own checks. It runs outside CI.

.PHONY: signoff
signoff: final-bank views-bank final-top
	signoff run signoff/tm_bank.toml --out build/signoff/tm_bank
	signoff run signoff/tm_slice.toml --out build/signoff/tm_slice
	$(MAKE) -k own-checks
