# ----------------------------------------------------------------------------
# handoff.mk : hand-off views of both levels
# ----------------------------------------------------------------------------

.PHONY: views views-commit gds check-views check-abstract check-sdc selftest-abstract selftest-sdc \
        selftest-lef-pins

VIEW_CORNERS   := slow typ fast
VIEW_MODES     := func shift
CORE_VIEWS_DIR := $(CORE)/views
VIEW_HOOK      := tools/hooks/view_checks.tcl
STA            := sta -no_init -no_splash

# ============================================================================
# Views
# ============================================================================

SLICE_VIEW_FILES := $(SLICE)/final.gds $(SLICE_VIEWS)/pna_slice.lef $(SLICE_VIEWS)/pna_slice.v \
                    $(foreach corner,$(VIEW_CORNERS),$(SLICE_VIEWS)/pna_slice_$(corner).lib) \
                    $(foreach corner,$(VIEW_CORNERS),$(SLICE_VIEWS)/pna_slice_$(corner).spef) \
                    $(foreach mode,$(VIEW_MODES),$(SLICE_VIEWS)/pna_slice_$(mode).sdc)

CORE_VIEW_FILES  := $(CORE)/final.gds $(CORE_VIEWS_DIR)/pna_core.lef $(CORE_VIEWS_DIR)/pna_core.v \
                    $(foreach corner,$(VIEW_CORNERS),$(CORE_VIEWS_DIR)/pna_core_$(corner).lib) \
                    $(foreach corner,$(VIEW_CORNERS),$(CORE_VIEWS_DIR)/pna_core_$(corner).spef) \
                    $(foreach mode,$(VIEW_MODES),$(CORE_VIEWS_DIR)/pna_core_$(mode).sdc)

# A view that a stage writes beside its target has no rule of its own, so
# every file is looked at once more here.
views: $(SLICE_VIEW_FILES) $(CORE_VIEW_FILES)
	@missing=0; for file in $^; do \
	  if [ -s $$file ]; then printf '%-56s %11s bytes\n' $$file $$(wc -c < $$file); \
	  else echo "$$file: missing or empty"; missing=$$((missing + 1)); fi; \
	done; \
	if [ $$missing -gt 0 ]; then echo "views: $$missing files missing or empty"; exit 1; fi; \
	echo "views: all $(words $^) files present"

gds: $(SLICE)/final.gds $(CORE)/final.gds
	@printf '%s\n' $^

# -- Committed views -----------------------------------------------------------

# Integration reads the copies in views/, which are committed. Every file
# must carry the header of its generator, and a whole sign-off run compares
# the committed LEF and Liberty views with the ones just built.
VIEWS_DIR       := views
COMMITTED_VIEWS  = $(1).lef $(foreach corner,$(VIEW_CORNERS),$(1)_$(corner).lib) \
                   $(foreach mode,$(VIEW_MODES),$(1)_$(mode).sdc) $(1)_spares.csv

# The 135 MHz grade's views go to folders named by its configurations.
COMMIT_TOP_VIEWS := $(CORE_VIEWS_DIR)

views-commit: $(addprefix $(SLICE_VIEWS)/,$(call COMMITTED_VIEWS,pna_slice)) \
              $(addprefix $(COMMIT_TOP_VIEWS)/,$(call COMMITTED_VIEWS,pna_core))
	@mkdir -p $(VIEWS_DIR)/$(SLICE_RUN) $(VIEWS_DIR)/$(CORE_RUN)
	@for file in $^; do \
	  head -5 $$file | grep -q -E '^(#|/\*| ) *(Generated|.*, written) by flow/' \
	    || { echo "$$file: no header naming its generator"; exit 1; }; \
	  case $$(basename $$file) in pna_slice*) level=$(SLICE_RUN) ;; *) level=$(CORE_RUN) ;; esac; \
	  cp $$file $(VIEWS_DIR)/$$level/; \
	  printf '%-40s %9s bytes\n' $(VIEWS_DIR)/$$level/$$(basename $$file) $$(wc -c < $$file); \
	done

