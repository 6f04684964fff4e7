# ----------------------------------------------------------------------------
# reports.mk : EM, IR and decoupling reports of both levels
# ----------------------------------------------------------------------------

REPORTS    := $(BUILD)/reports$(GRADE_SUFFIX)
FAST_SLICE ?= $(SLICE_SIGNOFF)_fast_power
FAST_CORE  ?= $(TOP_SIGNOFF)_fast_power
FAST_ONLY  := --only power,ir -j 4

REPORT_SECTIONS := '1. Sign-off runs read' '2. Power of the workload' '3. Static IR drop' \
                   '4. Electromigration' '5. Current of the' '6. Pictures of the drop' \
                   '7. Left out of the analysis'

# usage: $(call REPORT_COMPLETE,DIR,PICTURES)
# Fails unless both reports hold every section and at least PICTURES
# pictures, each of which exists.
REPORT_COMPLETE = @for level in pna_slice pna_core; do \
    file=$(1)/em_ir_$$level.txt; \
    test -s $$file || { echo "reports: $$file is missing"; exit 1; }; \
    for section in $(REPORT_SECTIONS); do \
      grep -q "^$$section" $$file || { echo "reports: $$file has no section '$$section'"; exit 1; }; \
    done; \
    pictures=$$(sed -n 's/^\(em_ir_[^ ]*\.png\): .*/\1/p' $$file); \
    test $$(echo $$pictures | wc -w) -ge $(2) || { echo "reports: $$file lists fewer than $(2) pictures"; exit 1; }; \
    for picture in $$pictures; do \
      test -s $(1)/$$picture || { echo "reports: $(1)/$$picture is missing"; exit 1; }; \
    done; \
    echo "$$file"; \
  done

.PHONY: reports report-em-ir report-decap reports-fast reports-corners signoff-fast-power check-em-fast \
        check-ir-budget-fast selftest-reports selftest-decap selftest-fast-power

# -- Whole sign-off runs -------------------------------------------------------

# The decoupling report also reads the fast-corner runs, so reports-fast
# must come first.
reports: report-em-ir report-decap

report-em-ir:
	@mkdir -p $(REPORTS)
	$(PYTHON) scripts/em_ir_report.py --run $(SLICE_SIGNOFF) $(TOP_SIGNOFF) --slice-config signoff/$(SLICE_RUN).toml \
	  --core-config signoff/$(TOP_RUN).toml --out $(REPORTS)
	$(call REPORT_COMPLETE,$(REPORTS),2)

# -- Fast corner beside the typical one ----------------------------------------

# The top's run counts each slice copy at the slice's own fast-corner power,
# so the slice runs first.
reports-fast:
	$(MAKE) --no-print-directory signoff-fast-power
	$(MAKE) --no-print-directory -k reports-corners

# The top's configuration is written after the slice's run, with the power
# that run gives for each slice copy.
signoff-fast-power:
	$(call SIGNOFF_RUN,signoff/$(SLICE_RUN)_fast_power.toml,$(FAST_SLICE),$(FAST_ONLY),$(PARTIAL_VERDICTS))
	$(PYTHON) scripts/fast_power_config.py --slice-run $(FAST_SLICE) --slice-def $(SLICE)/final.def \
	  --include signoff/$(TOP_RUN)_fast_power.toml --out $(FAST_CORE).toml
	$(call SIGNOFF_RUN,$(FAST_CORE).toml,$(FAST_CORE),$(FAST_ONLY),$(PARTIAL_VERDICTS))

reports-corners: check-em-fast check-ir-budget-fast
	@mkdir -p $(REPORTS)/corners
	$(PYTHON) scripts/em_ir_report.py --run $(SLICE_SIGNOFF) $(TOP_SIGNOFF) --run $(FAST_SLICE) $(FAST_CORE) \
	  --slice-config signoff/$(SLICE_RUN).toml --core-config signoff/$(TOP_RUN).toml --out $(REPORTS)/corners
	$(call REPORT_COMPLETE,$(REPORTS)/corners,4)

