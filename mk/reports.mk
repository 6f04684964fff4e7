# ----------------------------------------------------------------------------
# reports.mk : EM and IR reports of both levels
# ----------------------------------------------------------------------------

REPORTS    := $(BUILD)/reports
FAST_SLICE ?= $(RESULTS)/pna_slice_fast_power
FAST_CORE  ?= $(RESULTS)/pna_core_fast_power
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

.PHONY: reports reports-fast reports-corners signoff-fast-power check-em-fast check-ir-budget-fast \
        selftest-reports

# -- Whole sign-off runs -------------------------------------------------------

reports:
	@mkdir -p $(REPORTS)
	$(PYTHON) scripts/em_ir_report.py --run $(RESULTS)/pna_slice $(RESULTS)/pna_core --out $(REPORTS)
	$(call REPORT_COMPLETE,$(REPORTS),2)

# -- Fast corner beside the typical one ----------------------------------------

# The top's run counts each slice copy at the slice's own fast-corner power,
# so the slice runs first.
reports-fast:
	$(MAKE) --no-print-directory signoff-fast-power
	$(MAKE) --no-print-directory -k reports-corners

signoff-fast-power:
	$(call SIGNOFF_RUN,signoff/pna_slice_fast_power.toml,$(FAST_SLICE),$(FAST_ONLY),$(PARTIAL_VERDICTS))
	$(call SIGNOFF_RUN,signoff/pna_core_fast_power.toml,$(FAST_CORE),$(FAST_ONLY),$(PARTIAL_VERDICTS))

reports-corners: check-em-fast check-ir-budget-fast
	@mkdir -p $(REPORTS)/corners
	$(PYTHON) scripts/em_ir_report.py --run $(RESULTS)/pna_slice $(RESULTS)/pna_core \
	  --run $(FAST_SLICE) $(FAST_CORE) --out $(REPORTS)/corners
	$(call REPORT_COMPLETE,$(REPORTS)/corners,4)

check-em-fast:
	$(call OWN_CHECK,em_slice_fast,$(PYTHON) scripts/check_em.py pna_slice --def $(FAST_SLICE)/layout/final.def --ir-dir $(FAST_SLICE)/ir)
	$(call OWN_CHECK,em_core_fast,$(PYTHON) scripts/check_em.py pna_core --def $(FAST_CORE)/layout/final.def --ir-dir $(FAST_CORE)/ir)

check-ir-budget-fast:
	$(call OWN_CHECK,ir_budget_fast,$(PYTHON) scripts/check_ir_budget.py --slice $(FAST_SLICE) --core $(FAST_CORE))

# -- Bad inputs ----------------------------------------------------------------

# The budget check must refuse a slice run given as the top's, and the report
# must refuse a run folder without a power check.
selftest-reports:
	@mkdir -p $(SELFTEST); echo "selftest reports"
	@! $(PYTHON) scripts/check_ir_budget.py --slice $(BAD)/ir_budget_bad/pna_slice --core $(BAD)/ir_budget_bad/pna_slice \
	  > $(SELFTEST)/ir_budget_folders.log 2>&1
	@grep -q "is the report of 'pna_slice', not pna_core" $(SELFTEST)/ir_budget_folders.log
	@! $(PYTHON) scripts/em_ir_report.py --run $(BAD)/ir_budget_bad/pna_slice $(BAD)/ir_budget_bad/pna_core \
	  --out $(SELFTEST)/reports > $(SELFTEST)/reports.log 2>&1
	@grep -q "holds no power check" $(SELFTEST)/reports.log
