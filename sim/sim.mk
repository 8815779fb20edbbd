# ============================================================================
# sim.mk : gate-level power-down and reset simulations
# ============================================================================

NETSIM         := sh tools/netsim.sh
SIM_DIR        := build/sim
SIM_TIMEOUT    := 600
POWERDOWN_SEED ?= 1
SIM_STORAGE    := tests/cases/powerdown_storage.txt

# ============================================================================
# Netlists
# ============================================================================

# The final netlists of layout, with scan chains, clock trees, repair
# buffers, taps and fill, are the ones that the hand-off carries.
# SIM_STAGE=synth runs the synthesized netlists instead. A run never starts
# a layout stage, so a missing final netlist stops it.
SIM_STAGE ?= final

ifeq ($(SIM_STAGE),final)
SIM_TOP_NETLIST  := $(RELEASE_FINAL_top)/lsw_top.v
SIM_BANK_NETLIST := $(BANK_RELEASE)/lsw_bank.v
else ifeq ($(SIM_STAGE),synth)
SIM_TOP_NETLIST  := $(RELEASE_TOP_NETLIST)
SIM_BANK_NETLIST := $(RELEASE_BANK_NETLIST)
else
$(error sim.mk: SIM_STAGE must be final or synth, not '$(SIM_STAGE)')
endif

SIM_RUN_DIR := $(SIM_DIR)/$(SIM_STAGE)

# ============================================================================
# Cell models
# ============================================================================

# The kit models only the RVT flavour. The LVT and SLVT cells have the same
# functions, so their models are renamed copies made at run time. Taps and
# fill are empty modules of the kit, copied for each flavour in the same way.
KIT_CELL_DIR     := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_CELL_MODELS  := $(sort $(wildcard $(KIT_CELL_DIR)/asap7sc7p5t_*_RVT_TT_*.v)) $(KIT_CELL_DIR)/empty.v
SIM_CELL_COPIES  := $(foreach vt,L SL,$(patsubst $(KIT_CELL_DIR)/%.v,$(SIM_DIR)/cells/%_$(vt).v,$(KIT_CELL_MODELS)))
SIM_MACRO_MODELS := rtl/models/fakeregfile_64x64.sv rtl/models/fakeregfile_128x64.sv
SIM_MODELS       := $(KIT_CELL_MODELS) $(SIM_CELL_COPIES) $(SIM_MACRO_MODELS)

$(SIM_DIR)/cells/%_L.v: $(KIT_CELL_DIR)/%.v
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

$(SIM_DIR)/cells/%_SL.v: $(KIT_CELL_DIR)/%.v
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $< > $@

# ============================================================================
# Netlist sets
# ============================================================================

# $(call sim_state,DIR,TOP_NETLIST): rail forces and register lists of a top
# netlist with the bank netlist linked under it
define sim_state
$(1)/gen/top_flops.svh: $(2) $(SIM_BANK_NETLIST) sim/netlist_state.py $(SIM_STORAGE)
	@mkdir -p $(1)/gen
	python3 sim/netlist_state.py --top $(2) --bank $(SIM_BANK_NETLIST) --storage $(SIM_STORAGE) \
	  --out $(1)/gen > $(1)/gen.log || { cat $(1)/gen.log; exit 1; }
	@cat $(1)/gen.log
endef

$(eval $(call sim_state,$(SIM_RUN_DIR),$(SIM_TOP_NETLIST)))

# $(call sim_run,TOP,DIR,TOP_NETLIST,BENCH,LOG,PLUSARGS): run a bench in the
# simulator, time-limited; any exit but 0 is left to the caller
define sim_run
	timeout $(SIM_TIMEOUT) $(NETSIM) $(1) $(5) $(2)/gen rtl/lsw_pkg.sv $(4) $(3) \
	  $(SIM_BANK_NETLIST) $(SIM_MODELS) $(6)
endef

SIM_INPUTS := $(SIM_CELL_COPIES) $(SIM_MACRO_MODELS) rtl/lsw_pkg.sv tools/netsim.sh

# ============================================================================
# Power-down and reset
# ============================================================================

.PHONY: powerdown resetx powerdown-selftest drain-loss-selftest resetx-selftest sim-selftest

