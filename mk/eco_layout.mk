# ----------------------------------------------------------------------------
# eco_layout.mk : ECO 1 on the released top, in metal only
# ----------------------------------------------------------------------------

.PHONY: eco1 eco1-synth signoff-eco1

ECO1       := $(BUILD)/pna_core_eco1
ECO1_SRC   := $(BUILD)/eco1/src
ECO1_VIEWS := $(ECO1)/views

# The ECO's stages run on the released top with the slices by their hand-off
# views, as the sign-off times them.
ECO1_ENV   := DESIGN=pna_core STAGE_DIR=$(ECO1) NETLIST=$(ECO1)/synth.v FLOW_HOOK=$(CORE_HOOK) \
              PNR_HOOK=$(PNR_HOOK) SLICE_VIEWS=$(SLICE_VIEWS) BASE_DIR=$(CORE)
ECO1_RUN    = @mkdir -p $(ECO1)/logs; echo "ECO 1 stage $(notdir $(basename $(1)))"; \
              $(ECO1_ENV) $(PNR) $(1) > $(ECO1)/logs/$(notdir $(basename $(1))).log 2>&1 \
              || { tail -20 $(ECO1)/logs/$(notdir $(basename $(1))).log; exit 1; }

# ============================================================================
# Netlist of the patched RTL
# ============================================================================

# The sign-off compares the ECO's layout with this netlist, which the layout
# never reads: the change itself is drawn by hand from spare cells.
ECO1_RTL := $(patsubst rtl/%,$(ECO1_SRC)/rtl/%,$(CORE_RTL))

$(ECO1)/rtl.f: FORCE
	$(call LIST_FILE,$(ECO1_RTL))

eco1-synth: $(ECO1)/synth.v

$(ECO1)/synth.v: $(ECO1)/rtl.f $(BUILD)/eco1/rtl.sha256 $(CORE_SDC) tools/synth.tcl \
                 $(wildcard $(SLICE_FLOW_VIEWS)/pna_slice_slow.lib)
	$(SYNTH_CORE) pna_core $< $(firstword $(CORE_SDC)) $(@D) > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }
	@cat $(@D)/reports/synth_results.txt

# ============================================================================
# Layout
# ============================================================================

# The ECO starts from release 1.1's filled database and takes the fill
# stage's name, so that the top's own final stage makes its final design,
# netlist and extraction.
$(ECO1)/14_fill.odb: $(CORE)/14_fill.odb $(SLICE_VIEWS)/pna_slice_slow.lib $(SLICE_VIEWS)/pna_slice_fast.lib \
                     flow/pna_core/eco1.tcl $(CORE_SETTINGS)
	$(call ECO1_RUN,flow/pna_core/eco1.tcl)
	@sed -n '/^spares used/,/^$$/p' $(ECO1)/reports/eco1_changes.txt | head -3

$(ECO1)/final.odb: $(ECO1)/14_fill.odb flow/pna_core/final.tcl flow/spare_cells.tcl
	$(call ECO1_RUN,flow/pna_core/final.tcl)
	@cat $(ECO1)/reports/final_summary.txt

$(ECO1)/final.def $(ECO1_VIEWS)/pna_core.v $(ECO1_VIEWS)/pna_core.spef $(ECO1_VIEWS)/pna_core_spares.csv: $(ECO1)/final.odb ;

$(ECO1)/final.gds: $(ECO1)/final.odb $(SLICE_GDS) $(SLICE_VIEWS)/pna_slice.lef flow/pna_core/gds.py
	@echo "ECO 1 GDS"
	@klayout -zz -r flow/pna_core/gds.py -rd design=$(ECO1)/final.def -rd out=$@ -rd macros="$(CORE_MACROS)" \
	  -rd block_lef=$(SLICE_VIEWS)/pna_slice.lef -rd block_gds=$(SLICE_GDS) \
	  > $(ECO1)/logs/gds.log 2>&1 || { tail -20 $(ECO1)/logs/gds.log; exit 1; }
	@tail -1 $(ECO1)/logs/gds.log

$(ECO1)/pna_core.png: $(ECO1)/final.odb flow/pna_core/picture.tcl
	@$(ECO1_ENV) FLOW_HOOK= $(PICTURE) flow/pna_core/picture.tcl > $(ECO1)/logs/picture.log 2>&1 \
	  || { tail -20 $(ECO1)/logs/picture.log; exit 1; }

