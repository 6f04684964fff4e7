# ----------------------------------------------------------------------------
# views_compare.mk : hand-off timing views against the sign-off timing
# ----------------------------------------------------------------------------

.PHONY: compare-views selftest-compare-views

check-selftest: selftest-compare-views

# -- On the sign-off runs ------------------------------------------------------

# The views and sign-off runs can be taken from another build. A library that
# the sign-off read and that is gone since is searched for by name in
# COMPARE_LIBRARY_DIRS.
COMPARE_SIGNOFF      ?= $(RESULTS)
COMPARE_SLICE_VIEWS  ?= $(SLICE_VIEWS)
COMPARE_CORE_VIEWS   ?= $(TOP_VIEWS)
COMPARE_LIBRARY_DIRS ?=
COMPARE_BOUND        ?= 20

# Six timer sessions a level, one corner each, two at a time on two threads.
COMPARE_VIEWS = $(PYTHON) scripts/compare_views.py --sta "$(STA)" --jobs 2 --threads 2 \
                --bound $(COMPARE_BOUND) $(addprefix --library-dir ,$(COMPARE_LIBRARY_DIRS))

# The check reads the views and the runs as they stand and has no
# prerequisites, so that it never starts a layout run.
compare-views:
	$(call OWN_CHECK,compare_views_slice,$(COMPARE_VIEWS) pna_slice --views '$(COMPARE_SLICE_VIEWS)/pna_slice_%s.lib' \
	  --signoff $(COMPARE_SIGNOFF)/$(SLICE_RUN) --constraints $(SLICE_FUNC_SDC) \
	  --work $(CHECKS)/compare_views_slice)
	$(call OWN_CHECK,compare_views_core,$(COMPARE_VIEWS) pna_core --views '$(COMPARE_CORE_VIEWS)/pna_core_%s.lib' \
	  --signoff $(COMPARE_SIGNOFF)/$(TOP_RUN) --constraints $(TOP_FUNC_SDC) \
	  --work $(CHECKS)/compare_views_core)

# -- On the small case ---------------------------------------------------------

# The case's view has its clock-to-output arc 100 ps slower than the netlist
# it was written from, and the case has none of the other groups' ports. A
# second run reads a netlist as constraints, so the timer stops.
COMPARE_CASE = $(PYTHON) scripts/compare_views.py pna_slice --sta "$(STA)" --jobs 1 --threads 1 --corners slow \
               --views '$(BAD)/compare_views_bad/pna_slice_%s.lib' --signoff $(BAD)/compare_views_bad/signoff \
               --library-dir $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib

selftest-compare-views:
	@mkdir -p $(SELFTEST); echo "selftest compare_views"
	@! $(COMPARE_CASE) --constraints $(BAD)/compare_views_bad/func.sdc --work $(SELFTEST)/compare_views \
	  > $(SELFTEST)/compare_views.log 2>&1
	@grep -q "^acc_valid, acc_data  *setup  *1  *0  *-1[0-9][0-9]\.[0-9]  *slow  *acc_valid  *FAIL$$" $(SELFTEST)/compare_views.log
	@grep -q "^acc_valid, acc_data  *hold  *1  *0  *+1[0-9][0-9]\.[0-9]  *slow  *acc_valid  *FAIL$$" $(SELFTEST)/compare_views.log
	@grep -q "^bin_\*  *setup .* ok$$" $(SELFTEST)/compare_views.log
	@grep -q "^fault: ctl_\*: no paths$$" $(SELFTEST)/compare_views.log
	@grep -q "^compare_views: FAIL, pna_slice: .* 2 groups over, 5 faults$$" $(SELFTEST)/compare_views.log
	@! $(COMPARE_CASE) --constraints $(BAD)/compare_views_bad/signoff/layout/final.v \
	  --work $(SELFTEST)/compare_views_session > $(SELFTEST)/compare_views_session.log 2>&1
	@grep -q "^cannot decide: signoff_slow: the timer exited with 1 " $(SELFTEST)/compare_views_session.log
	@grep -q "^compare_views: FAIL, pna_slice: undecided$$" $(SELFTEST)/compare_views_session.log
