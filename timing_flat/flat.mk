# ============================================================================
# flat.mk : flat timing of the top through the four banks
# ============================================================================

ifndef PNR
include tools/tools.mk
endif

# ============================================================================
# Inputs
# ============================================================================

# Layout stage that is timed: a stage of build/*/layout, or final for the
# routed netlists with extracted parasitics. The bank may be timed at
# another stage than the top, such as the final one whose views the top
# was placed with.
FLAT_STAGE      ?= 4_place
FLAT_TOP_STAGE  ?= $(FLAT_STAGE)
FLAT_BANK_STAGE ?= $(FLAT_STAGE)
# yes, or none to time without parasitics
FLAT_PARASITICS ?= yes
FLAT_DIR        ?= build/flat
FLAT_SDC        ?= $(if $(filter final,$(FLAT_TOP_STAGE)),$(RELEASE_TOP_SDC),constraints/lsw_top.sdc)
FLAT_BANK_VIEWS ?= $(if $(filter final,$(FLAT_BANK_STAGE)),$(BANK_RELEASE_VIEWS),build/bank/layout/views)

FLAT_NAME    := $(if $(filter $(FLAT_TOP_STAGE),$(FLAT_BANK_STAGE)),$(FLAT_TOP_STAGE),top_$(FLAT_TOP_STAGE)-bank_$(FLAT_BANK_STAGE))
FLAT_OUT     := $(FLAT_DIR)/$(FLAT_NAME)
FLAT_RUN     := $(FLAT_OUT)/$(if $(filter none,$(FLAT_PARASITICS)),bare,annotated)
FLAT_MODES   := func win_off shift
FLAT_CORNERS := slow fast
FLAT_VIEWS   := flat top
FLAT_PLATFORM = $(if $(PLATFORM_DIR),$(PLATFORM_DIR),$(FLOW_HOME)/platforms/asap7)

# The constraints measure port budgets from the tree once it is built.
FLAT_CLOCK_TREE := $(if $(filter 1_% 2_% 3_% 4_%,$(FLAT_TOP_STAGE)),0,1)

.PHONY: FORCE
FORCE:

# ============================================================================
# Netlists and parasitics
# ============================================================================

# $(call flat_stage,LEVEL)
flat_stage = $(if $(filter top,$(1)),$(FLAT_TOP_STAGE),$(FLAT_BANK_STAGE))
flat_final = $(filter final,$(call flat_stage,$(1)))

# Sign-off names its extraction corners after the kit's libraries.
flat_kit_corner = $(if $(filter slow,$(1)),SS,FF)

# A final stage is read as the flow wrote it, with sign-off's extraction
# where it is newer than the flow's netlist, else the flow's own. Any other
# stage is written from its database, with parasitics estimated from the
# placement or global routes.
flat_netlist = $(if $(call flat_final,$(1)),$(RELEASE_FINAL_$(1))/lsw_$(1).v,$(FLAT_OUT)/$(1)/lsw_$(1).v)
flat_signoff_spef = $(firstword $(foreach spef,$(wildcard build/signoff/$(RELEASE_SIGNOFF_$(1))/parasitics/$(call flat_kit_corner,$(2)).spef),\
                      $(shell test '$(spef)' -nt $(RELEASE_FINAL_$(1))/lsw_$(1).v && echo '$(spef)')))
flat_spef = $(if $(call flat_final,$(1)),$(firstword $(call flat_signoff_spef,$(1),$(2)) \
                $(RELEASE_FINAL_$(1))/lsw_$(1).spef),$(FLAT_OUT)/$(1)/lsw_$(1)_$(2).spef)

# $(call flat_spef_source,LEVEL,CORNER): where the parasitics come from
flat_spef_source = $(if $(filter none,$(FLAT_PARASITICS)),none,$(if $(call flat_final,$(1)),$(if \
                     $(call flat_signoff_spef,$(1),$(2)),signoff,flow),estimated))

FLAT_TOP_NETLIST  := $(call flat_netlist,top)
FLAT_BANK_NETLIST := $(call flat_netlist,bank)