check-em-fast:
	$(call OWN_CHECK,em_slice_fast,$(PYTHON) scripts/check_em.py $(SLICE_RUN) --def $(FAST_SLICE)/layout/final.def --ir-dir $(FAST_SLICE)/ir)
	$(call OWN_CHECK,em_core_fast,$(PYTHON) scripts/check_em.py $(TOP_RUN) --def $(FAST_CORE)/layout/final.def --ir-dir $(FAST_CORE)/ir)

check-ir-budget-fast:
	$(call OWN_CHECK,ir_budget_fast,$(PYTHON) scripts/check_ir_budget.py --slice $(FAST_SLICE) --core $(FAST_CORE))

# -- Decoupling ----------------------------------------------------------------

KIT_REF       := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_SPICE    := $(KIT_REF)/sg13g2_stdcell/spice/sg13g2_stdcell.spice
CELL_LEF      := $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
SRAM_CDL      := $(KIT_REF)/sg13g2_sram/cdl
DECAP_CELLS   := $(REPORTS)/decap_cells
DECAP_MASTERS := sg13g2_decap_4 sg13g2_decap_8 RSC_IHPSG13_FILLCAP4 RSC_IHPSG13_FILLCAP8
DECAP_FIGURES := $(foreach corner,typ fast,$(foreach master,$(DECAP_MASTERS),$(DECAP_CELLS)/$(master).$(corner).json))
DECAP_KIT     := $(addprefix --cell ,$(DECAP_FIGURES)) --lef $(CELL_LEF) --sram-cdl $(SRAM_CDL)

# usage: $(call DECAP_CELL,NETLIST)
# The target is MASTER.CORNER.json, and each cell is simulated once, at the
# grade's clk frequency.
DECAP_MHZ  := $(if $(GRADE),$(GRADE),117.5)
DECAP_CELL  = @mkdir -p $(@D); $(PYTHON) scripts/decap_report.py cell --netlist $(1) \
  --master $(basename $(notdir $(basename $@))) --corner $(subst .,,$(suffix $(basename $@))) \
  --frequency-mhz $(DECAP_MHZ) --work $(basename $@) --out $@

$(DECAP_CELLS)/sg13g2_%.json: scripts/decap_report.py
	$(call DECAP_CELL,$(CELL_SPICE))

# Every SRAM netlist of the kit holds the same fill-cap cells. The report
# checks that against each SRAM that is placed.
$(DECAP_CELLS)/RSC_IHPSG13_%.json: scripts/decap_report.py
	$(call DECAP_CELL,$(SRAM_CDL)/RM_IHPSG13_1P_512x32_c2_bm_bist.cdl)

report-decap: $(DECAP_FIGURES)
	@mkdir -p $(REPORTS); echo "decoupling report"
	@$(PYTHON) scripts/decap_report.py report --slice-def $(SLICE)/final.def --core-def $(TOP_LAYOUT)/final.def \
	  --slice-run $(SLICE_SIGNOFF) $(FAST_SLICE) --core-run $(TOP_SIGNOFF) $(FAST_CORE) \
	  $(DECAP_KIT) --pending signoff/pending --grade-suffix "$(GRADE_SUFFIX)" --out $(REPORTS)

# -- Bad inputs ----------------------------------------------------------------

# The budget check must refuse a slice run given as the top's, and the report
# must refuse a run folder without a power check.
selftest-reports:
	@mkdir -p $(SELFTEST); echo "selftest reports"
	@! $(PYTHON) scripts/check_ir_budget.py --slice $(BAD)/ir_budget_bad/pna_slice --core $(BAD)/ir_budget_bad/pna_slice \
	  > $(SELFTEST)/ir_budget_folders.log 2>&1
	@grep -q "is the report of 'pna_slice', not pna_core" $(SELFTEST)/ir_budget_folders.log
	@! $(PYTHON) scripts/em_ir_report.py --run $(BAD)/decap_bad/slice_nopower $(BAD)/decap_bad/core_typ \
	  --out $(SELFTEST)/reports > $(SELFTEST)/reports.log 2>&1
	@grep -q "holds no power check" $(SELFTEST)/reports.log

