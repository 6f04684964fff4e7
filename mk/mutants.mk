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
MUTANTS_PROVED := core93_out_bin core14_acc_req

mutant-proofs: $(addprefix mutant-proof-,$(MUTANTS_PROVED)) mutant-induction mutant-window mutant-condition \
               mutant-late-write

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

# ============================================================================
# Induction proofs
# ============================================================================

# The equivalence checker ended without an answer on survivor 91 (run record
# 11). scripts/mutant_miter.sh builds a miter of the RTL and the mutated
# copy, each as the top drives the slice, and proves by k-induction with
# SymbiYosys the register relation that tests/cases/mutants/NAME.rules
# gives, which includes the pins of the boxes and the ports.
.PHONY: mutant-induction selftest-mutant-induction

INDUCTION_WORK    := $(BUILD)/mutant_induction
MUTANTS_INDUCTION := slice91_second_half

mutant-induction: $(addprefix mutant-induction-,$(MUTANTS_INDUCTION))

mutant-induction-%: $(MUTANT_CASES)/%.patch $(MUTANT_CASES)/%.rules FORCE
	@mkdir -p $(INDUCTION_WORK); echo "mutant induction $*"
	@scripts/mutant_miter.sh $< $(MUTANT_CASES)/$*.rules $(INDUCTION_WORK)/$* > $(INDUCTION_WORK)/$*.log 2>&1; \
	  status=$$?; grep -E '^(mutant_relation|induction) |^  (summary|DONE)' $(INDUCTION_WORK)/$*.log; exit $$status

# The frame parity without a reset, under survivor 91's relation, must not
# pass: the parities part in the reset.
selftest-mutant-induction:
	@mkdir -p $(SELFTEST); echo "selftest mutant induction"
	@! scripts/mutant_miter.sh $(MUTANT_CASES)/bad_frame.patch $(MUTANT_CASES)/slice91_second_half.rules \
	  $(SELFTEST)/induction > $(SELFTEST)/induction.log 2>&1
	@grep -q "^induction bad_frame: not proved" $(SELFTEST)/induction.log
	@grep -q "returned FAIL for basecase" $(SELFTEST)/induction.log

# ============================================================================
# Survivor 108
# ============================================================================

# Survivor 108 is proved in two steps. mutant-condition proves that the
# mutated accumulator cannot be told from the RTL's while no write ends an
# offset frame more than 7,933 cycles after its fill_done (the late-write
# condition, assumed in pna_accum_miter.sv). mutant-late-write proves that
# the slice keeps that condition as the top drives it, in four parts
# (scripts/late_write_proof.sh): the condition in the slice's offset frame
# with one readout outstanding, and the engine idle again 7,937 cycles after
# fill_done (engine, all reachable states by BDD, about 35 min), 63 strobes
# between two fill_done pulses, which puts them 7,937 cycles apart (fill),
# the same strobe at every slice of the top (strobe; its spacing of 128
# cycles is proved at slice 1 by mutant-window's top part), and the control
# unit's one outstanding readout (readout).

.PHONY: mutant-condition selftest-mutant-condition mutant-late-write selftest-mutant-late-write \
        selftest-mutant-late-write-margin

LATE_WRITE_WORK  := $(BUILD)/mutant_late_write
LATE_WRITE_PARTS := readout strobe fill engine

mutant-condition: $(MUTANT_CASES)/slice108_event_wait.patch $(MUTANT_CASES)/slice108_event_wait.rules
	@mkdir -p $(INDUCTION_WORK); echo "mutant condition slice108_event_wait"
	@scripts/mutant_miter.sh $< $(MUTANT_CASES)/slice108_event_wait.rules $(INDUCTION_WORK)/slice108_event_wait \
	  > $(INDUCTION_WORK)/slice108_event_wait.log 2>&1; status=$$?; \
	  grep -E '^(mutant_relation|induction) |^  (summary|DONE)' $(INDUCTION_WORK)/slice108_event_wait.log; \
	  [ $$status -eq 0 ] && echo "survivor 108: equal to the RTL under the late-write condition"; exit $$status

