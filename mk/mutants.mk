# ----------------------------------------------------------------------------
# mutants.mk : equivalence proofs of the surviving mutants
# ----------------------------------------------------------------------------

.PHONY: mutant-proofs selftest-mutant-proof

MUTANT_CASES  := tests/cases/mutants
MUTANT_WORK   := $(BUILD)/mutants
MUTANT_BUDGET ?= 1200
MUTANT_PROOF  := EQUIV_THREADS=$(EQUIV_THREADS) MUTANT_BUDGET=$(MUTANT_BUDGET) tclsh tools/mutant_equiv.tcl

# -- Unit of each mutation -----------------------------------------------------

# slice_phase holds the fill, CORDIC and unwrap, slice_accum the input
# registers and the accumulator, xbuf the transform buffer and distribution.
MUTANT_UNIT_slice91_second_half := slice_phase
MUTANT_UNIT_slice108_event_wait := slice_accum
MUTANT_UNIT_core6_start_blocked := slice_phase
MUTANT_UNIT_core14_acc_req      := slice_accum
MUTANT_UNIT_core93_out_bin      := xbuf
MUTANT_UNIT_bad_frame           := slice_phase

# -- Proofs --------------------------------------------------------------------

# Only the survivors that the proof has passed are listed here. The others
# have their own mutant-proof-NAME rule and a record in runs/.
MUTANTS_PROVED := core93_out_bin

mutant-proofs: $(addprefix mutant-proof-,$(MUTANTS_PROVED))

mutant-proof-%: $(MUTANT_CASES)/%.patch tools/mutant_equiv.tcl FORCE
	@mkdir -p $(MUTANT_WORK); echo "mutant proof $*"
	@test -n "$(MUTANT_UNIT_$*)" || { echo "no unit for $*"; exit 1; }
	@$(MUTANT_PROOF) $(MUTANT_UNIT_$*) $< $(MUTANT_WORK)/$* > $(MUTANT_WORK)/$*.log 2>&1; status=$$?; \
	  grep -E '^(proof|mutant) ' $(MUTANT_WORK)/$*.log || tail -5 $(MUTANT_WORK)/$*.log; exit $$status

# -- Bad case ------------------------------------------------------------------

# The same kind of mutation as survivor 91, on the frame parity of the same
# block, changes the fill and must not pass.
selftest-mutant-proof:
	@mkdir -p $(SELFTEST); echo "selftest mutant proof"
	@! $(MUTANT_PROOF) slice_phase $(MUTANT_CASES)/bad_frame.patch $(SELFTEST)/mutant > $(SELFTEST)/mutant.log 2>&1
	@grep -q "^mutant bad_frame: differs$$" $(SELFTEST)/mutant.log
