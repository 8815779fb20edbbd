# ============================================================================
# flow.mk : layout stages of the bank and the top level
# ============================================================================

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

BANK_LAYOUT := build/bank/layout
BANK_FINAL  := build/bank/final
TOP_LAYOUT  := build/top/layout
TOP_FINAL   := build/top/final
BANK_VIEWS  := $(BANK_LAYOUT)/views
TOP_VIEWS   := $(TOP_LAYOUT)/views

# Databases of the functional ECO stage (eco/eco.mk)
BANK_ECO    := build/bank/eco
TOP_ECO     := build/top/eco

FLOW_COMMON := $(wildcard flow/common/*.tcl)
BANK_FLOW   := flow/bank/settings.tcl flow/bank/net_classes.tcl $(FLOW_COMMON) $(LAYOUT_HOOKS) \
               checks/noise_estimate.py
TOP_FLOW    := flow/top/settings.tcl flow/top/net_classes.tcl $(FLOW_COMMON) $(LAYOUT_HOOKS) \
               checks/noise_estimate.py

BANK_CORNERS := slow fast typical
BANK_VIEW_FILES := $(BANK_VIEWS)/lsw_bank.lef \
                   $(foreach corner,$(BANK_CORNERS),$(BANK_VIEWS)/lsw_bank_$(corner).lib)
# Every stage of the top reads the bank's abstract and timing views
TOP_STAGE_VIEWS := $(BANK_VIEW_FILES)

TOP_CORNERS     := slow fast typical
TOP_VIEW_FILES  := $(TOP_VIEWS)/lsw_top.lef \
                   $(foreach corner,$(TOP_CORNERS),$(TOP_VIEWS)/lsw_top_$(corner).lib)

KIT_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KIT_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
           $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
           $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef

# ============================================================================
# Stage runner
# ============================================================================

# Each stage runs again only when the content of its inputs changes. The
# stamp beside a stage's database records the inputs that it was made from,
# so a build folder that comes back with new dates redoes nothing that is
# unchanged.
LAYOUT_SETTINGS = $(PLATFORM_DIR) $(PNR_VERSION)

# $(call stamped,COMMAND): the command runs unless the target exists and
# was made from the inputs that the stamp ($<) lists now
define stamped
	@mkdir -p $(@D)/logs
	@if [ -f $@ ] && cmp -s $< $@.inputs; then touch $@; else \
	  $(1) && cp $< $@.inputs; fi
endef

# $(call layout_stage,LEVEL,SCRIPT,NETLIST,SDC[,MORE VARIABLES])
layout_stage = $(call stamped,echo "layout $(1) $(basename $(@F))" && \
  { PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(@D) NETLIST=$(3) SDC_FILE=$(4) \
    BANK_VIEWS=$(BANK_VIEWS) BANK_FINAL=$(BANK_FINAL) LAYOUT_HOOKS=$(LAYOUT_HOOKS) $(5) \
    $(PNR) -exit -log $(@D)/logs/$(basename $(@F)).log flow/$(1)/$(2).tcl > /dev/null 2>&1 \
    || { tail -n 30 $(@D)/logs/$(basename $(@F)).log; rm -f $@; exit 1; }; })

# $(call stage_rules,LEVEL,STAGE,SCRIPT,INPUTS): a stamp of the inputs and
# the stage's database
define stage_rules
$(2).stamp: $(4) flow/$(1)/$(3).tcl $$($(call upper,$(1))_FLOW) $$($(call upper,$(1))_STAGE_VIEWS) FORCE
	$$(call content_stamp,$$(LAYOUT_SETTINGS))

$(2).odb: $(2).stamp
	$$(call $(call upper,$(1))_STAGE,$(3))
endef

upper = $(if $(filter bank,$(1)),BANK,TOP)

# ============================================================================
# Bank
# ============================================================================

.PHONY: layout-bank bank-floorplan bank-pdn bank-place bank-cts bank-route bank-final bank-views
layout-bank: bank-final bank-gds bank-views
bank-floorplan: $(BANK_LAYOUT)/1_floorplan.odb
bank-pdn: $(BANK_LAYOUT)/2_pdn.odb
bank-place: $(BANK_LAYOUT)/4_place.odb
bank-cts: $(BANK_LAYOUT)/5_cts.odb
bank-route: $(BANK_LAYOUT)/7_detail_route.odb
bank-final: $(BANK_FINAL)/lsw_bank.odb
bank-views: $(BANK_VIEW_FILES)

BANK_STAGE = $(call layout_stage,bank,$(1),$(BANK_SYNTH_NETLIST),$(BANK_SDC),LAYOUT_DIR=$(BANK_LAYOUT) $(2))

$(eval $(call stage_rules,bank,$(BANK_LAYOUT)/1_floorplan,floorplan,$(BANK_SYNTH_NETLIST) $(BANK_SDC) flow/pins/pins.tcl \
                                     flow/pins/lsw_bank_pins.tcl))
$(eval $(call stage_rules,bank,$(BANK_LAYOUT)/2_pdn,pdn,$(BANK_LAYOUT)/1_floorplan.odb))
$(eval $(call stage_rules,bank,$(BANK_LAYOUT)/3_global_place,global_place,$(BANK_LAYOUT)/2_pdn.odb))
$(eval $(call stage_rules,bank,$(BANK_LAYOUT)/4_place,detail_place,$(BANK_LAYOUT)/3_global_place.odb))
$(eval $(call stage_rules,bank,$(BANK_LAYOUT)/5_cts,cts,$(BANK_LAYOUT)/4_place.odb))
$(eval $(call stage_rules,bank,$(BANK_LAYOUT)/6_global_route,global_route,$(BANK_LAYOUT)/5_cts.odb))
$(eval $(call stage_rules,bank,$(BANK_LAYOUT)/7_detail_route,detail_route,$(BANK_LAYOUT)/6_global_route.odb))
$(eval $(call stage_rules,bank,$(BANK_LAYOUT)/8_eco,eco,$(BANK_LAYOUT)/7_detail_route.odb))
$(eval $(call stage_rules,bank,$(BANK_FINAL)/lsw_bank,final,$(BANK_LAYOUT)/8_eco.odb))

# One session a corner; the slow one also writes the LEF
$(BANK_VIEWS)/lsw_bank.lef: $(BANK_VIEWS)/lsw_bank_slow.lib

.SECONDARY: $(foreach corner,$(BANK_CORNERS),$(BANK_VIEWS)/$(corner).stamp)

$(BANK_VIEWS)/%.stamp: $(BANK_FINAL)/lsw_bank.odb $(BANK_SDC) flow/bank/abstract.tcl $(BANK_FLOW) FORCE
	$(call content_stamp,$(LAYOUT_SETTINGS))

$(BANK_VIEWS)/lsw_bank_%.lib: $(BANK_VIEWS)/%.stamp
	$(call layout_stage,bank,abstract,,$(BANK_SDC),LAYOUT_DIR=$(BANK_LAYOUT) ABSTRACT_CORNER=$*)

# ============================================================================
# Top level
# ============================================================================

.PHONY: layout-top top-floorplan top-pdn top-place top-cts top-global-route top-route top-final
.PHONY: top-congestion-map top-views top-power-sources
layout-top: top-final top-gds top-views top-congestion-map
top-floorplan: $(TOP_LAYOUT)/1_floorplan.odb
top-pdn: $(TOP_LAYOUT)/2_pdn.odb
top-place: $(TOP_LAYOUT)/4_place.odb
top-cts: $(TOP_LAYOUT)/5_cts.odb
top-global-route: $(TOP_LAYOUT)/6_global_route.odb
top-route: $(TOP_LAYOUT)/7_detail_route.odb
top-final: $(TOP_FINAL)/lsw_top.odb
top-views: $(TOP_VIEW_FILES)

TOP_STAGE = $(call layout_stage,top,$(1),$(TOP_SYNTH_NETLIST),$(TOP_SDC),LAYOUT_DIR=$(TOP_LAYOUT) $(2))

$(eval $(call stage_rules,top,$(TOP_LAYOUT)/1_floorplan,floorplan,$(TOP_SYNTH_NETLIST) $(TOP_SDC) $(BANK_VIEW_FILES) \
                                    flow/pins/pins.tcl flow/pins/lsw_top_pins.tcl))
$(eval $(call stage_rules,top,$(TOP_LAYOUT)/2_pdn,pdn,$(TOP_LAYOUT)/1_floorplan.odb))
$(eval $(call stage_rules,top,$(TOP_LAYOUT)/3_global_place,global_place,$(TOP_LAYOUT)/2_pdn.odb))
$(eval $(call stage_rules,top,$(TOP_LAYOUT)/4_place,detail_place,$(TOP_LAYOUT)/3_global_place.odb))
$(eval $(call stage_rules,top,$(TOP_LAYOUT)/5_cts,cts,$(TOP_LAYOUT)/4_place.odb))
$(eval $(call stage_rules,top,$(TOP_LAYOUT)/6_global_route,global_route,$(TOP_LAYOUT)/5_cts.odb))
$(eval $(call stage_rules,top,$(TOP_LAYOUT)/7_detail_route,detail_route,$(TOP_LAYOUT)/6_global_route.odb))
$(eval $(call stage_rules,top,$(TOP_LAYOUT)/8_eco,eco,$(TOP_LAYOUT)/7_detail_route.odb))
$(eval $(call stage_rules,top,$(TOP_FINAL)/lsw_top,final,$(TOP_LAYOUT)/8_eco.odb))

# One session a corner; the slow one also writes the LEF
$(TOP_VIEWS)/lsw_top.lef: $(TOP_VIEWS)/lsw_top_slow.lib

.SECONDARY: $(foreach corner,$(TOP_CORNERS),$(TOP_VIEWS)/$(corner).stamp)

$(TOP_VIEWS)/%.stamp: $(TOP_FINAL)/lsw_top.odb $(TOP_SDC) flow/top/abstract.tcl $(TOP_FLOW) $(TOP_STAGE_VIEWS) FORCE
	$(call content_stamp,$(LAYOUT_SETTINGS))

$(TOP_VIEWS)/lsw_top_%.lib: $(TOP_VIEWS)/%.stamp
	$(call layout_stage,top,abstract,,$(TOP_SDC),LAYOUT_DIR=$(TOP_LAYOUT) TOP_FINAL=$(TOP_FINAL) ABSTRACT_CORNER=$*)

# The sign-off configuration's feed points for the drop analysis, from the
# bump pins of the final top
top-power-sources: $(TOP_FINAL)/lsw_top.odb flow/top/bump_sources.py
	python3 flow/top/bump_sources.py $(TOP_FINAL)/lsw_top.def signoff/lsw_top.toml

TOP_CONGESTION_MAP := $(TOP_LAYOUT)/reports/6_global_route.congestion.png
top-congestion-map: $(TOP_CONGESTION_MAP)

$(TOP_CONGESTION_MAP): $(TOP_LAYOUT)/6_global_route.odb flow/common/congestion_map.py
	python3 flow/common/congestion_map.py $(TOP_LAYOUT)/reports/6_global_route.congestion.rpt \
	  $(TOP_LAYOUT)/4_place.def $@ $(BANK_VIEWS)/lsw_bank.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef

# ============================================================================
# GDS
# ============================================================================

# The register files have no layout in the kit, so their cells stay empty.
.PHONY: bank-gds top-gds
bank-gds: $(BANK_FINAL)/lsw_bank.gds
top-gds: $(TOP_FINAL)/lsw_top.gds

# $(call merge_gds,DEF,LEFS,LIBRARY GDS FILES,BLOCK GDS FILES)
merge_gds = $(call stamped,echo "gds $(basename $(@F))" && \
  { klayout -zz -r flow/common/merge_gds.py -rd def_file=$(1) -rd lefs="$(2)" -rd cells="$(3)" \
    -rd blocks="$(4)" \
    -rd allow_empty='fakeregfile_.*' -rd out=$@ > $(@D)/logs/$(@F).log 2>&1 \
    || { tail -n 20 $(@D)/logs/$(@F).log; rm -f $@; exit 1; }; })

$(BANK_FINAL)/lsw_bank.gds.stamp: $(BANK_FINAL)/lsw_bank.odb $(KIT_GDS) flow/common/merge_gds.py FORCE
	$(call content_stamp,)

$(BANK_FINAL)/lsw_bank.gds: $(BANK_FINAL)/lsw_bank.gds.stamp
	$(call merge_gds,$(BANK_FINAL)/lsw_bank.def,$(KIT_LEF),$(KIT_GDS))

$(TOP_FINAL)/lsw_top.gds.stamp: $(TOP_FINAL)/lsw_top.odb $(BANK_FINAL)/lsw_bank.gds $(KIT_GDS) \
                                flow/common/merge_gds.py FORCE
	$(call content_stamp,)

$(TOP_FINAL)/lsw_top.gds: $(TOP_FINAL)/lsw_top.gds.stamp
	$(call merge_gds,$(TOP_FINAL)/lsw_top.def,$(KIT_LEF) $(BANK_VIEWS)/lsw_bank.lef,$(KIT_GDS),$(BANK_FINAL)/lsw_bank.gds)

# ============================================================================
# Pictures
# ============================================================================

.PHONY: layout-images
layout-images: doc/images/lsw_bank_placed.png doc/images/lsw_top_placed.png \
               doc/images/lsw_bank_routed.png doc/images/lsw_top_routed.png \
               doc/images/lsw_bank_spares.png doc/images/lsw_top_spares.png

# $(call layout_image,DEF,EXTRA LEFS,WIRES[,MARKED CELLS]). Cells narrower
# than a pixel are not drawn, so the picture is made large and then scaled
# down.
define layout_image
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) IMAGE_DEF=$(1) IMAGE_PNG=$(abspath $@) \
	  IMAGE_WIDTH=2400 IMAGE_EXTRA_LEFS="$(2)" IMAGE_WIRES=$(3) IMAGE_MARK='$(4)' \
	  openroad -no_splash -gui -exit flow/common/image.tcl > $(@D)/.$(@F).log 2>&1 \
	  || { tail -n 20 $(@D)/.$(@F).log; exit 1; }
	@rm -f $(@D)/.$(@F).log
	magick $@ -resize 1000x -colors 64 $@

endef

doc/images/lsw_bank_placed.png: $(BANK_LAYOUT)/4_place.odb flow/common/image.tcl
	$(call layout_image,$(BANK_LAYOUT)/4_place.def,,0)

doc/images/lsw_top_placed.png: $(TOP_LAYOUT)/4_place.odb flow/common/image.tcl
	$(call layout_image,$(TOP_LAYOUT)/4_place.def,$(abspath $(BANK_VIEWS)/lsw_bank.lef),0)

# The routed pictures show the release's databases, which eco/eco.mk names
# after this file is read, so their prerequisites are expanded a second
# time.
.SECONDEXPANSION:
doc/images/lsw_bank_routed.png: $$(BANK_RELEASE)/lsw_bank.odb flow/common/image.tcl
	$(call layout_image,$(BANK_RELEASE)/lsw_bank.def,,1)

doc/images/lsw_top_routed.png: $$(TOP_RELEASE)/lsw_top.odb flow/common/image.tcl
	$(call layout_image,$(TOP_RELEASE)/lsw_top.def,$(abspath $(BANK_VIEWS)/lsw_bank.lef),1)

# The spare groups of the release's databases, marked
doc/images/lsw_bank_spares.png: $$(BANK_RELEASE)/lsw_bank.odb flow/common/image.tcl
	$(call layout_image,$(BANK_RELEASE)/lsw_bank.def,,0,spare_*)

doc/images/lsw_top_spares.png: $$(TOP_RELEASE)/lsw_top.odb flow/common/image.tcl
	$(call layout_image,$(TOP_RELEASE)/lsw_top.def,$(abspath $(BANK_VIEWS)/lsw_bank.lef),0,spare_*)

FLOW_TARGETS += layout-bank layout-top

# ============================================================================
# Crosstalk
# ============================================================================

# Coupled timing of each level's final database, one session a mode and a
# corner, then the report of all sessions and the glitch estimate of the
# classed nets. make xtalk fails on negative coupled slack or a net over
# the glitch bound.
.PHONY: xtalk xtalk-bank xtalk-top xtalk-final
xtalk: xtalk-bank xtalk-top

# make signoff's step, its sessions three at a time
xtalk-final:
	$(MAKE) --no-print-directory -j3 xtalk-bank xtalk-top THREADS=$(THREADS)

XTALK_CORNERS     := slow fast
XTALK_MODES_bank  := func shift
XTALK_MODES_top   := func win_off shift
# Supply at each corner, in volts, and the glitch bound as a share of it,
# from the noise margins of the receiving cells (make noise-margin), as
# derived in the floorplan document, section on crosstalk
XTALK_KIT_slow    := SS
XTALK_KIT_fast    := FF
XTALK_SUPPLY_slow := 0.63
XTALK_SUPPLY_fast := 0.77
XTALK_BOUND_slow  := 0.307
XTALK_BOUND_fast  := 0.290
XTALK_PORT_DRIVER := BUFx4_ASAP7_75t_L/Y

# $(call xtalk_liberty,CORNER[,BLOCK VIEWS]): the estimate's Liberty options
xtalk_liberty = $(foreach vt,R L SL,$(foreach family,AO INVBUF OA SIMPLE SEQ,\
                  --liberty '$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(family)_$(vt)VT_$(XTALK_KIT_$(1))_nldm_*.lib*')) \
                $(foreach master,fakeregfile_64x64 fakeregfile_128x64,--liberty $(PLATFORM_DIR)/lib/NLDM/$(master).lib) \
                $(if $(2),--liberty $(2)/lsw_bank_$(1).lib)

# $(call xtalk_rules,LEVEL,FINAL,SDC,FLOW,MORE INPUTS,BLOCK VIEWS)
define xtalk_rules
build/$(1)/xtalk/inputs.stamp: $(2)/lsw_$(1).odb $(2)/lsw_$(1).spef $(3) flow/xtalk.tcl flow/$(1)/xtalk.tcl $(4) $(5) FORCE
	$$(call content_stamp,$$(LAYOUT_SETTINGS))

build/$(1)/xtalk/shift_%.csv: build/$(1)/xtalk/inputs.stamp
	$$(call layout_stage,$(1),xtalk,,$(3),LEVEL_FINAL=$(2) \
	  XTALK_MODE=$$(patsubst %_$$(lastword $$(subst _, ,$$*)),%,$$*) XTALK_CORNER=$$(lastword $$(subst _, ,$$*)))

build/$(1)/xtalk/xtalk.rpt: $(foreach mode,$(XTALK_MODES_$(1)),$(foreach corner,$(XTALK_CORNERS),build/$(1)/xtalk/shift_$(mode)_$(corner).csv)) \
                            checks/xtalk_report.py checks/noise_estimate.py
	@failed=; \
	python3 checks/xtalk_report.py --folder build/$(1)/xtalk --level lsw_$(1) \
	  --modes "$(XTALK_MODES_$(1))" --corners "$(XTALK_CORNERS)" > $$@.new || failed=timing; \
	$(foreach corner,$(XTALK_CORNERS),echo >> $$@.new; echo "Glitch estimate, $(corner) corner" >> $$@.new; \
	python3 checks/noise_estimate.py $(2)/lsw_$(1).spef build/$(1)/xtalk/nets_func_$(corner).csv \
	  --supply $(XTALK_SUPPLY_$(corner)) --bound $(XTALK_BOUND_$(corner)) --out build/$(1)/xtalk/noise_$(corner) \
	  --netlist $(2)/lsw_$(1).v $$(call xtalk_liberty,$(corner),$(6)) \
	  --slews build/$(1)/xtalk/slews_func_$(corner).csv --port-driver $(XTALK_PORT_DRIVER) \
	  --skip-class rest >> $$@.new 2>&1 || failed="$$$$failed glitch_$(corner)";) \
	mv $$@.new $$@; cat $$@; \
	if [ -n "$$$$failed" ]; then echo "xtalk: lsw_$(1) failed:$$$$failed"; mv $$@ $$@.failed; exit 1; fi

xtalk-$(1): build/$(1)/xtalk/xtalk.rpt
endef

$(eval $(call xtalk_rules,bank,$(BANK_FINAL),$(BANK_SDC),$(BANK_FLOW),,))
$(eval $(call xtalk_rules,top,$(TOP_FINAL),$(TOP_SDC),$(TOP_FLOW),$(BANK_VIEW_FILES),$(BANK_VIEWS)))