powerdown: $(SIM_RUN_DIR)/gen/top_flops.svh sim/powerdown_tb.sv $(SIM_INPUTS)
	@start=$$(date +%s); status=0; \
	echo "powerdown: $(SIM_TOP_NETLIST) with $(SIM_BANK_NETLIST)"; \
	$(call sim_run,powerdown_tb,$(SIM_RUN_DIR),$(SIM_TOP_NETLIST),sim/powerdown_tb.sv,$(SIM_RUN_DIR)/powerdown.log,+seed=$(POWERDOWN_SEED)) || status=$$?; \
	grep -E '^(ERROR|UNKNOWN|INFO|COUNTS)' $(SIM_RUN_DIR)/powerdown.log | head -n 40; \
	echo "run time $$(( $$(date +%s) - start )) s, exit $$status"; \
	grep -q '^POWERDOWN PASS' $(SIM_RUN_DIR)/powerdown.log && [ $$status -eq 0 ] \
	  && grep '^POWERDOWN PASS' $(SIM_RUN_DIR)/powerdown.log \
	  || { grep '^POWERDOWN FAIL' $(SIM_RUN_DIR)/powerdown.log || echo "POWERDOWN FAIL: no verdict"; exit 1; }

resetx: $(SIM_RUN_DIR)/gen/top_flops.svh sim/resetx_tb.sv $(SIM_INPUTS)
	@start=$$(date +%s); status=0; \
	echo "resetx: $(SIM_TOP_NETLIST) with $(SIM_BANK_NETLIST)"; \
	$(call sim_run,resetx_tb,$(SIM_RUN_DIR),$(SIM_TOP_NETLIST),sim/resetx_tb.sv,$(SIM_RUN_DIR)/resetx.log) || status=$$?; \
	grep -E '^(ERROR|UNKNOWN|COUNTS)' $(SIM_RUN_DIR)/resetx.log | head -n 40; \
	echo "run time $$(( $$(date +%s) - start )) s, exit $$status"; \
	grep -q '^RESETX PASS' $(SIM_RUN_DIR)/resetx.log && [ $$status -eq 0 ] \
	  && grep '^RESETX PASS' $(SIM_RUN_DIR)/resetx.log \
	  || { grep '^RESETX FAIL' $(SIM_RUN_DIR)/resetx.log || echo "RESETX FAIL: no verdict"; exit 1; }

# ============================================================================
# Self-tests on broken netlists
# ============================================================================

# Each fault is a patch of a scratch copy of the release's top RTL,
# synthesized with the project's own script and linked with the bank
# netlist of SIM_STAGE. A self-test passes only when its bench fails and
# names the unknown value that the fault lets through.
SIM_FAULTS := clamp_removed drain_loss_ignored no_reset

define sim_fault
$(SIM_DIR)/$(1)/rtl/stamp: $(RELEASE_TOP_RTL) tests/cases/sim_$(1).patch
	rm -rf $(SIM_DIR)/$(1)/rtl && mkdir -p $(SIM_DIR)/$(1)/rtl
	cp $(RELEASE_TOP_RTL) $(SIM_DIR)/$(1)/rtl/
	patch -s -d $(SIM_DIR)/$(1)/rtl -p1 < tests/cases/sim_$(1).patch
	touch $$@

$(SIM_DIR)/$(1)/synth/synth.v: $(SIM_DIR)/$(1)/rtl/stamp $(TOP_SDC) $(SYNTH_INPUTS)
	@mkdir -p $$(@D)
	$(SYNTH) top=lsw_top out=$$(@D) sdc=$(TOP_SDC) threads=$(THREADS) \
	  "files=$(addprefix $(SIM_DIR)/$(1)/rtl/,$(notdir $(TOP_RTL)))" blackboxes=lsw_bank \
	  > $$(@D)/synth.log 2>&1 || { tail -n 20 $$(@D)/synth.log; exit 1; }

$(eval $(call sim_state,$(SIM_DIR)/$(1)/$(SIM_STAGE),$(SIM_DIR)/$(1)/synth/synth.v))
endef

$(foreach fault,$(SIM_FAULTS),$(eval $(call sim_fault,$(fault))))

# $(call expect_failure,NAME,VERDICT,PATTERN): the log must hold a failing
# verdict and a line that matches the pattern
define expect_failure
	@grep -E '^(ERROR|UNKNOWN)' $(1) | head -n 8; \
	if grep -q '^$(2) FAIL' $(1) && grep -qE '$(3)' $(1); then \
	  echo "SELFTEST PASS: the check failed as expected ($$(grep -m1 -E '$(3)' $(1) | cut -c1-160))"; \
	else \
	  echo "SELFTEST FAIL: the bench did not report the fault"; exit 1; \
	fi
endef

