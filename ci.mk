# ============================================================================
# ci.mk : checks that every landing must pass
# ============================================================================

CI_DIR          := build/ci
CI_THREADS      ?= 4
CI_EQUIV_WALL_S ?= 900

CI_BANK_PLACED  := build/bank/layout/3_global_place
CI_BANK_LEGAL   := build/bank/layout/4_place
CI_BANK_NETLIST := $(CI_DIR)/placed/lsw_bank.v

# The top's function checks, mutants included, take most of the time, so
# they run beside the other steps, which run one after another with the
# fast ones first.
CI_STEPS       := ci-flow-bank ci-gate ci-gate-selftest ci-equiv-placed ci-floorplan \
                  ci-checks-selftest ci-bench-selftest ci-shift-clock ci-early-bank ci-early-top \
                  ci-function-bank
CI_SIDE_STEP   := ci-function-top

# ============================================================================
# Runner
# ============================================================================

# Every step runs, even after one has failed, and the table at the end
# gives each step's result and time. The release's sign-off inputs, which
# only an ECO release has, are made first, so that the two function checks
# do not write them at the same time.
.PHONY: ci
ci:
	@mkdir -p $(CI_DIR)
	@[ -z "$(RELEASE_INPUTS)" ] || $(MAKE) --no-print-directory $(RELEASE_INPUTS) > $(CI_DIR)/release_inputs.log 2>&1 \
	  || { cat $(CI_DIR)/release_inputs.log; exit 1; }
	@: > $(CI_DIR)/steps.tsv
	@start=$$(date +%s); \
	( side_start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $(CI_SIDE_STEP) > $(CI_DIR)/side.log 2>&1; then result=pass; else result=FAIL; fi; \
	  printf '%s\t%s\t%d\n' $(CI_SIDE_STEP) $$result $$(( $$(date +%s) - side_start )) > $(CI_DIR)/side.tsv ) & \
	side=$$!; \
	for step in $(CI_STEPS); do \
	  echo; echo "==== $$step"; \
	  step_start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then result=pass; else result=FAIL; fi; \
	  printf '%s\t%s\t%d\n' $$step $$result $$(( $$(date +%s) - step_start )) >> $(CI_DIR)/steps.tsv; \
	done; \
	wait $$side; \
	echo; echo "==== $(CI_SIDE_STEP)"; cat $(CI_DIR)/side.log; \
	cat $(CI_DIR)/side.tsv >> $(CI_DIR)/steps.tsv; \
	echo; printf '%-20s %-6s %8s\n' step result seconds; \
	while IFS=$$'\t' read -r step result seconds; do \
	  printf '%-20s %-6s %8d\n' $$step $$result $$seconds; \
	done < $(CI_DIR)/steps.tsv; \
	printf '%-20s %-6s %8d\n' total "" $$(( $$(date +%s) - start )); \
	passed=$$(grep -c $$'\tpass\t' $(CI_DIR)/steps.tsv); \
	failed=$$(grep -c $$'\tFAIL\t' $(CI_DIR)/steps.tsv); \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# ============================================================================
# Bank flow through global placement
# ============================================================================

.PHONY: ci-flow-bank
ci-flow-bank: $(CI_BANK_PLACED).odb
	@grep -E '^(cells|utilisation_pct) ' build/bank/layout/reports/3_global_place.area.rpt

.PHONY: ci-gate ci-gate-selftest
ci-gate: $(CI_BANK_PLACED).odb
	@mkdir -p $(CI_DIR)/gate
	@GATE_SETTINGS=flow/bank/settings.tcl GATE_DB=$(CI_BANK_PLACED).odb GATE_SDC=$(BANK_SDC) \
	  GATE_REPORT=$(CI_DIR)/gate/flow_gate.rpt RESULTS_DIR=$(CI_DIR)/gate PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(PNR) -exit checks/flow_gate.tcl > $(CI_DIR)/gate/flow_gate.log 2>&1; \
	  status=$$?; \
	  if [ -s $(CI_DIR)/gate/flow_gate.rpt ]; then cat $(CI_DIR)/gate/flow_gate.rpt; \
	  else tail -n 20 $(CI_DIR)/gate/flow_gate.log; echo "flow gate: FAIL (no report)"; status=1; fi; \
	  exit $$status

ci-gate-selftest: $(CI_BANK_PLACED).odb
	@GATE_SHELL="$(PNR)" GATE_SETTINGS=flow/bank/settings.tcl GATE_DB=$(CI_BANK_PLACED).odb \
	  GATE_SDC=$(BANK_SDC) PLATFORM_DIR=$(PLATFORM_DIR) \
	  python3 checks/flow_gate_selftest.py $(CI_DIR)/gate/selftest

