# ----------------------------------------------------------------------------
# Makefile : build and check the Genesee-PNA core
# ----------------------------------------------------------------------------

include tools/tools.mk

BUILD := build

.PHONY: ci synth-slice synth-core place-slice timing-slice equiv-slice clean-slice clean-core FORCE

# ============================================================================
# CI
# ============================================================================

ci: synth-slice synth-core equiv-slice

# ============================================================================
# Synthesis
# ============================================================================

SLICE_RTL := $(sort $(wildcard rtl/pna_slice*.v)) \
             rtl/pna_sram_sp_512x32.v rtl/pna_sram_sp_512x64.v rtl/pna_clock_gate.v
CORE_RTL  := $(sort $(wildcard rtl/*.v))

SLICE_SDC := constraints/pna_slice_func.sdc constraints/pna_slice_common.sdc
CORE_SDC  := constraints/pna_core_func.sdc constraints/pna_core_common.sdc

synth-slice: $(BUILD)/pna_slice/synth.v
synth-core:  $(BUILD)/pna_core/synth.v

# A list file changes only when files are added or removed, so that an edit of
# this Makefile does not rebuild every level.
LIST_FILE = @mkdir -p $(@D); printf '%s\n' $(1) > $@.new; \
            cmp -s $@.new $@ || mv $@.new $@; rm -f $@.new

$(BUILD)/pna_slice/rtl.f: FORCE
	$(call LIST_FILE,$(SLICE_RTL))

$(BUILD)/pna_core/rtl.f: FORCE
	$(call LIST_FILE,$(CORE_RTL))

FORCE:

$(BUILD)/pna_slice/synth.v: $(BUILD)/pna_slice/rtl.f $(SLICE_RTL) $(SLICE_SDC) tools/synth.tcl
	$(SYNTH_SLICE) pna_slice $< $(firstword $(SLICE_SDC)) $(@D) > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }
	@cat $(@D)/reports/synth_results.txt

# The top reads the slice's slow timing view once the slice's layout has
# written it, so a new view synthesizes the top again.
$(BUILD)/pna_core/synth.v: $(BUILD)/pna_core/rtl.f $(CORE_RTL) $(CORE_SDC) tools/synth.tcl \
                           $(wildcard $(BUILD)/pna_slice/views/pna_slice_slow.lib)
	$(SYNTH_CORE) pna_core $< $(firstword $(CORE_SDC)) $(@D) > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }
	@cat $(@D)/reports/synth_results.txt

# ============================================================================
# Slice layout
# ============================================================================

SLICE     := $(BUILD)/pna_slice
SLICE_ENV := DESIGN=pna_slice STAGE_DIR=$(SLICE) NETLIST=$(SLICE)/synth.v FLOW_HOOK=$(PNR_HOOK)
SLICE_RUN  = @mkdir -p $(SLICE)/logs; echo "slice stage $(1)"; \
             $(SLICE_ENV) $(PNR) flow/$(1).tcl > $(SLICE)/logs/$(1).log 2>&1 \
             || { tail -20 $(SLICE)/logs/$(1).log; exit 1; }

SLICE_SETTINGS := flow/common.tcl $(wildcard flow/pna_slice/*) $(PNR_HOOK)

place-slice: timing-slice

timing-slice: $(SLICE)/8_place_detail.odb
	@$(SLICE_ENV) STAGE=8_place_detail $(PNR) flow/report_timing.tcl > $(SLICE)/logs/report_timing.log 2>&1 \
	  || { tail -20 $(SLICE)/logs/report_timing.log; exit 1; }
	@grep 'func slow' $(SLICE)/logs/report_timing.log

$(SLICE)/1_floorplan.odb: $(SLICE)/synth.v flow/floorplan.tcl $(SLICE_SETTINGS)
	$(call SLICE_RUN,floorplan)
	@grep -A6 '^cell area' $(SLICE)/logs/floorplan.log

$(SLICE)/2_macros.odb: $(SLICE)/1_floorplan.odb flow/macros.tcl
	$(call SLICE_RUN,macros)

$(SLICE)/3_pins.odb: $(SLICE)/2_macros.odb flow/pins.tcl
	$(call SLICE_RUN,pins)

$(SLICE)/4_scan.odb: $(SLICE)/3_pins.odb flow/scan_swap.tcl
	$(call SLICE_RUN,scan_swap)

$(SLICE)/5_grid.odb: $(SLICE)/4_scan.odb flow/grid.tcl
	$(call SLICE_RUN,grid)

$(SLICE)/6_place_global.odb: $(SLICE)/5_grid.odb flow/place_global.tcl flow/scan_stitch.tcl
	$(call SLICE_RUN,place_global)

$(SLICE)/7_repair.odb: $(SLICE)/6_place_global.odb flow/repair.tcl
	$(call SLICE_RUN,repair)

$(SLICE)/8_place_detail.odb: $(SLICE)/7_repair.odb flow/place_detail.tcl
	$(call SLICE_RUN,place_detail)

# -- Clock tree and routing ----------------------------------------------------

$(SLICE)/9_clock_tree.odb: $(SLICE)/8_place_detail.odb flow/clock_tree.tcl
	$(call SLICE_RUN,clock_tree)
	@cat $(SLICE)/reports/sram_clocks.txt

$(SLICE)/10_repair_timing.odb: $(SLICE)/9_clock_tree.odb flow/repair_timing.tcl
	$(call SLICE_RUN,repair_timing)
	@grep -E '^(slow|fast): setup' $(SLICE)/logs/repair_timing.log

$(SLICE)/11_route_global.odb: $(SLICE)/10_repair_timing.odb flow/route_global.tcl
	$(call SLICE_RUN,route_global)
	@grep -E 'GRT-0096|^Total |^repaired' $(SLICE)/logs/route_global.log

$(SLICE)/12_route_detail.odb: $(SLICE)/11_route_global.odb flow/route_detail.tcl
	$(call SLICE_RUN,route_detail)
	@grep '^router violations' $(SLICE)/logs/route_detail.log

$(SLICE)/13_antennas.odb: $(SLICE)/12_route_detail.odb flow/antennas.tcl
	$(call SLICE_RUN,antennas)
	@grep '^antenna violations' $(SLICE)/logs/antennas.log

$(SLICE)/14_fill.odb: $(SLICE)/13_antennas.odb flow/fill.tcl
	$(call SLICE_RUN,fill)

# -- Final design and hand-off views -------------------------------------------

# SLICE_FINAL_FROM names an ECO stage that the final design is taken from.
SLICE_FINAL_FROM ?= 14_fill
SLICE_VIEWS      := $(SLICE)/views

$(SLICE)/final.odb: $(SLICE)/$(SLICE_FINAL_FROM).odb flow/final.tcl
	@mkdir -p $(SLICE)/logs; echo "slice stage final"
	@$(SLICE_ENV) FINAL_FROM=$(SLICE_FINAL_FROM) $(PNR) flow/final.tcl > $(SLICE)/logs/final.log 2>&1 \
	  || { tail -20 $(SLICE)/logs/final.log; exit 1; }
	@cat $(SLICE)/reports/final_summary.txt

$(SLICE)/final.def $(SLICE_VIEWS)/pna_slice.spef: $(SLICE)/final.odb

# Each timing view is written in a session that loads its corner alone, so
# that no corner's delays leak into another's view.
$(SLICE_VIEWS)/pna_slice_%.lib: $(SLICE)/final.odb flow/views.tcl
	@echo "slice views, $* corner"
	@$(SLICE_ENV) CORNER=$* $(PNR) flow/views.tcl > $(SLICE)/logs/views_$*.log 2>&1 \
	  || { tail -20 $(SLICE)/logs/views_$*.log; exit 1; }

$(SLICE_VIEWS)/pna_slice.lef: $(SLICE_VIEWS)/pna_slice_slow.lib

$(SLICE)/final.gds: $(SLICE)/final.def flow/gds.py
	@echo "slice GDS"
	@$(LAYOUT_MERGE) -rd design=$< -rd out=$@ -rd macros="$(SLICE_MACROS)" \
	  > $(SLICE)/logs/gds.log 2>&1 || { tail -20 $(SLICE)/logs/gds.log; exit 1; }

$(SLICE)/pna_slice.png: $(SLICE)/final.def flow/picture.tcl
	@$(SLICE_ENV) FLOW_HOOK= $(PICTURE) flow/picture.tcl > $(SLICE)/logs/picture.log 2>&1 \
	  || { tail -20 $(SLICE)/logs/picture.log; exit 1; }

SLICE_MACROS   := RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
SLICE_HANDOFF  := $(SLICE)/final.gds $(SLICE_VIEWS)/pna_slice.lef \
                  $(foreach corner,slow typ fast,$(SLICE_VIEWS)/pna_slice_$(corner).lib) \
                  $(SLICE)/pna_slice.png

.PHONY: route-slice slice eco-slice

route-slice: $(SLICE)/14_fill.odb

slice: $(SLICE_HANDOFF)

# An ECO round on the routed slice, for the last violations only. The final
# design and the views are then made again from it. SIGNOFF_DIR may name a
# sign-off run on the same final design, whose parasitics the round reads.
$(SLICE)/15_eco.odb: $(SLICE)/final.odb flow/eco.tcl
	$(call SLICE_RUN,eco)

eco-slice: $(SLICE)/15_eco.odb
	$(MAKE) slice SLICE_FINAL_FROM=15_eco

# The last netlist of the CI flow against the RTL.
equiv-slice: $(SLICE)/6_place_global.odb
	@echo "slice equivalence, global placement against RTL"
	@$(EQUIV) pna_slice $(SLICE)/rtl.f $(SLICE)/6_place_global.v $(SLICE)/synth_stages $(SLICE)/equiv \
	  > $(SLICE)/logs/equiv.log 2>&1 || { tail -5 $(SLICE)/logs/equiv.log; exit 1; }
	@tail -1 $(SLICE)/logs/equiv.log | cut -c1-160

# ============================================================================
# Cleaning
# ============================================================================

clean-slice:
	rm -rf $(SLICE)

clean-core:
	rm -rf $(BUILD)/pna_core

# ============================================================================
# Top level layout
# ============================================================================

# The top places the hardened slice by its abstract and timing views.
CORE        := $(BUILD)/pna_core
CORE_VIEWS  := $(SLICE_VIEWS)/pna_slice.lef $(SLICE_VIEWS)/pna_slice_slow.lib $(SLICE_VIEWS)/pna_slice_fast.lib
CORE_HOOK   := tools/hooks/top_checks.tcl
CORE_ENV    := DESIGN=pna_core STAGE_DIR=$(CORE) NETLIST=$(CORE)/synth.v FLOW_HOOK=$(CORE_HOOK) \
               PNR_HOOK=$(PNR_HOOK) SLICE_VIEWS=$(SLICE_VIEWS)
CORE_RUN    = @mkdir -p $(CORE)/logs; echo "top stage $(notdir $(basename $(1)))"; \
              $(CORE_ENV) $(PNR) $(1) > $(CORE)/logs/$(notdir $(basename $(1))).log 2>&1 \
              || { tail -20 $(CORE)/logs/$(notdir $(basename $(1))).log; exit 1; }

CORE_SETTINGS := flow/common.tcl flow/pna_core/settings.tcl flow/pna_core/top.tcl \
                 flow/pna_core/flow.sdc $(CORE_SDC) $(PNR_HOOK) $(CORE_HOOK)

.PHONY: place-core timing-core utilization-core

place-core: timing-core utilization-core

timing-core: $(CORE)/8_place_detail.odb flow/pna_core/report_timing.tcl
	@$(CORE_ENV) STAGE=8_place_detail $(PNR) flow/pna_core/report_timing.tcl > $(CORE)/logs/report_timing.log 2>&1 \
	  || { tail -20 $(CORE)/logs/report_timing.log; exit 1; }
	@grep 'func slow' $(CORE)/logs/report_timing.log

utilization-core: $(CORE)/8_place_detail.odb flow/pna_core/utilization.tcl
	@$(CORE_ENV) STAGE=8_place_detail $(PNR) flow/pna_core/utilization.tcl > $(CORE)/logs/utilization.log 2>&1 \
	  || { tail -20 $(CORE)/logs/utilization.log; exit 1; }
	@cat $(CORE)/reports/utilization.txt

$(CORE)/1_floorplan.odb: $(CORE)/synth.v $(CORE_VIEWS) flow/pna_core/floorplan.tcl $(CORE_SETTINGS)
	$(call CORE_RUN,flow/pna_core/floorplan.tcl)
	@cat $(CORE)/reports/floorplan.txt

$(CORE)/2_macros.odb: $(CORE)/1_floorplan.odb flow/pna_core/macros.tcl
	$(call CORE_RUN,flow/pna_core/macros.tcl)

$(CORE)/3_pins.odb: $(CORE)/2_macros.odb flow/pna_core/pins.tcl
	$(call CORE_RUN,flow/pna_core/pins.tcl)

$(CORE)/4_scan.odb: $(CORE)/3_pins.odb flow/pna_core/scan_swap.tcl
	$(call CORE_RUN,flow/pna_core/scan_swap.tcl)

$(CORE)/5_grid.odb: $(CORE)/4_scan.odb flow/pna_core/power_grid.tcl
	$(call CORE_RUN,flow/pna_core/power_grid.tcl)
	@cat $(CORE)/reports/power_sources.txt

$(CORE)/6_place_global.odb: $(CORE)/5_grid.odb flow/pna_core/place_global.tcl flow/pna_core/scan_chains.tcl
	$(call CORE_RUN,flow/pna_core/place_global.tcl)

$(CORE)/7_repair.odb: $(CORE)/6_place_global.odb flow/pna_core/repair.tcl
	$(call CORE_RUN,flow/pna_core/repair.tcl)

$(CORE)/8_place_detail.odb: $(CORE)/7_repair.odb flow/pna_core/place_detail.tcl
	$(call CORE_RUN,flow/pna_core/place_detail.tcl)

$(CORE)/9_clock_tree.odb: $(CORE)/8_place_detail.odb flow/pna_core/clock_tree.tcl
	$(call CORE_RUN,flow/pna_core/clock_tree.tcl)
	@cat $(CORE)/reports/sram_clocks.txt $(CORE)/reports/clock_balance.txt

$(CORE)/10_repair_timing.odb: $(CORE)/9_clock_tree.odb flow/pna_core/repair_timing.tcl
	$(call CORE_RUN,flow/pna_core/repair_timing.tcl)

$(CORE)/11_route_global.odb: $(CORE)/10_repair_timing.odb flow/pna_core/route_global.tcl
	$(call CORE_RUN,flow/pna_core/route_global.tcl)

$(CORE)/12_route_detail.odb: $(CORE)/11_route_global.odb flow/pna_core/route_detail.tcl
	$(call CORE_RUN,flow/pna_core/route_detail.tcl)

$(CORE)/13_antennas.odb: $(CORE)/12_route_detail.odb flow/pna_core/antennas.tcl
	$(call CORE_RUN,flow/pna_core/antennas.tcl)

$(CORE)/14_fill.odb: $(CORE)/13_antennas.odb flow/pna_core/fill.tcl
	$(call CORE_RUN,flow/pna_core/fill.tcl)

$(CORE)/final.odb: $(CORE)/14_fill.odb flow/pna_core/final.tcl
	$(call CORE_RUN,flow/pna_core/final.tcl)
	@cat $(CORE)/reports/final_summary.txt

# -- Top GDS, picture and hand-off ---------------------------------------------

CORE_MACROS := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
SLICE_GDS   ?= $(SLICE)/final.gds

# The final stage writes final.def beside final.odb.
$(CORE)/final.gds: $(CORE)/final.odb $(SLICE_GDS) $(SLICE_VIEWS)/pna_slice.lef flow/pna_core/gds.py
	@echo "top GDS"
	@klayout -zz -r flow/pna_core/gds.py -rd design=$(CORE)/final.def -rd out=$@ -rd macros="$(CORE_MACROS)" \
	  -rd block_lef=$(SLICE_VIEWS)/pna_slice.lef -rd block_gds=$(SLICE_GDS) \
	  > $(CORE)/logs/gds.log 2>&1 || { tail -20 $(CORE)/logs/gds.log; exit 1; }
	@tail -1 $(CORE)/logs/gds.log

$(CORE)/pna_core.png: $(CORE)/final.odb flow/pna_core/picture.tcl
	@$(CORE_ENV) FLOW_HOOK= $(PICTURE) flow/pna_core/picture.tcl > $(CORE)/logs/picture.log 2>&1 \
	  || { tail -20 $(CORE)/logs/picture.log; exit 1; }

.PHONY: route-core core

route-core: $(CORE)/14_fill.odb

core: $(CORE)/final.gds $(CORE)/pna_core.png