# The databases are not prerequisites, so that a timing run never starts a
# layout stage. A stamp holds each database's digest instead, and a missing
# database fails the run.
# $(call flat_views_rules,LEVEL)
define flat_views_rules
$(FLAT_OUT)/$(1)/db.stamp: FORCE
	@mkdir -p $$(@D)
	@test -f build/$(1)/layout/$(call flat_stage,$(1)).odb \
	  || { echo "flat: no database build/$(1)/layout/$(call flat_stage,$(1)).odb"; exit 1; }
	@{ sha256sum build/$(1)/layout/$(call flat_stage,$(1)).odb timing_flat/write_views.tcl; \
	   echo '$(PNR_VERSION)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; fi

$(FLAT_OUT)/$(1)/lsw_$(1).v: $(FLAT_OUT)/$(1)/db.stamp
	@echo "flat views $(1) from build/$(1)/layout/$(call flat_stage,$(1)).odb"
	@FLAT_LEVEL=$(1) FLAT_DB=build/$(1)/layout/$(call flat_stage,$(1)).odb FLAT_NETLIST=$$@ \
	  FLAT_SPEF=$(FLAT_OUT)/$(1)/lsw_$(1).spef FLAT_THREADS=2 \
	  PLATFORM_DIR=$(FLAT_PLATFORM) RESULTS_DIR=$(FLAT_OUT)/$(1) BANK_VIEWS=$(FLAT_BANK_VIEWS) \
	  $(PNR) -exit timing_flat/write_views.tcl > $$(@D)/views.log 2>&1 \
	  || { tail -n 20 $$(@D)/views.log; rm -f $$@; exit 1; }
	@grep 'parasitics estimated' $$(@D)/views.log

$(foreach corner,$(FLAT_CORNERS),$(FLAT_OUT)/$(1)/lsw_$(1)_$(corner).spef): $(FLAT_OUT)/$(1)/lsw_$(1).v
	@test -f $$@
endef

$(foreach level,top bank,$(if $(call flat_final,$(level)),,$(eval $(call flat_views_rules,$(level)))))

# ============================================================================
# Sessions
# ============================================================================

# $(call flat_session,VIEW,MODE,CORNER,SDC,RESULT)
define flat_session
	@mkdir -p $(dir $(5))
	@FLAT_VIEW=$(1) FLAT_MODE=$(2) FLAT_CORNER=$(3) FLAT_SDC=$(4) FLAT_RESULT=$(5) \
	  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_BANK_NETLIST=$(FLAT_BANK_NETLIST) \
	  FLAT_TOP_SPEF=$(if $(filter none,$(FLAT_PARASITICS)),,$(call flat_spef,top,$(3))) \
	  FLAT_BANK_SPEF=$(if $(filter none,$(FLAT_PARASITICS)),,$(call flat_spef,bank,$(3))) \
	  FLAT_SPEF_SOURCE=top:$(call flat_spef_source,top,$(3)),bank:$(call flat_spef_source,bank,$(3)) \
	  FLAT_BANK_LIB=$(FLAT_BANK_VIEWS)/lsw_bank_$(3).lib FLAT_CLOCK_TREE=$(FLAT_CLOCK_TREE) \
	  FLAT_THREADS=1 PLATFORM_DIR=$(FLAT_PLATFORM) RESULTS_DIR=$(dir $(5)) \
	  $(PNR) -exit timing_flat/flat_timing.tcl > $(basename $(5)).log 2>&1 \
	  || { tail -n 20 $(basename $(5)).log; rm -f $(5); exit 1; }
endef

# The choice of parasitics can change with no file getting newer, so a
# stamp records it.
$(FLAT_RUN)/sources.stamp: FORCE
	@mkdir -p $(@D)
	@echo '$(foreach corner,$(FLAT_CORNERS),$(call flat_spef,top,$(corner)) $(call flat_spef,bank,$(corner))) $(FLAT_CLOCK_TREE) $(PNR_VERSION)' > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

FLAT_SESSION_INPUTS := $(FLAT_TOP_NETLIST) $(FLAT_BANK_NETLIST) timing_flat/flat_timing.tcl \
                       flow/common/setup.tcl $(FLAT_SDC) $(FLAT_RUN)/sources.stamp

# The bank's Liberty views are no prerequisites, because the layout flow
# has rules for them and would run the bank's layout. A stamp holds their
# digests instead, and a missing view fails the run.
$(FLAT_RUN)/views.stamp: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(foreach corner,$(FLAT_CORNERS),$(FLAT_BANK_VIEWS)/lsw_bank_$(corner).lib) || exit 1; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

# $(call flat_result_rule,VIEW,MODE,CORNER)
define flat_result_rule
$(FLAT_RUN)/$(1)_$(2)_$(3).txt: $(FLAT_SESSION_INPUTS) \
    $(if $(filter none,$(FLAT_PARASITICS)),,$(call flat_spef,top,$(3)) $(if $(filter flat,$(1)),$(call flat_spef,bank,$(3)))) \
    $(if $(filter top,$(1)),$(FLAT_RUN)/views.stamp)
	$$(call flat_session,$(1),$(2),$(3),$(FLAT_SDC),$$@)
endef

FLAT_RESULTS := $(foreach view,$(FLAT_VIEWS),$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
                  $(FLAT_RUN)/$(view)_$(mode)_$(corner).txt)))