check-selftest: selftest-decap selftest-fast-power

# The report must refuse a run folder without a power check and runs of two
# speed grades. It must fail where the small layouts miss the bound with no
# row in the pending list, and where a row stands for a level that meets it
# (the same layouts at a ten-thousandth of the power), and pass otherwise.
DECAP_BAD  := $(BAD)/decap_bad
# usage: $(call DECAP_CASE,RUNS_DIR,PENDING)
DECAP_CASE  = $(PYTHON) scripts/decap_report.py report --slice-def $(DECAP_BAD)/pna_slice.def \
              --core-def $(DECAP_BAD)/pna_core.def --slice-run $(1)/slice_typ $(1)/slice_fast \
              --core-run $(1)/core_typ $(1)/core_fast $(DECAP_KIT) --pending $(DECAP_BAD)/$(2) \
              --out $(SELFTEST)/decap

# The small cases time clk at 8.51 ns, so they read the cell figures of the
# 117.5 MHz part whatever grade is asked for.
ifneq ($(GRADE),)
selftest-decap:
	$(MAKE) --no-print-directory GRADE= selftest-decap
else
selftest-decap: $(DECAP_FIGURES)
	@mkdir -p $(SELFTEST); echo "selftest decap"
	@! $(PYTHON) scripts/decap_report.py report --slice-def $(DECAP_BAD)/pna_slice.def --core-def $(DECAP_BAD)/pna_core.def \
	  --slice-run $(DECAP_BAD)/slice_typ $(DECAP_BAD)/slice_nopower --core-run $(DECAP_BAD)/core_typ $(DECAP_BAD)/core_fast \
	  $(DECAP_KIT) --pending $(DECAP_BAD)/pending_none --out $(SELFTEST)/decap_power > $(SELFTEST)/decap_power.log 2>&1
	@grep -q "slice_nopower/report.json holds no power check" $(SELFTEST)/decap_power.log
	@! $(PYTHON) scripts/decap_report.py report --slice-def $(DECAP_BAD)/pna_slice.def --core-def $(DECAP_BAD)/pna_core.def \
	  --slice-run $(DECAP_BAD)/slice_typ $(DECAP_BAD)/slice_fast_135 --core-run $(DECAP_BAD)/core_typ $(DECAP_BAD)/core_fast \
	  $(DECAP_KIT) --pending $(DECAP_BAD)/pending_none --out $(SELFTEST)/decap_period > $(SELFTEST)/decap_period.log 2>&1
	@grep -q "the runs time clk at 7.407 and 8.51 ns, not at one period" $(SELFTEST)/decap_period.log
	@! $(call DECAP_CASE,$(DECAP_BAD),pending_none) > $(SELFTEST)/decap.log 2>&1
	@grep -q "FAIL pna_slice misses the bound and $(DECAP_BAD)/pending_none has no row decap_pna_slice" $(SELFTEST)/decap.log
	@grep -q "^sg13g2_decap_8  *decap cells  *3 " $(SELFTEST)/decap/decap_pna_slice.txt
	@! $(call DECAP_CASE,$(DECAP_BAD)/low_power,pending_slice) > $(SELFTEST)/decap_row.log 2>&1
	@grep -q "FAIL pna_slice meets the bound, so the row decap_pna_slice must leave" $(SELFTEST)/decap_row.log
	@$(call DECAP_CASE,$(DECAP_BAD),pending_both) > $(SELFTEST)/decap_listed.log 2>&1 \
	  || { tail -5 $(SELFTEST)/decap_listed.log; exit 1; }
	@grep -q "decap_pna_core.txt, bound 10% of VDD open, .* (pending)" $(SELFTEST)/decap_listed.log
	@$(call DECAP_CASE,$(DECAP_BAD)/low_power,pending_none) > $(SELFTEST)/decap_met.log 2>&1 \
	  || { tail -5 $(SELFTEST)/decap_met.log; exit 1; }
	@grep -q "decap_pna_slice.txt, bound 10% of VDD met$$" $(SELFTEST)/decap_met.log
