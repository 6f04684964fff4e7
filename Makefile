# ----------------------------------------------------------------------------
# Makefile : build and check the Genesee-PNA core
# ----------------------------------------------------------------------------

include tools/tools.mk

BUILD := build

.PHONY: ci synth-slice synth-core place-slice timing-slice clean-slice clean-core

# ============================================================================
# CI
# ============================================================================

ci: synth-slice synth-core $(BUILD)/pna_slice/6_place_global.odb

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

$(BUILD)/pna_slice/rtl.f: $(SLICE_RTL) Makefile
	@mkdir -p $(@D)
	printf '%s\n' $(SLICE_RTL) > $@

$(BUILD)/pna_core/rtl.f: $(CORE_RTL) Makefile
	@mkdir -p $(@D)
	printf '%s\n' $(CORE_RTL) > $@

$(BUILD)/pna_slice/synth.v: $(BUILD)/pna_slice/rtl.f $(SLICE_SDC) tools/synth.tcl
	$(SYNTH_SLICE) pna_slice $< $(firstword $(SLICE_SDC)) $(@D) > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }
	@cat $(@D)/reports/synth_results.txt

$(BUILD)/pna_core/synth.v: $(BUILD)/pna_core/rtl.f $(CORE_SDC) tools/synth.tcl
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

# ============================================================================
# Cleaning
# ============================================================================

clean-slice:
	rm -rf $(SLICE)

clean-core:
	rm -rf $(BUILD)/pna_core
