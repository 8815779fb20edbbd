# ============================================================================
# Makefile : synthesis, equivalence and layout of Allspice-LSW
# ============================================================================

SHELL := /bin/bash
.DELETE_ON_ERROR:
.DEFAULT_GOAL := all

include tools/tools.mk

THREADS ?= 4

# ============================================================================
# Sources
# ============================================================================

BANK_RTL := rtl/lsw_pkg.sv \
            rtl/lsw_regfile_64x64.sv \
            rtl/lsw_regfile_128x64.sv \
            $(sort $(wildcard rtl/bank_*.sv)) \
            rtl/lsw_bank.sv

# The bank's own file declares its ports, and the top keeps it as a box
TOP_RTL  := rtl/lsw_pkg.sv \
            $(sort $(filter-out rtl/lsw_pkg.sv rtl/lsw_bank.sv rtl/lsw_top.sv,$(wildcard rtl/lsw_*.sv))) \
            rtl/lsw_bank.sv \
            rtl/lsw_top.sv

BANK_SDC := constraints/lsw_bank.sdc
TOP_SDC  := constraints/lsw_top.sdc

# Parameter overrides of the bank, for trials only (LINES_PER_BANK=64)
BANK_PARAMETERS ?=

# Liberty view of the hardened bank, once layout has written one
BANK_LIB ?=

BANK_SYNTH_NETLIST := build/bank/synth/synth.v
TOP_SYNTH_NETLIST  := build/top/synth/synth.v

# ============================================================================
# Content stamps
# ============================================================================

# A stamp is rewritten only when the digest of its prerequisites or of the
# settings given changes, so a file that is touched but not edited redoes
# nothing.
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

# ============================================================================
# Synthesis
# ============================================================================

.PHONY: synth synth-bank synth-top
synth: synth-bank synth-top
synth-bank: $(BANK_SYNTH_NETLIST)
synth-top: $(TOP_SYNTH_NETLIST)

build/bank/synth/inputs.stamp: $(BANK_RTL) $(BANK_SDC) $(SYNTH_INPUTS) FORCE
	$(call content_stamp,$(BANK_PARAMETERS) $(SYNTH_VERSION))

$(BANK_SYNTH_NETLIST): build/bank/synth/inputs.stamp
	$(SYNTH) top=lsw_bank out=$(@D) sdc=$(BANK_SDC) threads=$(THREADS) \
	  "files=$(BANK_RTL)" "parameters=$(BANK_PARAMETERS)" > $(@D)/synth.log 2>&1 \
	  || { tail -n 20 $(@D)/synth.log; exit 1; }
	@cat $(@D)/summary.txt

build/top/synth/inputs.stamp: $(TOP_RTL) $(TOP_SDC) $(SYNTH_INPUTS) $(BANK_LIB) FORCE
	$(call content_stamp,$(BANK_LIB) $(SYNTH_VERSION))

$(TOP_SYNTH_NETLIST): build/top/synth/inputs.stamp
	$(SYNTH) top=lsw_top out=$(@D) sdc=$(TOP_SDC) threads=$(THREADS) \
	  "files=$(TOP_RTL)" blackboxes=lsw_bank "libs=$(BANK_LIB)" > $(@D)/synth.log 2>&1 \
	  || { tail -n 20 $(@D)/synth.log; exit 1; }
	@cat $(@D)/summary.txt

# ============================================================================
# Equivalence
# ============================================================================

.PHONY: equiv equiv-bank equiv-top
equiv: equiv-bank equiv-top
equiv-bank: build/bank/equiv/pass
equiv-top: build/top/equiv/pass

build/bank/equiv/inputs.stamp: $(BANK_SYNTH_NETLIST) $(BANK_RTL) $(EQUIV_INPUTS) FORCE
	$(call content_stamp,$(EQUIV_VERSION))

build/bank/equiv/pass: build/bank/equiv/inputs.stamp
	@rm -f $@
	$(EQUIV) lsw_bank build/bank/synth build/bank/equiv/run $(BANK_RTL)
	@cp build/bank/equiv/run/result.txt $@

# The banks stay boxes, compared at their pins
build/top/equiv/inputs.stamp: $(TOP_SYNTH_NETLIST) $(TOP_RTL) $(EQUIV_INPUTS) FORCE
	$(call content_stamp,$(EQUIV_VERSION))

build/top/equiv/pass: build/top/equiv/inputs.stamp
	@rm -f $@
	EQUIV_BLACKBOXES=lsw_bank EQUIV_CLOCKS="clk ring_clk" \
	  $(EQUIV) lsw_top build/top/synth build/top/equiv/run $(TOP_RTL)
	@cp build/top/equiv/run/result.txt $@

# ============================================================================
# Layout
# ============================================================================

# flow/flow.mk adds the layout targets to FLOW_TARGETS and reads the
# netlists and constraints named above.
FLOW_TARGETS ?=
-include flow/flow.mk

# ============================================================================
# Checks, simulations and models
# ============================================================================

include checks/checks.mk
-include sim/sim.mk
-include model/model.mk
-include scan/scan.mk
-include timing_flat/flat.mk
include ci.mk

# ============================================================================
# Sign-off
# ============================================================================

# Every level from its RTL to GDS, then the sign-off command, the bank
# first, and the project's own scripts. Each command runs even when an
# earlier one fails, and the target fails if any did.
SIGNOFF_STEPS := signoff-bank signoff-top powerdown resetx scan flat-timing-final \
                 check-floorplan-bank check-floorplan-top check-vt-bank check-vt-top check-ir

.PHONY: signoff signoff-bank signoff-top flat-timing-final
signoff:
	@failed=; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "==== $$step"; \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every step passed"

# SIGNOFF_ARGS passes options to the sign-off command, such as --record,
# which renews runs/signoff.csv from the run.
SIGNOFF_ARGS ?=

signoff-bank: layout-bank
	signoff run signoff/lsw_bank.toml $(SIGNOFF_ARGS)

signoff-top: layout-top
	signoff run signoff/lsw_top.toml $(SIGNOFF_ARGS)

# Flat timing of the routed levels, with sign-off's extraction where it is
# newer than the netlists
flat-timing-final: layout-bank layout-top
	$(MAKE) --no-print-directory flat-timing FLAT_STAGE=final

# ============================================================================
# Hand-off views
# ============================================================================

HANDOFF := build/handoff

.PHONY: handoff
handoff: layout-bank layout-top
	@mkdir -p $(HANDOFF)
	cp $(BANK_FINAL)/lsw_bank.gds $(BANK_FINAL)/lsw_bank.v $(BANK_FINAL)/lsw_bank.spef $(HANDOFF)/
	cp $(TOP_FINAL)/lsw_top.gds $(TOP_FINAL)/lsw_top.v $(TOP_FINAL)/lsw_top.spef $(HANDOFF)/
	cp $(BANK_VIEW_FILES) $(TOP_VIEW_FILES) $(HANDOFF)/
	cp constraints/lsw_top.sdc constraints/lsw_bank.sdc upf/lsw_top.upf $(HANDOFF)/
	@ls -l $(HANDOFF)

.PHONY: all versions
all: synth equiv $(FLOW_TARGETS)

versions:
	@echo "$(TOOL_VERSIONS)" | tr ';' '\n' | sed 's/^ //'