# ============================================================================
# Hand-off views of the released top
# ============================================================================

ECO1_VIEW_FILES := $(ECO1)/final.gds $(ECO1_VIEWS)/pna_core.lef $(ECO1_VIEWS)/pna_core.v \
                   $(foreach corner,$(VIEW_CORNERS),$(ECO1_VIEWS)/pna_core_$(corner).lib) \
                   $(foreach corner,$(VIEW_CORNERS),$(ECO1_VIEWS)/pna_core_$(corner).spef) \
                   $(foreach mode,$(VIEW_MODES),$(ECO1_VIEWS)/pna_core_$(mode).sdc)

$(ECO1_VIEWS)/pna_core_nominal.spef: $(ECO1)/final.def $(SLICE_VIEWS)/pna_slice.lef flow/extract.tcl
	@mkdir -p $(ECO1)/logs; echo "ECO 1 extraction"
	@$(ECO1_ENV) FLOW_HOOK= $(EXTRACT) flow/extract.tcl > $(ECO1)/logs/extract.log 2>&1 \
	  || { tail -20 $(ECO1)/logs/extract.log; exit 1; }

$(ECO1_VIEWS)/pna_core_%.spef: $(ECO1_VIEWS)/pna_core_nominal.spef flow/corner_spef.tcl
	@tclsh flow/corner_spef.tcl $< $* $@

$(ECO1_VIEWS)/pna_core_%.lib: $(ECO1)/final.odb $(ECO1_VIEWS)/pna_core_%.spef $(SLICE_VIEWS)/pna_slice_%.lib \
                              flow/pna_core/views.tcl flow/view_files.tcl $(VIEW_HOOK)
	@mkdir -p $(ECO1)/logs; echo "ECO 1 views, $* corner"
	@$(ECO1_ENV) FLOW_HOOK=$(VIEW_HOOK) CORNER=$* $(PNR) flow/pna_core/views.tcl > $(ECO1)/logs/views_$*.log 2>&1 \
	  || { tail -20 $(ECO1)/logs/views_$*.log; exit 1; }

$(ECO1_VIEWS)/pna_core.lef: $(ECO1_VIEWS)/pna_core_slow.lib ;

$(ECO1_VIEWS)/pna_core_%.sdc: $(ECO1_VIEWS)/pna_core.v constraints/pna_core_%.sdc constraints/pna_core_common.sdc \
                              $(foreach corner,$(VIEW_CORNERS),$(ECO1_VIEWS)/pna_core_$(corner).spef \
                              $(SLICE_VIEWS)/pna_slice_$(corner).lib) flow/sdc.tcl flow/view_files.tcl
	@mkdir -p $(ECO1)/logs; echo "ECO 1 $* constraints"
	@$(ECO1_ENV) FLOW_HOOK= MODE=$* $(STA) -threads 4 -exit flow/sdc.tcl > $(ECO1)/logs/sdc_$*.log 2>&1 \
	  || { tail -20 $(ECO1)/logs/sdc_$*.log; exit 1; }

eco1: $(ECO1)/synth.v $(ECO1_VIEW_FILES) $(ECO1)/pna_core.png
	@missing=0; for file in $(ECO1_VIEW_FILES); do \
	  test -s $$file || { echo "$$file: missing or empty"; missing=$$((missing + 1)); }; \
	done; \
	if [ $$missing -gt 0 ]; then echo "eco1: $$missing files missing or empty"; exit 1; fi; \
	echo "eco1: all $(words $(ECO1_VIEW_FILES)) files present"

# ============================================================================
# Sign-off
# ============================================================================

signoff-eco1:
	$(call SIGNOFF_RUN,signoff/pna_core_eco1.toml,$(RESULTS)/pna_core_eco1,$(SIGNOFF_FLAGS),$(WHOLE_VERDICTS))

# The kit's extra rules on the released top's GDS, in a run of its own,
# with the deck's parts side by side.
.PHONY: signoff-extra-drc
signoff-extra-drc:
	$(call SIGNOFF_RUN,signoff/pna_core_extra_drc.toml,$(RESULTS)/pna_core_extra_drc,--only drc -j 6,$(PARTIAL_VERDICTS))