# ============================================================================
# Equivalence of the placed bank
# ============================================================================

$(CI_BANK_NETLIST): $(CI_BANK_PLACED).odb checks/write_netlist.tcl
	@mkdir -p $(@D)
	@NETLIST_SETTINGS=flow/bank/settings.tcl NETLIST_DB=$< NETLIST_OUT=$@ \
	  RESULTS_DIR=$(CI_DIR)/placed PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(PNR) -exit checks/write_netlist.tcl > $(@D)/write_netlist.log 2>&1 \
	  || { tail -n 20 $(@D)/write_netlist.log; rm -f $@; exit 1; }
	@grep '^left out' $(@D)/write_netlist.log

# The chains are live only with scan_en high, and scan_out is a constant in
# the RTL, so scan_en is held low and scan_out taken off both sides.
.PHONY: ci-equiv-placed
ci-equiv-placed: $(CI_BANK_NETLIST) $(BANK_SYNTH_NETLIST)
	EQUIV_NETLIST=$(CI_BANK_NETLIST) EQUIV_HOLD=scan_en EQUIV_REMOVE_PORTS=scan_out \
	  EQUIV_WALL_S=$(CI_EQUIV_WALL_S) \
	  $(EQUIV) lsw_bank build/bank/synth $(CI_DIR)/equiv $(BANK_RTL)

# ============================================================================
# Checks of the placed bank
# ============================================================================

.PHONY: ci-floorplan ci-checks-selftest
# The floorplan is judged on the legalized placement, as in make signoff.
# Global placement leaves each register file's two tie cells on the pin
# edge that all their loads lie on, inside the halo, and detailed
# placement moves them out.
ci-floorplan: $(CI_BANK_LEGAL).odb
	@$(MAKE) --no-print-directory floorplan-check FLOORPLAN_CHECK_LEVELS=bank \
	  BANK_CHECK_DEF=$(CI_BANK_LEGAL).def BANK_VT_DEF=$(CI_BANK_LEGAL).def CHECK_DIR=$(CI_DIR)/checks

ci-checks-selftest:
	@$(MAKE) --no-print-directory checks-selftest

# Every bench check written for a rule must fail on its broken RTL
.PHONY: ci-bench-selftest
ci-bench-selftest:
	@$(MAKE) --no-print-directory bench-selftest

# Register file clocks in scan shift, and the check's own failure on a
# stuck test enable
.PHONY: ci-shift-clock
ci-shift-clock:
	@$(MAKE) --no-print-directory shift-clock-check shift-clock-selftest

# ============================================================================
# Sign-off
# ============================================================================

# $(call signoff_run,CONFIG,OUT,ARGUMENTS). Sign-off exits 1 on a verdict of
# FAIL and 2 on ERROR. PARTIAL is the best that --only or --early can give,
# and a run that ends without any verdict line fails too.
define signoff_run
	@mkdir -p $(CI_DIR)
	@set -o pipefail; \
	  signoff run $(1) $(3) -j $(CI_THREADS) --out $(2) 2>&1 | tee $(CI_DIR)/$(notdir $(2)).log; \
	  status=$$?; \
	  verdict=$$(grep -E '^SIGNOFF ' $(CI_DIR)/$(notdir $(2)).log | tail -n 1 | cut -d' ' -f2); \
	  case "$$status $$verdict" in \
	    "0 PARTIAL"|"0 OPEN"|"0 PASS") ;; \
	    *) echo "$(notdir $(2)): exit $$status, verdict $${verdict:-none}"; exit 1 ;; \
	  esac
endef

# The top's design holds the bank's RTL too, so its coverage and mutant
# draw take in every module, and the bank runs its bench alone.
CI_BANK_CHECKS := lock,design,bench
CI_TOP_CHECKS  := lock,design,bench,coverage,mutants

.PHONY: ci-function-bank ci-function-top ci-early-bank ci-early-top
ci-function-bank: $(RELEASE_INPUTS)
	$(call signoff_run,signoff/$(RELEASE_SIGNOFF_bank).toml,build/signoff/ci_lsw_bank_function,--only $(CI_BANK_CHECKS))

ci-function-top: $(RELEASE_INPUTS)
	$(call signoff_run,signoff/$(RELEASE_SIGNOFF_top).toml,build/signoff/ci_lsw_top_function,--only $(CI_TOP_CHECKS))

ci-early-bank: $(CI_BANK_PLACED).odb
	$(call signoff_run,signoff/lsw_bank.toml,build/signoff/ci_lsw_bank_early,--early $(CI_BANK_PLACED).def)

ci-early-top: $(TOP_SYNTH_NETLIST)
	$(call signoff_run,signoff/lsw_top.toml,build/signoff/ci_lsw_top_early,--early $(TOP_SYNTH_NETLIST))