mutant-late-write:
	@mkdir -p $(LATE_WRITE_WORK); echo "mutant late write slice108_event_wait"
	@for part in $(LATE_WRITE_PARTS); do \
	  scripts/late_write_proof.sh $$part $(LATE_WRITE_WORK)/$$part > $(LATE_WRITE_WORK)/$$part.log 2>&1; \
	  status=$$?; grep -E '^late write |^  (summary: (engine|successful|Elapsed)|search|model|The miter)' \
	    $(LATE_WRITE_WORK)/$$part.log; \
	  [ $$status -eq 0 ] || exit 1; \
	done

# Without the condition a write soon after the reset parts the copies.
selftest-mutant-condition:
	@mkdir -p $(SELFTEST); echo "selftest mutant condition"
	@! MITER_PARAMS="-G CONDITION=0" scripts/mutant_miter.sh $(MUTANT_CASES)/slice108_event_wait.patch \
	  $(MUTANT_CASES)/slice108_event_wait.rules $(SELFTEST)/condition bmc 40 > $(SELFTEST)/condition.log 2>&1
	@grep -q "returned FAIL" $(SELFTEST)/condition.log

# Each part on its bad input must fail with a trace: slices that reply at
# any time, strobes compared with those of the cycle before, 64 strobes
# between fills, and requests while one is outstanding.
selftest-mutant-late-write:
	@mkdir -p $(SELFTEST); echo "selftest mutant late write"
	@for part in $(LATE_WRITE_PARTS); do \
	  ! scripts/late_write_proof.sh $$part $(SELFTEST)/late_write_$$part bad \
	    > $(SELFTEST)/late_write_$$part.log 2>&1 || { echo "late write $$part: passed its bad case"; exit 1; }; \
	done
	@grep -q "returned FAIL" $(SELFTEST)/late_write_readout.log
	@grep -q "returned FAIL" $(SELFTEST)/late_write_strobe.log
	@grep -q "returned FAIL" $(SELFTEST)/late_write_fill.log
	@grep -q "an assertion fails in a reachable state" $(SELFTEST)/late_write_engine.log

# The engine part's own assertion on a bad input: a write barred from the
# last 700 cycles before the event timer opens must be found. It takes about
# half an hour, so CI leaves it out.
selftest-mutant-late-write-margin:
	@mkdir -p $(SELFTEST); echo "selftest mutant late write, margin"
	@! scripts/late_write_proof.sh engine $(SELFTEST)/late_write_margin margin > $(SELFTEST)/late_write_margin.log 2>&1
	@grep -q "an assertion fails in a reachable state" $(SELFTEST)/late_write_margin.log

# ============================================================================
# Fill window proof
# ============================================================================

# Survivor 6 changes the fill's start block, which strobe_open reads only in
# the window that the fill window probe counts. The proof has two parts
# (scripts/fill_window_proof.sh): at the top, slice 1's beat ports keep to
# its schedule (pna_schedule_formal.sv); in the slice, under that schedule,
# the mutated block equals the RTL's wherever it is read
# (pna_fill_window_formal.sv). The slice part takes 8 to 12 minutes.
.PHONY: mutant-window selftest-mutant-window

FORMAL_WINDOW_WORK := $(BUILD)/mutant_window

mutant-window:
	@mkdir -p $(FORMAL_WINDOW_WORK); echo "mutant window core6_start_blocked"
	@for part in top slice; do \
	  scripts/fill_window_proof.sh $$part $(FORMAL_WINDOW_WORK)/$$part > $(FORMAL_WINDOW_WORK)/$$part.log 2>&1; \
	  status=$$?; grep -E '^window |^  summary: (engine|Elapsed)' $(FORMAL_WINDOW_WORK)/$$part.log; \
	  [ $$status -eq 0 ] || exit 1; \
	done

# Slice 0's schedule asserted at slice 1's ports, and a start block that
# leaves out done_pending, must both fail with a trace.
selftest-mutant-window:
	@mkdir -p $(SELFTEST); echo "selftest mutant window"
	@! scripts/fill_window_proof.sh top $(SELFTEST)/window_top bad > $(SELFTEST)/window_top.log 2>&1
	@grep -q "returned FAIL" $(SELFTEST)/window_top.log
	@! scripts/fill_window_proof.sh slice $(SELFTEST)/window_slice bad > $(SELFTEST)/window_slice.log 2>&1
	@grep -q "returned FAIL for basecase" $(SELFTEST)/window_slice.log

