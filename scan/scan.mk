# ============================================================================
# scan.mk : scan shift simulation of the stitched netlists
# ============================================================================

ifndef PNR
include tools/tools.mk
endif

# ============================================================================
# Inputs
# ============================================================================

# Layout stage whose databases are simulated: a stage of build/*/layout
# (3_global_place and later hold the chains) or final
SCAN_STAGE   ?= 4_place
SCAN_DIR     ?= build/scan
SCAN_TIMEOUT ?= 600

scan_database = $(if $(filter final,$(SCAN_STAGE)),$(RELEASE_FINAL_$(1))/lsw_$(1).odb,build/$(1)/layout/$(SCAN_STAGE).odb)
SCAN_BANK_DB := $(call scan_database,bank)
SCAN_TOP_DB  := $(call scan_database,top)
SCAN_OUT     := $(SCAN_DIR)/$(SCAN_STAGE)

SCAN_NETSIM  := sh tools/netsim.sh

.PHONY: FORCE
FORCE:

# ============================================================================
# Cell models
# ============================================================================

# The kit models the RVT cells only. The LVT and SLVT cells have the same
# functions, so they get renamed copies.
SCAN_CELL_DIR     := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_KIT_MODELS   := $(sort $(wildcard $(SCAN_CELL_DIR)/asap7sc7p5t_*_RVT_TT_*.v))
SCAN_CELL_COPIES  := $(foreach vt,L SL,$(patsubst $(SCAN_CELL_DIR)/%.v,$(SCAN_DIR)/cells/%_$(vt).v,$(SCAN_KIT_MODELS)))
SCAN_MACRO_MODELS := rtl/models/fakeregfile_64x64.sv rtl/models/fakeregfile_128x64.sv
SCAN_MODELS       := $(SCAN_KIT_MODELS) $(SCAN_CELL_COPIES) $(SCAN_MACRO_MODELS)
SCAN_BENCH        := rtl/lsw_pkg.sv scan/scan_tb.sv

$(SCAN_DIR)/cells/%_L.v: $(SCAN_CELL_DIR)/%.v
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

$(SCAN_DIR)/cells/%_SL.v: $(SCAN_CELL_DIR)/%.v
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $< > $@

# ============================================================================
# Netlists and chain tables
# ============================================================================

