# ============================================================================
# proofs.mk : equivalence proofs of mutants that no test can catch
# ============================================================================

# Each tests/cases/mutant_NAME.patch changes a scratch copy of the released
# RTL, or of rtl/ itself where its header says '# base: rtl'. The two are
# the same unless the functional ECO stage has patches. The header also
# names the top, the files below the RTL folder, the register files kept as
# boxes, the register pairing, an optional patch of the golden copy and the
# expected result ('# expect: equivalent' or 'different'). A free proof
# runs in both directions, so that neither copy has a behaviour that the
# other lacks. A proof that gives no answer fails either way.
MUTANT_CASES     := $(patsubst tests/cases/mutant_%.patch,%,$(sort $(wildcard tests/cases/mutant_*.patch)))
MUTANT_PROOF_DIR := build/proofs

.PHONY: mutant-proofs $(addprefix mutant-proof-,$(MUTANT_CASES))
mutant-proofs: $(addprefix mutant-proof-,$(MUTANT_CASES))

$(addprefix mutant-proof-,$(MUTANT_CASES)): mutant-proof-%: tests/cases/mutant_%.patch $(MUTANT_PROOF_INPUTS) \
                                                 $(RELEASE_RTL_READY)
	@dir=$(MUTANT_PROOF_DIR)/$*; rm -rf $$dir; mkdir -p $$dir; \
	field() { sed -n "s/^# $$1: //p" $< | head -n 1; }; \
	top=$$(field top); files=$$(field files); golden=$$(field golden); \
	registers=$$(field registers); expect=$$(field expect); \
	case "$$expect" in equivalent|different) ;; \
	  *) echo "PROOF FAIL $*: no '# expect: equivalent' or 'different' line"; exit 1 ;; esac; \
	[ -n "$$top" ] && [ -n "$$files" ] || { echo "PROOF FAIL $*: no '# top:' or '# files:' line"; exit 1; }; \
	base=$$(field base); source=$(RELEASE_RTL_DIR); [ "$$base" = rtl ] && source=rtl; \
	cp -r $$source $$dir/golden; cp -r $$source $$dir/changed; \
	if [ -n "$$golden" ]; then \
	  patch -s -d $$dir/golden -p1 < tests/cases/$$golden || { echo "PROOF FAIL $*: $$golden does not apply"; exit 1; }; \
	fi; \
	patch -s -d $$dir/changed -p1 < $< || { echo "PROOF FAIL $*: the patch does not apply"; exit 1; }; \
	export PROOF_BOXES="$$(field boxes)" PROOF_REGISTERS="$${registers:-free}"; \
	start=$$(date +%s); \
	forward=0; $(MUTANT_PROOF) $$dir/forward $$top $$dir/golden $$dir/changed $$files > $$dir/forward.log 2>&1 || forward=$$?; \
	backward=0; \
	if [ "$$expect" = equivalent ] && [ "$$PROOF_REGISTERS" = free ]; then \
	  $(MUTANT_PROOF) $$dir/backward $$top $$dir/changed $$dir/golden $$files > $$dir/backward.log 2>&1 || backward=$$?; \
	fi; \
	verdict="exit $$forward$$([ "$$PROOF_REGISTERS" = free ] && [ "$$expect" = equivalent ] && echo " and $$backward"), $$(( $$(date +%s) - start )) s"; \
	if [ "$$expect" = equivalent ] && [ $$forward -eq 0 ] && [ $$backward -eq 0 ]; then \
	  echo "PROOF PASS $*: equivalent ($$verdict)"; \
	elif [ "$$expect" = different ] && [ $$forward -eq 1 ]; then \
	  echo "PROOF PASS $*: a difference was found, as expected ($$verdict)"; \
	else \
	  tail -n 3 $$dir/forward.log; echo "PROOF FAIL $*: expected $$expect ($$verdict)"; exit 1; \
	fi