# -- Parasitics by corner ------------------------------------------------------

$(CORE)/final.def $(CORE_VIEWS_DIR)/pna_core.v $(CORE_VIEWS_DIR)/pna_core.spef $(CORE_VIEWS_DIR)/pna_core_spares.csv: $(CORE)/final.odb ;

# OpenROAD extracts each level once from its final DEF, as the sign-off does,
# and each corner's file is scaled from that extraction.
EXTRACT := openroad -exit -no_init -threads 4

$(SLICE_VIEWS)/pna_slice_nominal.spef: $(SLICE)/final.def flow/extract.tcl
	@mkdir -p $(SLICE)/logs; echo "slice extraction"
	@$(SLICE_ENV) FLOW_HOOK= $(EXTRACT) flow/extract.tcl > $(SLICE)/logs/extract.log 2>&1 \
	  || { tail -20 $(SLICE)/logs/extract.log; exit 1; }

$(CORE_VIEWS_DIR)/pna_core_nominal.spef: $(CORE)/final.def $(SLICE_VIEWS)/pna_slice.lef flow/extract.tcl
	@mkdir -p $(CORE)/logs; echo "top extraction"
	@$(CORE_ENV) FLOW_HOOK= $(EXTRACT) flow/extract.tcl > $(CORE)/logs/extract.log 2>&1 \
	  || { tail -20 $(CORE)/logs/extract.log; exit 1; }

$(SLICE_VIEWS)/pna_slice_%.spef: $(SLICE_VIEWS)/pna_slice_nominal.spef flow/corner_spef.tcl
	@tclsh flow/corner_spef.tcl $< $* $@

$(CORE_VIEWS_DIR)/pna_core_%.spef: $(CORE_VIEWS_DIR)/pna_core_nominal.spef flow/corner_spef.tcl
	@tclsh flow/corner_spef.tcl $< $* $@

# -- Slice timing views --------------------------------------------------------

# The rule that writes them stands with the slice's layout. Each corner's view
# also needs that corner's parasitics and the sign-off's libraries.
$(foreach corner,$(VIEW_CORNERS),$(SLICE_VIEWS)/pna_slice_$(corner).lib): \
  $(SLICE_VIEWS)/pna_slice_%.lib: $(SLICE_VIEWS)/pna_slice_%.spef flow/view_files.tcl

# -- Top timing views and abstract ---------------------------------------------

# Each corner's session loads that corner alone, with the slices by their
# own hand-off view of the same corner.
$(CORE_VIEWS_DIR)/pna_core_%.lib: $(CORE)/final.odb $(CORE_VIEWS_DIR)/pna_core_%.spef $(SLICE_VIEWS)/pna_slice_%.lib \
                                  flow/pna_core/views.tcl flow/view_files.tcl $(VIEW_HOOK)
	@mkdir -p $(CORE)/logs; echo "top views, $* corner"
	@$(CORE_ENV) SLICE_VIEWS=$(SLICE_VIEWS) FLOW_HOOK=$(VIEW_HOOK) CORNER=$* $(PNR) flow/pna_core/views.tcl > $(CORE)/logs/views_$*.log 2>&1 \
	  || { tail -20 $(CORE)/logs/views_$*.log; exit 1; }

$(CORE_VIEWS_DIR)/pna_core.lef: $(CORE_VIEWS_DIR)/pna_core_slow.lib ;

# -- Stand-alone constraints ---------------------------------------------------

# OpenSTA writes them from the hand-off netlist, as check-views reads them.
$(SLICE_VIEWS)/pna_slice_%.sdc: $(SLICE_VIEWS)/pna_slice.v constraints/pna_slice_%.sdc $(SLICE_SDC) \
                                $(foreach corner,$(VIEW_CORNERS),$(SLICE_VIEWS)/pna_slice_$(corner).spef) flow/sdc.tcl flow/view_files.tcl
	@mkdir -p $(SLICE)/logs; echo "slice $* constraints"
	@$(SLICE_ENV) FLOW_HOOK= MODE=$* $(STA) -threads 4 -exit flow/sdc.tcl > $(SLICE)/logs/sdc_$*.log 2>&1 \
	  || { tail -20 $(SLICE)/logs/sdc_$*.log; exit 1; }