# ============================================================================
# Late-write probe
# ============================================================================

# Survivor 108 shows only when an offset frame's last accumulator write comes
# more than 7,933 cycles after its fill. The probe drives the slice's own
# ports with the fastest readouts that the one-outstanding rule allows, on the
# RTL and on the mutated copy, and passes when no write is late and the event
# times of both copies agree.
.PHONY: probe-late-write selftest-probe-late-write

PROBE_WORK    := $(BUILD)/probe
PROBE_TRAFFIC := none after_reply with_reply
PROBE_SOURCES  = tests/cases/mutants/pna_slice_readout_probe.sv tb/models/sg13g2_slgcp_1.v \
                 $(patsubst %,$(1)/%,pna_slice.v pna_slice_accum.v pna_slice_beat_queue.v pna_slice_cmul.v \
                 pna_slice_cordic.v pna_slice_fft.v pna_slice_fill.v pna_slice_result_queue.v pna_slice_twiddle.v \
                 pna_slice_unwrap.v pna_sram_sp_512x32.v pna_sram_sp_512x64.v pna_clock_gate.v) \
                 $(patsubst %,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/%.v,RM_IHPSG13_1P_512x32_c2_bm_bist \
                 RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_core_behavioral_bm_bist)

# usage: $(call PROBE_BUILD,NAME,RTL_DIR)
PROBE_BUILD = verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL \
              --top-module pna_slice_readout_probe --Mdir $(PROBE_WORK)/$(1) -o probe $(call PROBE_SOURCES,$(2)) \
              > $(PROBE_WORK)/$(1).log 2>&1 || { tail -20 $(PROBE_WORK)/$(1).log; exit 1; }