SIM_CLAMP_DIR := $(SIM_DIR)/clamp_removed/$(SIM_STAGE)
SIM_DRAIN_DIR := $(SIM_DIR)/drain_loss_ignored/$(SIM_STAGE)
SIM_RESET_DIR := $(SIM_DIR)/no_reset/$(SIM_STAGE)

powerdown-selftest: $(SIM_CLAMP_DIR)/gen/top_flops.svh sim/powerdown_tb.sv $(SIM_INPUTS)
	-@$(call sim_run,powerdown_tb,$(SIM_CLAMP_DIR),$(SIM_DIR)/clamp_removed/synth/synth.v,sim/powerdown_tb.sv,$(SIM_CLAMP_DIR)/powerdown.log,+seed=$(POWERDOWN_SEED))
	$(call expect_failure,$(SIM_CLAMP_DIR)/powerdown.log,POWERDOWN,^UNKNOWN .*always-on register)

# The controller of this fault ignores win_pgood in the drain of bypass quads
# that ends a restart, so the clamps stay open on the dead banks.
SIM_DRAIN_EXPECT := ^UNKNOWN at [0-9.]+ ns \(cycle [0-9]+, rail loss in a restart drain\): always-on register

drain-loss-selftest: $(SIM_DRAIN_DIR)/gen/top_flops.svh sim/powerdown_tb.sv $(SIM_INPUTS)
	-@$(call sim_run,powerdown_tb,$(SIM_DRAIN_DIR),$(SIM_DIR)/drain_loss_ignored/synth/synth.v,sim/powerdown_tb.sv,$(SIM_DRAIN_DIR)/powerdown.log,+seed=$(POWERDOWN_SEED))
	$(call expect_failure,$(SIM_DRAIN_DIR)/powerdown.log,POWERDOWN,$(SIM_DRAIN_EXPECT))

resetx-selftest: $(SIM_RESET_DIR)/gen/top_flops.svh sim/resetx_tb.sv $(SIM_INPUTS)
	-@$(call sim_run,resetx_tb,$(SIM_RESET_DIR),$(SIM_DIR)/no_reset/synth/synth.v,sim/resetx_tb.sv,$(SIM_RESET_DIR)/resetx.log)
	$(call expect_failure,$(SIM_RESET_DIR)/resetx.log,RESETX,^ERROR .*win_off_ok)

sim-selftest: powerdown-selftest drain-loss-selftest resetx-selftest

# ============================================================================
# Register file read enables
# ============================================================================

# The read-enable check is bound into the register files, which sign-off's
# bench may not do, so it runs here on the release's RTL with the
# simulator's file list.
READ_CHECK_RUNS := workload exhaust

.PHONY: read-check
read-check: $(RELEASE_BENCH_LIST) tests/lsw_read_check.sv
	@mkdir -p $(SIM_DIR)/read_check; failed=; \
	for run in $(READ_CHECK_RUNS); do \
	  log=$(SIM_DIR)/read_check/$$run.log; \
	  timeout $(SIM_TIMEOUT) $(SIM) -f $(RELEASE_BENCH_LIST) --top lsw_tb +test=$$run > $$log 2>&1; \
	  if grep -q '^BENCH PASS' $$log; then echo "read check $$run: pass"; \
	  else grep -m 3 -E 'read enabled|BENCH FAIL' $$log; echo "read check $$run: FAIL"; failed=1; fi; \
	done; \
	[ -z "$$failed" ]

# ============================================================================
# Register file clocks in scan shift
# ============================================================================

# The bench never shifts, so a port clock gate whose test enable is lost
# passes every bench run. This check holds a bank and the top in reset in
# shift and counts both port clocks of every register file on the release's
# RTL. The self-test loses the read gate's test enable in the 128x64 wrapper
# (the bank's node store) and must fail there.
SHIFT_CLOCK_DIR   := $(SIM_DIR)/shift_clock
SHIFT_CLOCK_FAULT := tests/cases/shift_clock_stuck.patch

# $(call shift_clock_run,RTL_DIR,LOG): the check on one RTL folder
define shift_clock_run
	timeout $(SIM_TIMEOUT) $(SIM) -y $(1) -y $(1)/models +libext+.sv $(1)/lsw_pkg.sv \
	  tests/lsw_shift_clock_check.sv --top lsw_shift_clock_check > $(2) 2>&1
endef

.PHONY: shift-clock-check shift-clock-selftest