$(foreach view,$(FLAT_VIEWS),$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
  $(eval $(call flat_result_rule,$(view),$(mode),$(corner))))))

# ============================================================================
# Table
# ============================================================================

# Each session takes one thread, so make -j4 runs four side by side.
.PHONY: flat-timing flat-selftest
flat-timing: $(FLAT_RESULTS)
	@python3 timing_flat/flat_table.py --stage $(FLAT_NAME) --parasitics $(FLAT_PARASITICS) \
	  --report $(FLAT_RUN)/flat_timing.rpt $(FLAT_RESULTS)

# ============================================================================
# Self-test
# ============================================================================

# A copy of the constraints with the core clock at half its period must
# fail, and its worst setup slack must lie at least 250 ps below that of
# the constraints as they stand, so that a failure of the good run alone
# does not pass the test.
FLAT_SELFTEST := $(FLAT_RUN)/selftest

$(FLAT_SELFTEST)/lsw_top.sdc: $(FLAT_SDC)
	@mkdir -p $(@D)
	sed 's/: 1000}\]/: 500}]/' $< > $@
	@grep -q ': 500}\]' $@ || { echo "flat-selftest: the clock period was not found in $<"; rm -f $@; exit 1; }

$(FLAT_SELFTEST)/flat_func_slow.txt: $(FLAT_SELFTEST)/lsw_top.sdc $(FLAT_SESSION_INPUTS) \
    $(if $(filter none,$(FLAT_PARASITICS)),,$(call flat_spef,top,slow) $(call flat_spef,bank,slow))
	$(call flat_session,flat,func,slow,$<,$@)

flat-selftest: $(FLAT_SELFTEST)/flat_func_slow.txt $(FLAT_RUN)/flat_func_slow.txt
	@good=$$(awk '{print $$4}' $(FLAT_RUN)/flat_func_slow.txt); \
	if python3 timing_flat/flat_table.py --stage $(FLAT_NAME) --parasitics $(FLAT_PARASITICS) \
	    --report $(FLAT_SELFTEST)/flat_timing.rpt $<; then \
	  echo "SELFTEST FAIL: a 500 ps clock passed"; exit 1; \
	fi; \
	bad=$$(awk '{print $$4}' $<); \
	if awk -v good=$$good -v bad=$$bad 'BEGIN { exit !(bad < good - 250) }'; then \
	  echo "SELFTEST PASS: the 500 ps clock fails flat setup ($$bad ps against $$good ps)"; \
	else \
	  echo "SELFTEST FAIL: the 500 ps clock moved setup only from $$good to $$bad ps"; exit 1; \
	fi