$(PROBE_WORK)/rtl108/.patched: $(MUTANT_CASES)/slice108_event_wait.patch
	@rm -rf $(PROBE_WORK)/rtl108; mkdir -p $(PROBE_WORK)/rtl108
	@cp rtl/*.v $(PROBE_WORK)/rtl108/
	@patch -s -p2 -d $(PROBE_WORK)/rtl108 < $< && touch $@

probe-late-write: $(PROBE_WORK)/rtl108/.patched
	@echo "probe late write"
	@$(call PROBE_BUILD,original,rtl)
	@$(call PROBE_BUILD,mutated,$(PROBE_WORK)/rtl108)
	@status=0; for traffic in $(PROBE_TRAFFIC); do \
	  for copy in original mutated; do \
	    $(PROBE_WORK)/$$copy/probe +traffic=$$traffic > $(PROBE_WORK)/$$copy.$$traffic.log 2>&1; \
	    grep -q '^PROBE PASS' $(PROBE_WORK)/$$copy.$$traffic.log || status=1; \
	  done; \
	  printf '%-12s %s\n' $$traffic "$$(grep -E '^PROBE (PASS|FAIL)' $(PROBE_WORK)/original.$$traffic.log)"; \
	  grep ' event ' $(PROBE_WORK)/original.$$traffic.log > $(PROBE_WORK)/original.$$traffic.events; \
	  grep ' event ' $(PROBE_WORK)/mutated.$$traffic.log > $(PROBE_WORK)/mutated.$$traffic.events; \
	  if [ -s $(PROBE_WORK)/original.$$traffic.events ] && \
	     cmp -s $(PROBE_WORK)/original.$$traffic.events $(PROBE_WORK)/mutated.$$traffic.events; \
	  then echo "             events of survivor 108 equal to the RTL's"; \
	  else echo "             events of survivor 108 differ from the RTL's"; status=1; fi; \
	done; exit $$status

# Readouts in every cycle break the one-outstanding rule, delay the last
# write past the limit and part the mutated copy's events from the RTL's.
selftest-probe-late-write: $(PROBE_WORK)/rtl108/.patched
	@echo "selftest probe late write"
	@$(call PROBE_BUILD,original,rtl)
	@$(call PROBE_BUILD,mutated,$(PROBE_WORK)/rtl108)
	@$(PROBE_WORK)/original/probe +traffic=every_cycle > $(PROBE_WORK)/original.every_cycle.log 2>&1
	@$(PROBE_WORK)/mutated/probe +traffic=every_cycle > $(PROBE_WORK)/mutated.every_cycle.log 2>&1
	@grep -q '^PROBE FAIL last write' $(PROBE_WORK)/original.every_cycle.log
	@grep ' event ' $(PROBE_WORK)/original.every_cycle.log > $(PROBE_WORK)/original.every_cycle.events
	@grep ' event ' $(PROBE_WORK)/mutated.every_cycle.log > $(PROBE_WORK)/mutated.every_cycle.events
	@! cmp -s $(PROBE_WORK)/original.every_cycle.events $(PROBE_WORK)/mutated.every_cycle.events

# ============================================================================
# Fill window probe
# ============================================================================

# Survivor 6 differs from the RTL only where a pending frame strobe is held
# by the fill's start block alone. The probe is bound into every fill and
# counts those cycles in each run of the top-level testbench. It passes when
# every run passes, the slices in PROBE_QUIET never meet such a cycle and
# some other slice does, so that the probe is seen to count.
.PHONY: probe-fill-window selftest-probe-fill-window

WINDOW_WORK  := $(BUILD)/probe_window
WINDOW_TESTS := workload regs coef_reset apb_reset readout overflow clear reset_sweep
PROBE_QUIET  ?= 0 1 2

$(WINDOW_WORK)/obj/tb: tests/cases/mutants/pna_fill_window_probe.sv tb/pna_core_tb.sv $(wildcard rtl/*.v)
	@mkdir -p $(WINDOW_WORK)
	@BUILD=$(WINDOW_WORK) tb/run.sh files
	@{ echo tests/cases/mutants/pna_fill_window_probe.sv; cat $(WINDOW_WORK)/files.f; } > $(WINDOW_WORK)/probe.f
	@verilator --binary --timing -j 3 --output-split 4000 -Wno-fatal -Wno-lint -Wno-style --top-module pna_core_tb \
	  -f $(WINDOW_WORK)/probe.f --Mdir $(WINDOW_WORK)/obj -o tb > $(WINDOW_WORK)/build.log 2>&1 \
	  || { tail -20 $(WINDOW_WORK)/build.log; exit 1; }

probe-fill-window: $(WINDOW_WORK)/obj/tb
	@echo "probe fill window, quiet slices $(PROBE_QUIET)"
	@status=0; seen=0; for test in $(WINDOW_TESTS); do \
	  $(WINDOW_WORK)/obj/tb +test=$$test +period_ns=8.51 > $(WINDOW_WORK)/$$test.log 2>&1; \
	  grep -q '^BENCH PASS' $(WINDOW_WORK)/$$test.log || { echo "$$test: bench did not pass"; status=1; }; \
	  counts=$$(grep '^PROBE ' $(WINDOW_WORK)/$$test.log | sed -E 's/.*u_slice([0-9]).*held ([0-9]+) cycles.*/\1:\2/' | tr '\n' ' '); \
	  [ $$(echo $$counts | wc -w) -eq 4 ] || { echo "$$test: probe lines missing"; status=1; }; \
	  printf '%-12s held cycles by slice %s\n' $$test "$$counts"; \
	  for entry in $$counts; do \
	    slice=$${entry%%:*}; cycles=$${entry##*:}; \
	    case " $(PROBE_QUIET) " in *" $$slice "*) [ $$cycles -eq 0 ] || status=1 ;; *) [ $$cycles -eq 0 ] || seen=1 ;; esac; \
	  done; \
	done; \
	[ $$seen -eq 1 ] || { echo "no slice outside the quiet list met a held strobe"; status=1; }; exit $$status

# Slice 3 closes its frames on the next strobe and meets the window at the
# end of every fill, so listing it among the quiet slices must fail.
selftest-probe-fill-window: $(WINDOW_WORK)/obj/tb
	@echo "selftest probe fill window"
	@! $(MAKE) --no-print-directory probe-fill-window PROBE_QUIET="0 1 2 3" > $(WINDOW_WORK)/selftest.log 2>&1
	@grep -q '^workload .* 3:[1-9]' $(WINDOW_WORK)/selftest.log
