# ============================================================================
# eco.mk : functional ECO stage of the routed levels
# ============================================================================

# Patches in eco/rtl and eco/constraints change copies of rtl/ and
# constraints/, the changed RTL is synthesized, and a script carries the
# change into the routed database of its level. Without patches the
# release is the flow's final database of each level.
ECO_RTL_PATCHES := $(sort $(wildcard eco/rtl/*.patch))
ECO_SDC_PATCHES := $(sort $(wildcard eco/constraints/*.patch))
FUNCTION_ECO    := $(strip $(ECO_RTL_PATCHES) $(ECO_SDC_PATCHES))

ECO_RTL_DIR := build/eco/rtl
ECO_SDC_DIR := build/eco/constraints

# ============================================================================
# Release
# ============================================================================

# What the release is built, signed off and handed over from.
# RELEASE_RTL_READY is the target that makes RELEASE_RTL_DIR, and
# RELEASE_INPUTS what sign-off needs beyond the layouts.
ifeq ($(FUNCTION_ECO),)

RELEASE_RTL_DIR         := rtl
RELEASE_RTL_READY       :=
RELEASE_BANK_RTL        := $(BANK_RTL)
RELEASE_TOP_RTL         := $(TOP_RTL)
RELEASE_BANK_NETLIST    := $(BANK_SYNTH_NETLIST)
RELEASE_TOP_NETLIST     := $(TOP_SYNTH_NETLIST)
RELEASE_BANK_SDC        := $(BANK_SDC)
RELEASE_TOP_SDC         := $(TOP_SDC)
RELEASE_BENCH_LIST      := tests/bench.f

BANK_RELEASE            := $(BANK_FINAL)
BANK_RELEASE_VIEWS      := $(BANK_VIEWS)
BANK_RELEASE_VIEW_FILES := $(BANK_VIEW_FILES)
TOP_RELEASE             := $(TOP_FINAL)
TOP_RELEASE_GDS         := $(TOP_FINAL)/lsw_top.gds
TOP_RELEASE_VIEWS       := $(TOP_VIEWS)
TOP_RELEASE_VIEW_FILES  := $(TOP_VIEW_FILES)

RELEASE_LAYOUT_bank     := layout-bank
RELEASE_LAYOUT_top      := layout-top
RELEASE_INPUTS          :=
RELEASE_SIGNOFF_bank    := lsw_bank
RELEASE_SIGNOFF_top     := lsw_top

else

RELEASE_RTL_DIR         := $(ECO_RTL_DIR)
RELEASE_RTL_READY       := build/eco/rtl.applied
RELEASE_BANK_RTL        := $(patsubst rtl/%,$(ECO_RTL_DIR)/%,$(BANK_RTL))
RELEASE_TOP_RTL         := $(patsubst rtl/%,$(ECO_RTL_DIR)/%,$(TOP_RTL))
RELEASE_BANK_NETLIST    := $(BANK_ECO)/synth/synth.v
RELEASE_TOP_NETLIST     := $(TOP_ECO)/synth/synth.v
RELEASE_BANK_SDC        := $(ECO_SDC_DIR)/lsw_bank.sdc
RELEASE_TOP_SDC         := $(ECO_SDC_DIR)/lsw_top.sdc
RELEASE_BENCH_LIST      := build/eco/bench.f

BANK_RELEASE            := $(BANK_ECO)
BANK_RELEASE_VIEWS      := $(BANK_ECO)/views
BANK_RELEASE_VIEW_FILES := $(BANK_RELEASE_VIEWS)/lsw_bank.lef \
                           $(foreach corner,$(BANK_CORNERS),$(BANK_RELEASE_VIEWS)/lsw_bank_$(corner).lib)
TOP_RELEASE             := $(TOP_ECO)
TOP_RELEASE_GDS         := $(TOP_ECO)/lsw_top.gds
TOP_RELEASE_VIEWS       := $(TOP_ECO)/views
TOP_RELEASE_VIEW_FILES  := $(TOP_RELEASE_VIEWS)/lsw_top.lef \
                           $(foreach corner,$(TOP_CORNERS),$(TOP_RELEASE_VIEWS)/lsw_top_$(corner).lib)

# An ECO release is signed off with configurations of its own, which name
# the files of this stage and the design files written below.
RELEASE_LAYOUT_bank     := layout-bank eco-bank
RELEASE_LAYOUT_top      := layout-top eco-top
RELEASE_INPUTS          := eco-designs
RELEASE_SIGNOFF_bank    := lsw_bank_eco
RELEASE_SIGNOFF_top     := lsw_top_eco

endif

RELEASE_FINAL_bank := $(BANK_RELEASE)
RELEASE_FINAL_top  := $(TOP_RELEASE)
export BANK_RELEASE RELEASE_FINAL_top RELEASE_SIGNOFF_bank RELEASE_SIGNOFF_top

.PHONY: eco-rtl eco-bank eco-top eco eco-designs

ifeq ($(FUNCTION_ECO),)

eco-rtl eco-bank eco-top eco eco-designs:
	@echo "eco: no patches in eco/rtl or eco/constraints, so the release is the final database of each level"

else

# ============================================================================
# Patched RTL
# ============================================================================

# $(call eco_copy,SOURCE,COPY,PATCHES)
define eco_copy
	rm -rf $(2) && mkdir -p $(2)
	cp -r $(1)/. $(2)/
	for patch in $(3); do \
	  patch -s -d $(2) -p1 < $$patch || { echo "eco: $$patch does not apply"; exit 1; }; \
	done
	touch $@
endef

build/eco/rtl.stamp: $(wildcard rtl/*.sv rtl/models/*.sv) $(ECO_RTL_PATCHES) FORCE
	$(call content_stamp,)

build/eco/rtl.applied: build/eco/rtl.stamp
	$(call eco_copy,rtl,$(ECO_RTL_DIR),$(ECO_RTL_PATCHES))

$(patsubst rtl/%,$(ECO_RTL_DIR)/%,$(wildcard rtl/*.sv rtl/models/*.sv)): build/eco/rtl.applied
	@:

build/eco/constraints.stamp: $(wildcard constraints/*.sdc) $(ECO_SDC_PATCHES) FORCE
	$(call content_stamp,)

build/eco/constraints.applied: build/eco/constraints.stamp
	$(call eco_copy,constraints,$(ECO_SDC_DIR),$(ECO_SDC_PATCHES))

$(RELEASE_BANK_SDC) $(RELEASE_TOP_SDC): build/eco/constraints.applied
	@:

eco-rtl: build/eco/rtl.applied build/eco/constraints.applied

# ============================================================================
# Bank
# ============================================================================

$(BANK_ECO)/synth/inputs.stamp: $(RELEASE_BANK_RTL) $(BANK_SDC) $(SYNTH_INPUTS) FORCE
	$(call content_stamp,$(SYNTH_VERSION))

$(RELEASE_BANK_NETLIST): $(BANK_ECO)/synth/inputs.stamp
	$(SYNTH) top=lsw_bank out=$(@D) sdc=$(BANK_SDC) threads=$(THREADS) \
	  "files=$(RELEASE_BANK_RTL)" "parameters=$(BANK_PARAMETERS)" > $(@D)/synth.log 2>&1 \
	  || { tail -n 20 $(@D)/synth.log; exit 1; }
	@cat $(@D)/summary.txt

# The flow's routed bank with the changed logic carried in
$(BANK_ECO)/lsw_bank.stamp: $(BANK_FINAL)/lsw_bank.odb $(RELEASE_BANK_NETLIST) flow/bank/function_eco.tcl \
                            eco/function_eco.tcl $(BANK_FLOW) FORCE
	$(call content_stamp,$(LAYOUT_SETTINGS))

$(BANK_ECO)/lsw_bank.odb: $(BANK_ECO)/lsw_bank.stamp
	$(call layout_stage,bank,function_eco,$(RELEASE_BANK_NETLIST),$(BANK_SDC),LAYOUT_DIR=$(BANK_LAYOUT))

$(BANK_ECO)/lsw_bank.gds.stamp: $(BANK_ECO)/lsw_bank.odb $(KIT_GDS) flow/common/merge_gds.py FORCE
	$(call content_stamp,)

$(BANK_ECO)/lsw_bank.gds: $(BANK_ECO)/lsw_bank.gds.stamp
	$(call merge_gds,$(BANK_ECO)/lsw_bank.def,$(KIT_LEF),$(KIT_GDS))

$(BANK_RELEASE_VIEWS)/lsw_bank.lef: $(BANK_RELEASE_VIEWS)/lsw_bank_slow.lib

.SECONDARY: $(foreach corner,$(BANK_CORNERS),$(BANK_RELEASE_VIEWS)/$(corner).stamp)

$(BANK_RELEASE_VIEWS)/%.stamp: $(BANK_ECO)/lsw_bank.odb $(BANK_SDC) flow/bank/abstract.tcl $(BANK_FLOW) FORCE
	$(call content_stamp,$(LAYOUT_SETTINGS))

# One corner a session, as in the flow
$(BANK_RELEASE_VIEWS)/lsw_bank_%.lib: $(BANK_RELEASE_VIEWS)/%.stamp
	$(call layout_stage,bank,abstract,,$(BANK_SDC),LAYOUT_DIR=$(BANK_LAYOUT) BANK_FINAL=$(BANK_ECO) ABSTRACT_CORNER=$*)

# ============================================================================
# Top
# ============================================================================

$(TOP_ECO)/synth/inputs.stamp: $(RELEASE_TOP_RTL) $(TOP_SDC) $(SYNTH_INPUTS) FORCE
	$(call content_stamp,$(SYNTH_VERSION))

$(RELEASE_TOP_NETLIST): $(TOP_ECO)/synth/inputs.stamp
	$(SYNTH) top=lsw_top out=$(@D) sdc=$(TOP_SDC) threads=$(THREADS) \
	  "files=$(RELEASE_TOP_RTL)" blackboxes=lsw_bank > $(@D)/synth.log 2>&1 \
	  || { tail -n 20 $(@D)/synth.log; exit 1; }
	@cat $(@D)/summary.txt

# The flow's routed top with the changed logic carried in
$(TOP_ECO)/lsw_top.stamp: $(TOP_FINAL)/lsw_top.odb $(RELEASE_TOP_NETLIST) $(RELEASE_TOP_SDC) flow/top/function_eco.tcl \
                          eco/function_eco.tcl eco/eco_cones.py $(TOP_FLOW) FORCE
	$(call content_stamp,$(LAYOUT_SETTINGS))

$(TOP_ECO)/lsw_top.odb: $(TOP_ECO)/lsw_top.stamp $(BANK_RELEASE_VIEW_FILES)
	$(call layout_stage,top,function_eco,$(RELEASE_TOP_NETLIST),$(RELEASE_TOP_SDC),LAYOUT_DIR=$(TOP_LAYOUT) \
	  TOP_FINAL=$(TOP_FINAL) BANK_VIEWS=$(BANK_RELEASE_VIEWS))

$(TOP_RELEASE_GDS).stamp: $(TOP_ECO)/lsw_top.odb $(BANK_ECO)/lsw_bank.gds $(KIT_GDS) \
                          flow/common/merge_gds.py FORCE
	$(call content_stamp,)

$(TOP_RELEASE_GDS): $(TOP_RELEASE_GDS).stamp
	$(call merge_gds,$(TOP_ECO)/lsw_top.def,$(KIT_LEF) $(BANK_RELEASE_VIEWS)/lsw_bank.lef,$(KIT_GDS),$(BANK_ECO)/lsw_bank.gds)

# The top's timing views take the changed bank's views
$(TOP_RELEASE_VIEWS)/lsw_top.lef: $(TOP_RELEASE_VIEWS)/lsw_top_slow.lib

.SECONDARY: $(foreach corner,$(TOP_CORNERS),$(TOP_RELEASE_VIEWS)/$(corner).stamp)

$(TOP_RELEASE_VIEWS)/%.stamp: $(TOP_ECO)/lsw_top.odb $(BANK_RELEASE_VIEW_FILES) $(RELEASE_TOP_SDC) flow/top/abstract.tcl \
                              $(TOP_FLOW) FORCE
	$(call content_stamp,$(LAYOUT_SETTINGS))

$(TOP_RELEASE_VIEWS)/lsw_top_%.lib: $(TOP_RELEASE_VIEWS)/%.stamp
	$(call layout_stage,top,abstract,,$(RELEASE_TOP_SDC),LAYOUT_DIR=$(TOP_LAYOUT) TOP_FINAL=$(TOP_ECO) \
	  BANK_VIEWS=$(BANK_RELEASE_VIEWS) ABSTRACT_CORNER=$*)

eco-bank: $(BANK_ECO)/lsw_bank.gds $(BANK_RELEASE_VIEW_FILES)
eco-top: $(TOP_RELEASE_GDS) $(BANK_RELEASE_VIEW_FILES) $(TOP_RELEASE_VIEW_FILES)
eco: eco-bank eco-top

# ============================================================================
# Sign-off inputs
# ============================================================================

# The design files and the simulator's file list name the patched copy of
# the RTL
build/eco/%.json: designs/%.json build/eco/rtl.applied
	sed 's#"rtl/#"$(ECO_RTL_DIR)/#' $< > $@

$(RELEASE_BENCH_LIST): tests/bench.f build/eco/rtl.applied
	sed -e 's#^-y rtl#-y $(ECO_RTL_DIR)#' -e 's#^rtl/#$(ECO_RTL_DIR)/#' $< > $@

eco-designs: build/eco/lsw_bank.json build/eco/lsw_top.json $(RELEASE_BENCH_LIST) build/eco/constraints.applied

endif