$(CORE_VIEWS_DIR)/pna_core_%.sdc: $(CORE_VIEWS_DIR)/pna_core.v constraints/pna_core_%.sdc $(CORE_SDC) \
                                  $(foreach corner,$(VIEW_CORNERS),$(CORE_VIEWS_DIR)/pna_core_$(corner).spef \
                                  $(SLICE_VIEWS)/pna_slice_$(corner).lib) flow/sdc.tcl flow/view_files.tcl
	@mkdir -p $(CORE)/logs; echo "top $* constraints"
	@$(CORE_ENV) SLICE_VIEWS=$(SLICE_VIEWS) FLOW_HOOK= MODE=$* $(STA) -threads 4 -exit flow/sdc.tcl > $(CORE)/logs/sdc_$*.log 2>&1 \
	  || { tail -20 $(CORE)/logs/sdc_$*.log; exit 1; }

# ============================================================================
# Checks of the views
# ============================================================================

check-views: check-abstract check-sdc

# The top's views are those of the top under check (TOP_LAYOUT).
TOP_VIEW_FILES = $(TOP_LAYOUT)/final.gds $(TOP_VIEWS)/pna_core.lef $(TOP_VIEWS)/pna_core.v \
                 $(foreach corner,$(VIEW_CORNERS),$(TOP_VIEWS)/pna_core_$(corner).lib) \
                 $(foreach corner,$(VIEW_CORNERS),$(TOP_VIEWS)/pna_core_$(corner).spef) \
                 $(foreach mode,$(VIEW_MODES),$(TOP_VIEWS)/pna_core_$(mode).sdc)

check-abstract: $(SLICE_VIEWS)/pna_slice.lef $(SLICE_VIEWS)/pna_slice.v $(SLICE)/final.def \
                $(TOP_VIEWS)/pna_core.lef $(TOP_VIEWS)/pna_core.v $(TOP_LAYOUT)/final.def
	$(call OWN_CHECK,abstract_slice,$(PYTHON) scripts/check_abstract.py pna_slice --lef $(SLICE_VIEWS)/pna_slice.lef \
	  --netlist $(SLICE_VIEWS)/pna_slice.v --layout $(SLICE)/final.def)
	$(call OWN_CHECK,abstract_core,$(PYTHON) scripts/check_abstract.py pna_core --lef $(TOP_VIEWS)/pna_core.lef \
	  --netlist $(TOP_VIEWS)/pna_core.v --layout $(TOP_LAYOUT)/final.def)

# Fourteen timer sessions a level, two at a time on two threads each.
SDC_CHECK := $(PYTHON) scripts/check_sdc.py --sta "$(STA)" --jobs 2 --threads 2 \
             --modes $(VIEW_MODES) --corners $(VIEW_CORNERS)

check-sdc: $(filter %.sdc %.spef %.lib %.v,$(SLICE_VIEW_FILES) $(TOP_VIEW_FILES))
	$(call OWN_CHECK,sdc_slice,$(SDC_CHECK) --top pna_slice --netlist $(SLICE_VIEWS)/pna_slice.v \
	  --original 'constraints/pna_slice_%s.sdc' --func-original $(SLICE_FUNC_SDC) \
	  --standalone '$(SLICE_VIEWS)/pna_slice_%s.sdc' --spef '$(SLICE_VIEWS)/pna_slice_%s.spef' \
	  --macros "$(SLICE_MACROS)" --work $(CHECKS)/sdc_slice)
	$(call OWN_CHECK,sdc_core,$(SDC_CHECK) --top pna_core --netlist $(TOP_VIEWS)/pna_core.v \
	  --original 'constraints/pna_core_%s.sdc' --func-original $(TOP_FUNC_SDC) \
	  --standalone '$(TOP_VIEWS)/pna_core_%s.sdc' --spef '$(TOP_VIEWS)/pna_core_%s.spef' \
	  --macros "$(CORE_MACROS)" --blocks '$(SLICE_VIEWS)/pna_slice_%s.lib' --work $(CHECKS)/sdc_core)