endif

# The top's configuration must not be written from a slice run without
# power, nor from one on another layout.
selftest-fast-power:
	@mkdir -p $(SELFTEST); echo "selftest fast_power"
	@! $(PYTHON) scripts/fast_power_config.py --slice-run $(DECAP_BAD)/slice_nopower --slice-def $(DECAP_BAD)/pna_slice.def \
	  --include signoff/pna_core_fast_power.toml --out $(SELFTEST)/fast_power.toml > $(SELFTEST)/fast_power.log 2>&1
	@grep -q "holds no power check" $(SELFTEST)/fast_power.log
	@! $(PYTHON) scripts/fast_power_config.py --slice-run $(DECAP_BAD)/slice_fast --slice-def $(DECAP_BAD)/pna_core.def \
	  --include signoff/pna_core_fast_power.toml --out $(SELFTEST)/fast_power.toml > $(SELFTEST)/fast_layout.log 2>&1
	@grep -q "was not run on .*pna_core.def as it is now" $(SELFTEST)/fast_layout.log

# -- Speed grades side by side -------------------------------------------------

# The EM and IR figures of both grades side by side, at both corners, with
# the clock at which each grade's worst EM and IR figure would reach its
# limit (an estimate). It reads each grade's reports of both corners, which
# reports-fast writes, so make signoff runs it after both lanes.
GRADES_REPORT := $(BUILD)/reports_135/em_ir_grades.txt

.PHONY: report-grades selftest-em-ir-grades
report-grades:
	$(PYTHON) scripts/em_ir_grades.py --grade $(BUILD)/reports/corners --grade $(BUILD)/reports_135/corners \
	  --out $(GRADES_REPORT)

# The bad cases were cut from run R7's slice report at both corners:
#   no_em:   awk '/^4\. Electromigration/{exit} {print}'
#   bad_row: awk '/^6\. Pictures/{exit} {print}', and the Metal1 row of
#            section 4 ended with n/a after its item count
check-selftest: selftest-em-ir-grades

selftest-em-ir-grades:
	@mkdir -p $(SELFTEST); echo "selftest em_ir_grades"
	@! $(PYTHON) scripts/em_ir_grades.py --grade $(BAD)/em_ir_grades_bad/no_em --out $(SELFTEST)/em_ir_grades.txt \
	  > $(SELFTEST)/em_ir_grades_no_em.log 2>&1
	@grep -q "has no section 4" $(SELFTEST)/em_ir_grades_no_em.log
	@! $(PYTHON) scripts/em_ir_grades.py --grade $(BAD)/em_ir_grades_bad/bad_row --out $(SELFTEST)/em_ir_grades.txt \
	  > $(SELFTEST)/em_ir_grades_bad_row.log 2>&1
	@grep -q "electromigration: unread line" $(SELFTEST)/em_ir_grades_bad_row.log

# The worst setup, hold, output, recovery and removal slack at every corner
# in func of the slice and the released top of both grades, from their
# whole runs.
SLACK_REPORT := $(BUILD)/reports_135/slack_corners.rst

.PHONY: report-slack selftest-slack-corners
report-slack:
	@mkdir -p $(dir $(SLACK_REPORT))
	$(PYTHON) scripts/slack_corners.py --kinds setup,hold,output_setup,output_hold,recovery,removal \
	  "slice 117.5=$(RESULTS)/pna_slice" "slice 135=$(RESULTS)/pna_slice_135" \
	  "top 117.5=$(RESULTS)/pna_core" "top 135=$(RESULTS)/pna_core_135" > $(SLACK_REPORT)
	@cat $(SLACK_REPORT)

# A run folder without a slack check must stop it.
check-selftest: selftest-slack-corners

selftest-slack-corners:
	@mkdir -p $(SELFTEST); echo "selftest slack_corners"
	@! $(PYTHON) scripts/slack_corners.py "bad=$(DECAP_BAD)/slice_nopower" > $(SELFTEST)/slack_corners.log 2>&1
	@grep -q "holds no slack check" $(SELFTEST)/slack_corners.log