# The databases are not prerequisites, so that a scan run never starts a
# layout stage. A stamp holds each database's digest instead, and a missing
# database fails the run.
define scan_db_stamp
	@mkdir -p $(@D)
	@test -f $(1) || { echo "scan: no database $(1)"; exit 1; }
	@{ sha256sum $(1) scan/write_netlist.tcl; echo '$(PNR_VERSION)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

# $(call scan_netlist,DATABASE,TABLE OF THE BANK)
define scan_netlist
	@echo "scan netlist $@ from $(1)"
	@NETLIST_DB=$(1) NETLIST_OUT=$@ CHAIN_TABLE=$(@D)/chains.txt CHAIN_ORDER=$(@D)/order.txt \
	  $(if $(2),CHAIN_BANK_TABLE=$(2)) \
	  $(PNR) -exit scan/write_netlist.tcl > $(@D)/netlist.log 2>&1 \
	  || { tail -n 20 $(@D)/netlist.log; rm -f $@; exit 1; }
	@grep -E '^(chain|broken)' $(@D)/netlist.log || true
endef

$(SCAN_OUT)/bank/db.stamp: FORCE
	$(call scan_db_stamp,$(SCAN_BANK_DB))

$(SCAN_OUT)/top/db.stamp: FORCE
	$(call scan_db_stamp,$(SCAN_TOP_DB))

$(SCAN_OUT)/bank/lsw_bank.v: $(SCAN_OUT)/bank/db.stamp
	$(call scan_netlist,$(SCAN_BANK_DB),)

$(SCAN_OUT)/top/lsw_top.v: $(SCAN_OUT)/top/db.stamp $(SCAN_OUT)/bank/lsw_bank.v
	$(call scan_netlist,$(SCAN_TOP_DB),$(SCAN_OUT)/bank/chains.txt)

$(SCAN_OUT)/bank/gen/scan_chains.svh: $(SCAN_OUT)/bank/lsw_bank.v scan/chain_header.py
	@mkdir -p $(@D)
	python3 scan/chain_header.py $(<D)/chains.txt $@

$(SCAN_OUT)/top/gen/scan_chains.svh: $(SCAN_OUT)/top/lsw_top.v scan/chain_header.py
	@mkdir -p $(@D)
	python3 scan/chain_header.py --top $(<D)/chains.txt $@

# ============================================================================
# Simulation
# ============================================================================

# $(call scan_run,GEN DIR,LOG,NETLISTS,PLUSARGS): any exit but 0 is left
# to the caller
define scan_run
	timeout $(SCAN_TIMEOUT) $(SCAN_NETSIM) scan_tb $(2) $(1) $(SCAN_BENCH) $(3) $(SCAN_MODELS) $(4)
endef

# $(call scan_verdict,LOG,REPORT): chain lines and verdict, kept in the report
define scan_verdict
	grep -E '^(CHAINS|CHAIN |SCAN )' $(1) | tee $(2); \
	echo "run time $$(( $$(date +%s) - start )) s, exit $$status"; \
	grep -q '^SCAN PASS' $(1) && [ $$status -eq 0 ] \
	  || { grep -q '^SCAN FAIL' $(1) || { tail -n 20 $(1); echo "SCAN FAIL: no verdict"; }; exit 1; }
endef

SCAN_BANK_NETLISTS := $(SCAN_OUT)/bank/lsw_bank.v
SCAN_TOP_NETLISTS  := $(SCAN_OUT)/top/lsw_top.v $(SCAN_OUT)/bank/lsw_bank.v

.PHONY: scan scan-bank scan-top scan-netlists
scan: scan-bank scan-top
scan-netlists: $(SCAN_BANK_NETLISTS) $(SCAN_TOP_NETLISTS)

scan-bank: $(SCAN_OUT)/bank/gen/scan_chains.svh $(SCAN_BENCH) $(SCAN_MODELS)
	@start=$$(date +%s); status=0; \
	$(call scan_run,$(SCAN_OUT)/bank/gen,$(SCAN_OUT)/bank/scan.log,$(SCAN_BANK_NETLISTS),) || status=$$?; \
	$(call scan_verdict,$(SCAN_OUT)/bank/scan.log,$(SCAN_OUT)/bank/scan.rpt)

# The banks' scan_in and scan_out pass through the top, and their outputs
# through the clamp gates, which scan_mode holds open.
scan-top: $(SCAN_OUT)/top/gen/scan_chains.svh $(SCAN_BENCH) $(SCAN_MODELS)
	@start=$$(date +%s); status=0; \
	$(call scan_run,$(SCAN_OUT)/top/gen,$(SCAN_OUT)/top/scan.log,$(SCAN_TOP_NETLISTS),+scan_mode=1 +win_pgood=1) || status=$$?; \
	$(call scan_verdict,$(SCAN_OUT)/top/scan.log,$(SCAN_OUT)/top/scan.rpt)

# ============================================================================
# Self-tests
# ============================================================================

# Closed clamps: with scan_mode and win_pgood low the clamp enable is high
# whatever the clamp register holds, and every bank chain must read zeros
# at the top while the top's own chains still pass.
.PHONY: scan-selftest scan-selftest-clamp scan-selftest-cut
scan-selftest: scan-selftest-clamp scan-selftest-cut

scan-selftest-clamp: $(SCAN_OUT)/top/gen/scan_chains.svh $(SCAN_BENCH) $(SCAN_MODELS)
	@mkdir -p $(SCAN_OUT)/selftest
	-@$(call scan_run,$(SCAN_OUT)/top/gen,$(SCAN_OUT)/selftest/clamp.log,$(SCAN_TOP_NETLISTS),+scan_mode=0 +win_pgood=0)
	@grep -E '^(CHAINS|CHAIN |SCAN )' $(SCAN_OUT)/selftest/clamp.log; \
	bank_zero=$$(grep -cE '^CHAIN +([0-9]|1[0-5]) .* ones +0 FAIL$$' $(SCAN_OUT)/selftest/clamp.log); \
	top_pass=$$(grep -cE '^CHAIN +(1[6-9]|2[0-3]) .* PASS$$' $(SCAN_OUT)/selftest/clamp.log); \
	if grep -q '^SCAN FAIL' $(SCAN_OUT)/selftest/clamp.log && [ $$bank_zero -eq 16 ] && [ $$top_pass -eq 8 ]; then \
	  echo "SELFTEST PASS: closed clamps, 16 bank chains read zeros and fail, 8 top chains pass"; \
	else \
	  echo "SELFTEST FAIL: closed clamps, $$bank_zero of 16 bank chains read zeros, $$top_pass of 8 top chains pass"; exit 1; \
	fi

# A bank netlist with chain 1 cut in its middle: that chain alone must fail.
$(SCAN_OUT)/selftest/cut/lsw_bank.v: $(SCAN_OUT)/bank/lsw_bank.v scan/cut_chain.py
	@mkdir -p $(@D)
	python3 scan/cut_chain.py $< $(<D)/order.txt 1 $@

scan-selftest-cut: $(SCAN_OUT)/selftest/cut/lsw_bank.v $(SCAN_OUT)/bank/gen/scan_chains.svh $(SCAN_BENCH) $(SCAN_MODELS)
	-@$(call scan_run,$(SCAN_OUT)/bank/gen,$(SCAN_OUT)/selftest/cut.log,$(SCAN_OUT)/selftest/cut/lsw_bank.v,)
	@grep -E '^(CHAINS|CHAIN |SCAN )' $(SCAN_OUT)/selftest/cut.log; \
	if grep -q '^SCAN FAIL: 1 of 4' $(SCAN_OUT)/selftest/cut.log && grep -qE '^CHAIN +1 .* FAIL$$' $(SCAN_OUT)/selftest/cut.log; then \
	  echo "SELFTEST PASS: the cut chain 1 fails and the others pass"; \
	else \
	  echo "SELFTEST FAIL: the cut chain was not found"; exit 1; \
	fi