shift-clock-check: tests/lsw_shift_clock_check.sv $(RELEASE_RTL_READY)
	@mkdir -p $(SHIFT_CLOCK_DIR); status=0; \
	$(call shift_clock_run,$(RELEASE_RTL_DIR),$(SHIFT_CLOCK_DIR)/check.log) || status=$$?; \
	grep -E '^ERROR' $(SHIFT_CLOCK_DIR)/check.log | head -n 20; \
	grep -q '^SHIFT CLOCK PASS' $(SHIFT_CLOCK_DIR)/check.log && [ $$status -eq 0 ] \
	  && grep '^SHIFT CLOCK PASS' $(SHIFT_CLOCK_DIR)/check.log \
	  || { grep '^SHIFT CLOCK FAIL' $(SHIFT_CLOCK_DIR)/check.log || echo "SHIFT CLOCK FAIL: no verdict, exit $$status"; exit 1; }

shift-clock-selftest: tests/lsw_shift_clock_check.sv $(SHIFT_CLOCK_FAULT)
	@dir=$(SHIFT_CLOCK_DIR)/stuck; rm -rf $$dir; mkdir -p $$dir; \
	cp -r rtl $$dir/rtl; \
	for eco in $(ECO_RTL_PATCHES); do patch -s -d $$dir/rtl -p1 < $$eco || exit 1; done; \
	patch -s -d $$dir/rtl -p1 < $(SHIFT_CLOCK_FAULT) || { echo "SELFTEST FAIL: $(SHIFT_CLOCK_FAULT) does not apply"; exit 1; }
	-@$(call shift_clock_run,$(SHIFT_CLOCK_DIR)/stuck/rtl,$(SHIFT_CLOCK_DIR)/stuck/check.log)
	$(call expect_failure,$(SHIFT_CLOCK_DIR)/stuck/check.log,SHIFT CLOCK,^ERROR: .*\.u_bank\.u_extract\.u_node\.u_macro\..*read clock rose 0 times)

# ============================================================================
# Bench self-tests on broken RTL
# ============================================================================

# Each tests/cases/bench_NAME.patch breaks one rule in a scratch copy of
# the released RTL, which is rtl/ with the patches of the functional ECO
# stage, if it has any. Its header names the bench runs
# ('# run: +test=...', one line a run) and the message that the bench must
# print ('# expect: REGEX'). A self-test passes only when every run fails
# and one of them prints it.
BENCH_FAULTS := $(patsubst tests/cases/bench_%.patch,%,$(sort $(wildcard tests/cases/bench_*.patch)))
BENCH_FAULT_DIR := $(SIM_DIR)/bench_faults

.PHONY: bench-selftest $(addprefix bench-selftest-,$(BENCH_FAULTS))
bench-selftest: $(addprefix bench-selftest-,$(BENCH_FAULTS))

$(addprefix bench-selftest-,$(BENCH_FAULTS)): bench-selftest-%: tests/cases/bench_%.patch tests/bench.f
	@dir=$(BENCH_FAULT_DIR)/$*; rm -rf $$dir; mkdir -p $$dir; \
	cp -r rtl $$dir/rtl; \
	for eco in $(ECO_RTL_PATCHES); do patch -s -d $$dir/rtl -p1 < $$eco || exit 1; done; \
	patch -s -d $$dir/rtl -p1 < $< || { echo "SELFTEST FAIL $*: the patch does not apply"; exit 1; }; \
	sed -e "s#^-y rtl#-y $$dir/rtl#" -e "s#^rtl/#$$dir/rtl/#" tests/bench.f > $$dir/bench.f; \
	expect=$$(sed -n 's/^# expect: //p' $< | head -n 1); \
	runs=$$(sed -n 's/^# run: //p' $<); \
	[ -n "$$expect" ] && [ -n "$$runs" ] || { echo "SELFTEST FAIL $*: no '# run:' or '# expect:' line"; exit 1; }; \
	index=0; seen=; \
	while read -r run; do \
	  index=$$((index + 1)); log=$$dir/run$$index.log; \
	  timeout $(SIM_TIMEOUT) $(SIM) -f $$dir/bench.f --top lsw_tb $$run > $$log 2>&1; \
	  if grep -q '^BENCH PASS' $$log; then echo "SELFTEST FAIL $*: $$run passed on the broken design"; exit 1; fi; \
	  grep -qE "$$expect" $$log && seen="$$run: $$(grep -m1 -E "$$expect" $$log | cut -c1-150)"; \
	done <<< "$$runs"; \
	[ -n "$$seen" ] || { echo "SELFTEST FAIL $*: no run printed '$$expect'"; exit 1; }; \
	echo "SELFTEST PASS $*: $$seen"