# -- Each check on its bad input, in CI ----------------------------------------

check-selftest: selftest-abstract selftest-sdc
check-selftest: selftest-lef-pins

selftest-abstract:
	@mkdir -p $(SELFTEST); echo "selftest abstract"
	@! $(PYTHON) scripts/check_abstract.py pna_core --lef $(BAD)/abstract_bad/pna_core.lef \
	  --netlist $(BAD)/abstract_bad/pna_core.v --layout $(BAD)/abstract_bad/layout.def > $(SELFTEST)/abstract.log 2>&1
	@grep -q "^signal pins .* FAIL$$" $(SELFTEST)/abstract.log
	@grep -q "^west edge pins .* 1 off the edge .* FAIL$$" $(SELFTEST)/abstract.log
	@grep -q "^signal pin layers .* FAIL$$" $(SELFTEST)/abstract.log
	@grep -q "^VSS shapes .* 5 on TopMetal2.* FAIL$$" $(SELFTEST)/abstract.log
	@grep -q "^OBS Metal4 .* not closed .* FAIL$$" $(SELFTEST)/abstract.log

# One written file sources the original, one moves a budget, and one names
# the slow library, which the fast corner cannot load.
selftest-sdc:
	@mkdir -p $(SELFTEST); echo "selftest sdc"
	@! $(PYTHON) scripts/check_sdc.py --sta "$(STA)" --threads 1 --jobs 1 --top pna_slice \
	  --netlist $(BAD)/sdc_bad/pna_slice.v --modes source budget --corners slow \
	  --original $(BAD)/sdc_bad/original.sdc --standalone '$(BAD)/sdc_bad/%s.sdc' \
	  --work $(SELFTEST)/sdc > $(SELFTEST)/sdc.log 2>&1
	@grep -q "^source .* file .* sources nothing .* FAIL$$" $(SELFTEST)/sdc.log
	@grep -q "^budget slow .* ports .* max gap .* 0.2000 .* FAIL$$" $(SELFTEST)/sdc.log
	@! $(PYTHON) scripts/check_sdc.py --sta "$(STA)" --threads 1 --jobs 1 --top pna_slice \
	  --netlist $(BAD)/sdc_bad/pna_slice.v --modes library --corners fast \
	  --original $(BAD)/sdc_bad/original.sdc --standalone '$(BAD)/sdc_bad/%s.sdc' \
	  --work $(SELFTEST)/sdc > $(SELFTEST)/sdc_library.log 2>&1
	@grep -q "cannot decide: library_standalone_fast: the timer exited" $(SELFTEST)/sdc_library.log

# One pin moved along the edge, one lost and one moved to another layer.
selftest-lef-pins:
	@mkdir -p $(SELFTEST); echo "selftest lef_pins"
	@! $(PYTHON) scripts/compare_lef_pins.py pna_slice $(BAD)/lef_pins_bad/before.lef $(BAD)/lef_pins_bad/after.lef \
	  > $(SELFTEST)/lef_pins.log 2>&1
	@grep -q "^  pin acc_valid missing$$" $(SELFTEST)/lef_pins.log
	@grep -q "^  pin acc_req changed: .* at (99.640, 70.860), now .* at (99.640, 71.700)$$" $(SELFTEST)/lef_pins.log
	@grep -q "^  pin evt_frame changed: .* on Metal3 .* on Metal5 " $(SELFTEST)/lef_pins.log
	@grep -q "^compare_lef_pins: FAIL, pna_slice: 3 differences$$" $(SELFTEST)/lef_pins.log
