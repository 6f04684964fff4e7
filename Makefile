# ----------------------------------------------------------------------------
# Makefile : build and check the Genesee-PNA core
# ----------------------------------------------------------------------------

include tools/tools.mk

BUILD   := build

# -- Speed grade ---------------------------------------------------------------

# GRADE=135 builds and judges the 135 MHz part, whose core clock in func is
# 7.407 ns, in folders and sign-off runs of its own. Both grades' tops
# implement the released function, the RTL as ECO 1 and ECO 2 patch it.
GRADE ?=
ifeq ($(GRADE),)
GRADE_SUFFIX :=
else ifeq ($(GRADE),135)
GRADE_SUFFIX := _135
else
$(error GRADE must be empty, for the 117.5 MHz part, or 135)
endif
export GRADE

SLICE_RUN := pna_slice$(GRADE_SUFFIX)
CORE_RUN  := pna_core$(GRADE_SUFFIX)
SLICE     := $(BUILD)/$(SLICE_RUN)
CORE      := $(BUILD)/$(CORE_RUN)

# Slice views that the top's synthesis and layout read, the hand-off views
SLICE_FLOW_VIEWS := $(SLICE)/views
CHECKS  := $(BUILD)/checks$(GRADE_SUFFIX)
RESULTS := $(BUILD)/signoff

.DEFAULT_GOAL := ci

.PHONY: ci ci-bench-slice ci-bench-core ci-layout ci-early-slice ci-early-core \
        model bench bench-fourstate synth-slice synth-core place-slice timing-slice equiv-slice \
        signoff signoff-runs signoff-slice signoff-core clean-slice clean-core FORCE

# ============================================================================
# Sign-off runs
# ============================================================================

# usage: $(call SIGNOFF_RUN,CONFIG,OUT,OPTIONS,VERDICTS)
# The run fails make on a non-zero exit, and on a verdict line that is
# missing or not one of VERDICTS (a case pattern).
SIGNOFF_RUN = @mkdir -p $(dir $(2)); echo "sign-off $(notdir $(basename $(1))) $(3)"; \
  $(WHOLE_LOCK) signoff run $(1) --out $(2) $(3) > $(2).log 2>&1; status=$$?; \
  grep -E '^(PASS|FAIL|ERROR|N/A) |^ +(fail|error) ' $(2).log | cut -c1-160; \
  verdict=$$(grep '^SIGNOFF ' $(2).log | tail -1); \
  echo "$${verdict:-no verdict, see $(2).log}"; \
  case "$$verdict" in $(4)) exit $$status ;; *) exit 1 ;; esac

# Whole runs, release runs included, take this lock, so that only one runs
# at a time while other lanes of make go on beside it.
WHOLE_LOCK_TARGETS := signoff-slice signoff-core signoff-release signoff-release-135
$(WHOLE_LOCK_TARGETS): WHOLE_LOCK = flock $(RESULTS)/whole_run.lock

COMMA            := ,
PARTIAL_VERDICTS := 'SIGNOFF PARTIAL '*|'SIGNOFF PASS '*
WHOLE_VERDICTS   := 'SIGNOFF PASS '*|'SIGNOFF OPEN '*

# ============================================================================
# CI
# ============================================================================

# The two bench runs take most of CI's time, so they run beside the layout
# lane, which keeps to one step at a time.
ci:
	@$(MAKE) --no-print-directory -j 3 ci-bench-slice ci-bench-core ci-layout

ci-layout: tools synth-slice synth-core ci-early-core place-global-slice check-floorplan \
           ci-early-slice equiv-slice probe-late-write probe-fill-window check-selftest ci-grade-135

.NOTPARALLEL: ci-layout

CI_CHECKS := lock,design,bench,mutants,coverage

ci-bench-slice:
	$(call SIGNOFF_RUN,signoff/pna_slice.toml,$(RESULTS)/ci_pna_slice,--only $(CI_CHECKS) -j 3,$(PARTIAL_VERDICTS))

ci-bench-core: eco2-sources
	$(call SIGNOFF_RUN,signoff/pna_core.toml,$(RESULTS)/ci_pna_core,--only $(CI_CHECKS) -j 3,$(PARTIAL_VERDICTS))

ci-early-slice: $(SLICE)/6_place_global.odb
	$(call SIGNOFF_RUN,signoff/pna_slice.toml,$(RESULTS)/ci_pna_slice.early,--early $(SLICE)/6_place_global.def,$(PARTIAL_VERDICTS))

ci-early-core: $(CORE)/synth.v
	$(call SIGNOFF_RUN,signoff/pna_core.toml,$(RESULTS)/ci_pna_core.early,--early $(CORE)/synth.v,$(PARTIAL_VERDICTS))

# The 135 MHz grade shares the RTL and the benches, which run at its clock in
# the whole sign-off runs. CI checks its configurations and descriptions, and
# takes both levels through synthesis and the slice through global placement
# with the early runs, the floorplan check and the equivalence proof.
.PHONY: ci-grade-135 ci-configs-135 ci-early-slice-135 ci-early-core-135

ci-grade-135: ci-configs-135
	@$(MAKE) --no-print-directory GRADE=135 synth-slice synth-core ci-early-core-135 place-global-slice \
	  check-floorplan ci-early-slice-135 equiv-slice

ci-configs-135: eco2-sources
	$(call SIGNOFF_RUN,signoff/pna_slice_135.toml,$(RESULTS)/ci_pna_slice_135,--only lock$(COMMA)design,$(PARTIAL_VERDICTS))
	$(call SIGNOFF_RUN,signoff/pna_core_135.toml,$(RESULTS)/ci_pna_core_135,--only lock$(COMMA)design,$(PARTIAL_VERDICTS))

ci-early-slice-135: $(SLICE)/6_place_global.odb
	$(call SIGNOFF_RUN,signoff/pna_slice_135.toml,$(RESULTS)/ci_pna_slice_135.early,--early $(SLICE)/6_place_global.def,$(PARTIAL_VERDICTS))

ci-early-core-135: $(CORE)/synth.v
	$(call SIGNOFF_RUN,signoff/pna_core_135.toml,$(RESULTS)/ci_pna_core_135.early,--early $(CORE)/synth.v,$(PARTIAL_VERDICTS))

# ============================================================================
# Verification
# ============================================================================

model:
	$(PYTHON) model/gen_cases.py

bench:
	BUILD=$(BUILD)/tb tb/run.sh verilator

bench-fourstate:
	BUILD=$(BUILD)/tb $(BENCH_FOURSTATE)

# ============================================================================
# Synthesis
# ============================================================================

SLICE_RTL := $(sort $(wildcard rtl/pna_slice*.v)) \
             rtl/pna_sram_sp_512x32.v rtl/pna_sram_sp_512x64.v rtl/pna_clock_gate.v
CORE_RTL  := $(sort $(wildcard rtl/*.v))

SLICE_SDC := constraints/pna_slice_func$(GRADE_SUFFIX).sdc constraints/pna_slice_common.sdc
CORE_SDC  := constraints/pna_core_func$(GRADE_SUFFIX).sdc constraints/pna_core_common.sdc

synth-slice: $(SLICE)/synth.v
synth-core:  $(CORE)/synth.v

# A list file changes only when files are added or removed, so that an edit of
# this Makefile does not rebuild every level.
# The list is written under a name of its own for each shell, since two
# lanes of make may write the same list at once.
LIST_FILE = @mkdir -p $(@D); new=$@.$$$$.new; printf '%s\n' $(1) > $$new; \
            cmp -s $$new $@ || mv $$new $@; rm -f $$new

$(SLICE)/rtl.f: FORCE
	$(call LIST_FILE,$(SLICE_RTL))

# The top is synthesized from the copy of the RTL that ECO 1 and ECO 2
# patch, which mk/eco.mk makes in build/eco2/src, and whose RTL digest
# stands for its files.
CORE_SOURCES    := $(patsubst rtl/%,$(BUILD)/eco2/src/rtl/%,$(CORE_RTL))
CORE_SOURCE_DEP := $(BUILD)/eco2/rtl.sha256

$(CORE)/rtl.f: FORCE
	$(call LIST_FILE,$(CORE_SOURCES))

FORCE:

$(SLICE)/synth.v: $(SLICE)/rtl.f $(SLICE_RTL) $(SLICE_SDC) tools/synth.tcl
	$(SYNTH_SLICE) pna_slice $< $(firstword $(SLICE_SDC)) $(@D) > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }
	@cat $(@D)/reports/synth_results.txt

# The top reads the slice's slow timing view once the slice's layout has
# written it, so a new view synthesizes the top again.
$(CORE)/synth.v: $(CORE)/rtl.f $(CORE_SOURCE_DEP) $(CORE_SDC) tools/synth.tcl \
                 $(wildcard $(SLICE_FLOW_VIEWS)/pna_slice_slow.lib)
	BLOCK_VIEWS=$(SLICE_FLOW_VIEWS) $(SYNTH_CORE) pna_core $< $(firstword $(CORE_SDC)) $(@D) > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }
	@cat $(@D)/reports/synth_results.txt

# ============================================================================
# Slice layout
# ============================================================================

SLICE_ENV := DESIGN=pna_slice STAGE_DIR=$(SLICE) NETLIST=$(SLICE)/synth.v FLOW_HOOK=$(PNR_HOOK)
SLICE_STAGE = @mkdir -p $(SLICE)/logs; echo "slice stage $(1)"; \
              $(SLICE_ENV) $(PNR) flow/$(1).tcl > $(SLICE)/logs/$(1).log 2>&1 \
              || { tail -20 $(SLICE)/logs/$(1).log; exit 1; }

SLICE_SETTINGS := flow/common.tcl $(wildcard flow/pna_slice/*) $(PNR_HOOK)

.PHONY: place-global-slice
place-global-slice: $(SLICE)/6_place_global.odb

place-slice: timing-slice

timing-slice: $(SLICE)/8_place_detail.odb
	@$(SLICE_ENV) STAGE=8_place_detail $(PNR) flow/report_timing.tcl > $(SLICE)/logs/report_timing.log 2>&1 \
	  || { tail -20 $(SLICE)/logs/report_timing.log; exit 1; }
	@grep 'func slow' $(SLICE)/logs/report_timing.log

$(SLICE)/1_floorplan.odb: $(SLICE)/synth.v flow/floorplan.tcl $(SLICE_SETTINGS)
	$(call SLICE_STAGE,floorplan)
	@grep -A6 '^cell area' $(SLICE)/logs/floorplan.log

$(SLICE)/2_macros.odb: $(SLICE)/1_floorplan.odb flow/macros.tcl
	$(call SLICE_STAGE,macros)

$(SLICE)/3_pins.odb: $(SLICE)/2_macros.odb flow/pins.tcl
	$(call SLICE_STAGE,pins)

$(SLICE)/4_scan.odb: $(SLICE)/3_pins.odb flow/scan_swap.tcl
	$(call SLICE_STAGE,scan_swap)

$(SLICE)/5_grid.odb: $(SLICE)/4_scan.odb flow/grid.tcl
	$(call SLICE_STAGE,grid)

$(SLICE)/6_place_global.odb: $(SLICE)/5_grid.odb flow/place_global.tcl flow/scan_stitch.tcl
	$(call SLICE_STAGE,place_global)

$(SLICE)/6_spares.odb: $(SLICE)/6_place_global.odb flow/spares.tcl flow/spare_cells.tcl
	$(call SLICE_STAGE,spares)

$(SLICE)/7_repair.odb: $(SLICE)/6_spares.odb flow/repair.tcl flow/constant_nets.tcl
	$(call SLICE_STAGE,repair)

$(SLICE)/8_place_detail.odb: $(SLICE)/7_repair.odb flow/place_detail.tcl
	$(call SLICE_STAGE,place_detail)

# -- Clock tree and routing ----------------------------------------------------

$(SLICE)/9_clock_tree.odb: $(SLICE)/8_place_detail.odb flow/clock_tree.tcl flow/spare_cells.tcl
	$(call SLICE_STAGE,clock_tree)
	@cat $(SLICE)/reports/sram_clocks.txt

$(SLICE)/10_repair_timing.odb: $(SLICE)/9_clock_tree.odb flow/repair_timing.tcl
	$(call SLICE_STAGE,repair_timing)
	@grep -E '^(slow|fast): setup' $(SLICE)/logs/repair_timing.log

$(SLICE)/11_route_global.odb: $(SLICE)/10_repair_timing.odb flow/route_global.tcl
	$(call SLICE_STAGE,route_global)
	@grep -E 'GRT-0096|^Total |^repaired' $(SLICE)/logs/route_global.log

$(SLICE)/12_route_detail.odb: $(SLICE)/11_route_global.odb flow/route_detail.tcl
	$(call SLICE_STAGE,route_detail)
	@grep '^router violations' $(SLICE)/logs/route_detail.log

$(SLICE)/13_antennas.odb: $(SLICE)/12_route_detail.odb flow/antennas.tcl
	$(call SLICE_STAGE,antennas)
	@grep '^antenna violations' $(SLICE)/logs/antennas.log

$(SLICE)/14_fill.odb: $(SLICE)/13_antennas.odb flow/fill.tcl
	$(call SLICE_STAGE,fill)

# -- Final design and hand-off views -------------------------------------------

# SLICE_FINAL_FROM names an ECO stage that the final design is taken from.
SLICE_FINAL_FROM ?= 14_fill
SLICE_VIEWS      := $(SLICE)/views

$(SLICE)/final.odb: $(SLICE)/$(SLICE_FINAL_FROM).odb flow/final.tcl flow/spare_cells.tcl
	@mkdir -p $(SLICE)/logs; echo "slice stage final"
	@$(SLICE_ENV) FINAL_FROM=$(SLICE_FINAL_FROM) $(PNR) flow/final.tcl > $(SLICE)/logs/final.log 2>&1 \
	  || { tail -20 $(SLICE)/logs/final.log; exit 1; }
	@cat $(SLICE)/reports/final_summary.txt

# The final stage also writes the netlist, SDC and parasitics of the views.
# Files that a stage writes beside its target get an empty recipe, so that
# make reads their times again once the stage has run and remakes what
# reads them.
SLICE_NETLIST_VIEWS := $(addprefix $(SLICE_VIEWS)/pna_slice.,v sdc spef) $(SLICE_VIEWS)/pna_slice_spares.csv

$(SLICE)/final.def $(SLICE_NETLIST_VIEWS): $(SLICE)/final.odb ;

# Each timing view is written in a session that loads its corner alone, so
# that no corner's delays leak into another's view.
$(SLICE_VIEWS)/pna_slice_%.lib: $(SLICE)/final.odb flow/views.tcl
	@echo "slice views, $* corner"
	@$(SLICE_ENV) CORNER=$* $(PNR) flow/views.tcl > $(SLICE)/logs/views_$*.log 2>&1 \
	  || { tail -20 $(SLICE)/logs/views_$*.log; exit 1; }

$(SLICE_VIEWS)/pna_slice.lef: $(SLICE_VIEWS)/pna_slice_slow.lib ;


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
	$(call SLICE_STAGE,eco)

eco-slice: $(SLICE)/15_eco.odb
	$(MAKE) slice SLICE_FINAL_FROM=15_eco

# The last netlist of the CI flow against the RTL.
equiv-slice: $(SLICE)/6_place_global.odb
	@echo "slice equivalence, global placement against RTL"
	@$(EQUIV) pna_slice $(SLICE)/rtl.f $(SLICE)/6_place_global.v $(SLICE)/synth_stages $(SLICE)/equiv \
	  > $(SLICE)/logs/equiv.log 2>&1 || { tail -5 $(SLICE)/logs/equiv.log; exit 1; }
	@tail -1 $(SLICE)/logs/equiv.log | cut -c1-160

# ============================================================================
# Sign-off
# ============================================================================

# Every level of both grades is built again from nothing, then judged whole. Three lanes run side by side:
# the 117.5 MHz part, the 135 MHz grade, and the mutant proofs and probes,
# which read only the RTL. The whole runs of both grades take one lock, so
# that one runs at a time, and the lanes' other runs and checks go on beside
# them. All runs and checks go ahead after a failure, and make fails at the
# end. The patched sources are made first, since both grades read them.
# Last, the EM and IR figures and the slack at every corner of both grades
# are set side by side.
signoff:
	rm -rf $(SLICE) $(CORE) $(ECO1_WORK) $(ECO2_WORK) $(BUILD)/pna_slice_135 $(BUILD)/pna_core_135
	$(MAKE) --no-print-directory eco1-sources eco2-sources
	$(MAKE) --no-print-directory -j 2 signoff-build signoff-build-135
	status=0; \
	$(MAKE) --no-print-directory -k -j 3 signoff-runs signoff-runs-135 proof-runs || status=1; \
	$(MAKE) --no-print-directory report-grades report-slack || status=1; \
	exit $$status

# Each build lane makes its stages one at a time. The proofs come last among
# the lanes, since make gives free job slots to the first goal that can use
# them, and the proofs' parts could otherwise hold the grade's lane back.
.PHONY: signoff-build signoff-build-135 signoff-runs-135
signoff-build:
	$(MAKE) --no-print-directory -j 1 slice
	$(MAKE) --no-print-directory -j 1 core
	$(MAKE) --no-print-directory -j 1 views

signoff-build-135:
	$(MAKE) --no-print-directory -j 1 GRADE=135 slice
	$(MAKE) --no-print-directory -j 1 GRADE=135 core
	$(MAKE) --no-print-directory -j 1 GRADE=135 views

signoff-runs-135:
	$(MAKE) --no-print-directory -j 1 GRADE=135 -k signoff-runs

# The 135 MHz grade alone from nothing, then its whole runs, own checks,
# views' checks and reports, which judge its own slice and top.
.PHONY: signoff-135
signoff-135:
	rm -rf $(BUILD)/pna_slice_135 $(BUILD)/pna_core_135
	$(MAKE) --no-print-directory signoff-build-135
	$(MAKE) --no-print-directory signoff-runs-135

# After the whole runs come the own checks on the slice and the released
# top, the views' checks and their comparison with the sign-off timing, the
# EM and IR reports at the fast and the typical corner, the decoupling
# report, which reads both, the cell classes and the hold corners.
GRADE_RUNS := signoff-slice signoff-core

# The 135 MHz lane runs the fast-corner power runs between its two whole
# runs, since the top's reads the slice's whole run, so that they stand
# beside the other lane's whole runs rather than after the last one.
ifeq ($(GRADE),)
signoff-runs: $(GRADE_RUNS) project-checks check-views compare-views reports-fast reports \
              cell-classes hold-corners
else
signoff-runs: signoff-slice signoff-fast-power signoff-core project-checks check-views compare-views \
              reports-corners reports cell-classes hold-corners
endif

proof-runs: mutant-proofs probe-late-write probe-fill-window eco1-bench eco1-bench-base eco2-bench-base

.NOTPARALLEL: signoff-runs proof-runs project-checks

# SIGNOFF_FLAGS adds options to both whole runs (--record, say). The sign-off
# command refuses --record together with --release, so the release runs are
# a target of their own, each with its own output folder.
SIGNOFF_FLAGS ?=

.PHONY: signoff-release proof-runs
signoff-release:
	$(call SIGNOFF_RUN,signoff/pna_slice.toml,$(RESULTS)/pna_slice_release,--release,$(WHOLE_VERDICTS))
	$(call SIGNOFF_RUN,signoff/pna_core.toml,$(RESULTS)/pna_core_release,--release,$(WHOLE_VERDICTS))
	$(MAKE) --no-print-directory signoff-release-135

.PHONY: signoff-release-135
signoff-release-135:
	$(call SIGNOFF_RUN,signoff/pna_slice_135.toml,$(RESULTS)/pna_slice_135_release,--release,$(WHOLE_VERDICTS))
	$(call SIGNOFF_RUN,signoff/pna_core_135.toml,$(RESULTS)/pna_core_135_release,--release,$(WHOLE_VERDICTS))

# The kit's extra DRC rules on the grade's top GDS, which the whole run
# leaves out at this size.
.PHONY: signoff-extra-drc
signoff-extra-drc:
	$(call SIGNOFF_RUN,signoff/$(CORE_RUN)_extra_drc.toml,$(RESULTS)/$(CORE_RUN)_extra_drc,--only drc -j 4,$(PARTIAL_VERDICTS))

signoff-slice:
	$(call SIGNOFF_RUN,signoff/$(SLICE_RUN).toml,$(RESULTS)/$(SLICE_RUN),$(SIGNOFF_FLAGS),$(WHOLE_VERDICTS))

signoff-core:
	$(call SIGNOFF_RUN,signoff/$(CORE_RUN).toml,$(RESULTS)/$(CORE_RUN),$(SIGNOFF_FLAGS),$(WHOLE_VERDICTS))

# ============================================================================
# Own checks
# ============================================================================

# -- Top under check -----------------------------------------------------------

# The own checks, the views' checks and the reports judge each grade's top
# by its own sign-off run. The 135 MHz grade labels its tables by the grade,
# since no release holds it alone. The four-state run reads the RTL that the
# layout implements, the patched copy.
TOP_RUN     ?= $(CORE_RUN)
ifeq ($(GRADE),)
TOP_RELEASE ?= 1.4
else
TOP_RELEASE ?= $(GRADE)MHz
endif
TOP_LAYOUT  ?= $(BUILD)/$(TOP_RUN)
TOP_VIEWS    = $(TOP_LAYOUT)/views
TOP_SIGNOFF  = $(RESULTS)/$(TOP_RUN)

SLICE_SIGNOFF   = $(RESULTS)/$(SLICE_RUN)
SLICE_FUNC_SDC := constraints/pna_slice_func$(GRADE_SUFFIX).sdc
TOP_FUNC_SDC   := constraints/pna_core_func$(GRADE_SUFFIX).sdc

TOP_RTL     ?= $(ECO2_COPY)/rtl
TOP_SOURCES := eco2-sources

# usage: $(call OWN_CHECK,NAME,COMMAND)
OWN_CHECK = @mkdir -p $(CHECKS); echo "check $(1)"; \
  $(2) > $(CHECKS)/$(1).log 2>&1 || { tail -30 $(CHECKS)/$(1).log; exit 1; }; \
  tail -1 $(CHECKS)/$(1).log

.PHONY: project-checks check-floorplan check-floorplan-final check-floorplan-top \
        sim-reset-xcheck check-em check-ir-budget check-tm2-spacing check-clock-trunk \
        check-clock-tree flat-timing sim-scan-shift

# -- In CI, on the placed slice ------------------------------------------------

check-floorplan: $(SLICE)/6_place_global.odb
	$(call OWN_CHECK,floorplan,DESIGN=pna_slice LAYOUT=$(SLICE)/6_place_global.def $(ROUTER) scripts/check_floorplan.tcl)

# -- With sign-off, on the final layouts and the sign-off runs -----------------

project-checks: check-floorplan-final check-floorplan-top sim-reset-xcheck check-em check-ir-budget \
                check-tm2-spacing check-clock-trunk check-clock-tree flat-timing sim-scan-shift

check-floorplan-final: $(SLICE)/final.odb
	$(call OWN_CHECK,floorplan_final,DESIGN=pna_slice LAYOUT=$(SLICE)/final.def $(ROUTER) scripts/check_floorplan.tcl)

check-floorplan-top: $(TOP_LAYOUT)/final.odb
	$(call OWN_CHECK,floorplan_top,DESIGN=pna_core LAYOUT=$(TOP_LAYOUT)/final.def SLICE_LEF=$(SLICE_VIEWS)/pna_slice.lef \
	  $(ROUTER) scripts/check_floorplan.tcl)

sim-reset-xcheck: $(TOP_SOURCES)
	$(call OWN_CHECK,reset_xcheck,SIM="$(SIM)" $(PYTHON) scripts/sim_reset_xcheck.py --rtl-dir $(TOP_RTL) \
	  --work $(CHECKS)/reset_xcheck)

check-em:
	$(call OWN_CHECK,em_slice,$(PYTHON) scripts/check_em.py $(SLICE_RUN) --ir-dir $(SLICE_SIGNOFF)/ir)
	$(call OWN_CHECK,em_core,$(PYTHON) scripts/check_em.py $(TOP_RUN) --ir-dir $(TOP_SIGNOFF)/ir)

check-ir-budget:
	$(call OWN_CHECK,ir_budget,$(PYTHON) scripts/check_ir_budget.py --slice $(SLICE_SIGNOFF) --core $(TOP_SIGNOFF))

check-tm2-spacing:
	$(call OWN_CHECK,tm2_spacing,$(PYTHON) scripts/check_tm2_spacing.py $(TOP_LAYOUT)/final.gds)

check-clock-trunk:
	$(call OWN_CHECK,clock_trunk,LAYOUT=$(TOP_LAYOUT)/final.def SLICE_LEF=$(SLICE_VIEWS)/pna_slice.lef \
	  $(ROUTER) scripts/check_clock_trunk.tcl)

check-clock-tree:
	$(call OWN_CHECK,clock_tree,SIGNOFF_DIR=$(RESULTS) TOP_RUN=$(TOP_RUN) BLOCK=$(SLICE_RUN) FUNC_SDC=$(TOP_FUNC_SDC) \
	  WORK=$(CHECKS)/clock_tree $(ROUTER) scripts/check_clock_tree.tcl)

flat-timing:
	$(call OWN_CHECK,flat_timing,SIGNOFF_DIR=$(RESULTS) TOP_RUN=$(TOP_RUN) BLOCK=$(SLICE_RUN) FUNC_SDC=$(TOP_FUNC_SDC) \
	  WORK=$(CHECKS)/flat_timing $(ROUTER) scripts/flat_timing.tcl)

# The ID that the netlist must read back after test mode is the RTL's.
sim-scan-shift: $(TOP_SOURCES)
	$(call OWN_CHECK,scan_shift,SIM="$(SIM)" $(PYTHON) scripts/sim_scan_shift.py \
	  --top-netlist $(TOP_SIGNOFF)/layout/final.v --slice-netlist $(SLICE_SIGNOFF)/layout/final.v \
	  --rtl-dir $(TOP_RTL) --work $(CHECKS)/scan_shift)

# -- Each check on its bad input, in CI ----------------------------------------

# Each check must fail on its small bad case in tests/cases/ and name the
# fault it was given.
SELFTEST := $(BUILD)/selftest
BAD      := tests/cases

.PHONY: check-selftest selftest-floorplan selftest-reset-xcheck selftest-em selftest-ir-budget \
        selftest-tm2-spacing selftest-clock-trunk selftest-flat-timing selftest-clock-tree \
        selftest-scan-shift

check-selftest: selftest-floorplan selftest-em selftest-ir-budget selftest-tm2-spacing \
                selftest-clock-trunk selftest-flat-timing selftest-clock-tree selftest-scan-shift \
                selftest-reset-xcheck selftest-cell-classes selftest-reports \
                selftest-mutant-proof selftest-mutant-induction selftest-mutant-window \
                selftest-mutant-condition selftest-mutant-late-write \
                selftest-probe-late-write selftest-probe-fill-window
	@echo "check-selftest: every own check failed on its bad case"

selftest-floorplan:
	@mkdir -p $(SELFTEST); echo "selftest floorplan"
	@! DESIGN=pna_slice LAYOUT=$(BAD)/floorplan_bad.def $(ROUTER) scripts/check_floorplan.tcl > $(SELFTEST)/floorplan.log 2>&1
	@grep -q "u_frame0 orientation .* FAIL" $(SELFTEST)/floorplan.log
	@grep -q "scan chain 1 .* broken" $(SELFTEST)/floorplan.log
	@! DESIGN=pna_slice LAYOUT=$(BAD)/floorplan_dense.def $(ROUTER) scripts/check_floorplan.tcl > $(SELFTEST)/floorplan_dense.log 2>&1
	@grep -q "utilization (cells + macros) .* FAIL" $(SELFTEST)/floorplan_dense.log

selftest-reset-xcheck:
	@mkdir -p $(SELFTEST); echo "selftest reset_xcheck"
	@! SIM="$(SIM)" $(PYTHON) scripts/sim_reset_xcheck.py --work $(SELFTEST)/xcheck +skip_reset > $(SELFTEST)/xcheck.log 2>&1
	@grep -q "^irq .* [1-9][0-9]*$$" $(SELFTEST)/xcheck.log

selftest-em:
	@mkdir -p $(SELFTEST); echo "selftest em"
	@! $(PYTHON) scripts/check_em.py em_bad --def $(BAD)/em_bad/layout.def --ir-dir $(BAD)/em_bad > $(SELFTEST)/em.log 2>&1
	@grep -q "Via1 .* OVER" $(SELFTEST)/em.log
	@grep -q "not matched to a shape: Metal1 1$$" $(SELFTEST)/em.log

selftest-ir-budget:
	@mkdir -p $(SELFTEST); echo "selftest ir_budget"
	@! $(PYTHON) scripts/check_ir_budget.py --reports $(BAD)/ir_budget_bad > $(SELFTEST)/ir_budget.log 2>&1
	@grep -q "VDD .* both .* FAIL" $(SELFTEST)/ir_budget.log
	@! $(PYTHON) scripts/check_ir_budget.py --slice $(BAD)/ir_budget_bad/pna_slice --core $(BAD)/ir_budget_bad/pna_core_135 \
	  > $(SELFTEST)/ir_budget_grade.log 2>&1
	@grep -q "pna_core_135/report.json runs clk at 7.407 ns, .*pna_slice/report.json at 8.51 ns" $(SELFTEST)/ir_budget_grade.log

selftest-tm2-spacing:
	@mkdir -p $(SELFTEST); echo "selftest tm2_spacing"
	@! $(PYTHON) scripts/check_tm2_spacing.py $(BAD)/tm2_spacing_bad.def > $(SELFTEST)/tm2.log 2>&1
	@grep -q "close pairs, run over 50 um .* 2 " $(SELFTEST)/tm2.log

selftest-clock-trunk:
	@mkdir -p $(SELFTEST); echo "selftest clock_trunk"
	@! LAYOUT=$(BAD)/clock_trunk_bad/layout.def SLICE_LEF=$(BAD)/clock_trunk_bad/slice.lef SLICES=2 \
	  $(ROUTER) scripts/check_clock_trunk.tcl > $(SELFTEST)/trunk.log 2>&1
	@grep -q "narrowest 0.200 um on Metal3" $(SELFTEST)/trunk.log
	@grep -q "narrowest 0.200 um on Metal4 at (149.50, 200.10)" $(SELFTEST)/trunk.log
	@grep -q "^clk  *-  *2  *2  *0  *FAIL" $(SELFTEST)/trunk.log

selftest-flat-timing:
	@mkdir -p $(SELFTEST); echo "selftest flat_timing"
	@! SIGNOFF_DIR=$(BAD)/flat_timing_bad TOP_RUN=pna_core SDC=$(BAD)/flat_timing_bad/%s.sdc INSTANCES=u_slice0 \
	  WORK=$(SELFTEST)/flat $(ROUTER) scripts/flat_timing.tcl > $(SELFTEST)/flat.log 2>&1
	@grep -q "func   slow_1p08V_125C .* FAIL" $(SELFTEST)/flat.log
	@! SIGNOFF_DIR=$(BAD)/flat_timing_bad TOP_RUN=pna_core SDC=$(BAD)/flat_timing_bad/%s.sdc \
	  FUNC_SDC=$(BAD)/flat_timing_bad/func_135.sdc INSTANCES=u_slice0 WORK=$(SELFTEST)/flat \
	  $(ROUTER) scripts/flat_timing.tcl > $(SELFTEST)/flat_grade.log 2>&1
	@grep -q "missing .*$(BAD)/flat_timing_bad/func_135.sdc" $(SELFTEST)/flat_grade.log

selftest-clock-tree:
	@mkdir -p $(SELFTEST); echo "selftest clock_tree"
	@! SIGNOFF_DIR=$(BAD)/flat_timing_bad TOP_RUN=pna_core SDC=$(BAD)/clock_tree_bad/%s.sdc INSTANCES=u_slice0 \
	  WORK=$(SELFTEST)/tree $(ROUTER) scripts/check_clock_tree.tcl > $(SELFTEST)/tree.log 2>&1
	@grep -q "func   slow_1p08V_125C .* FAIL" $(SELFTEST)/tree.log

selftest-scan-shift:
	@mkdir -p $(SELFTEST); echo "selftest scan_shift"
	@! SIM="$(SIM)" $(PYTHON) scripts/sim_scan_shift.py --top-netlist $(BAD)/scan_shift_bad/pna_core.v \
	  --slice-netlist $(BAD)/scan_shift_bad/pna_slice.v --work $(SELFTEST)/scan > $(SELFTEST)/scan.log 2>&1
	@grep -q " 2 .* FAIL (no shift)" $(SELFTEST)/scan.log
	@! SIM="$(SIM)" $(PYTHON) scripts/sim_scan_shift.py --top-netlist $(BAD)/scan_shift_bad/pna_core.v \
	  --slice-netlist $(BAD)/scan_shift_bad/pna_slice.v --rtl-dir $(BAD)/scan_shift_bad --work $(SELFTEST)/scan \
	  > $(SELFTEST)/scan_id.log 2>&1
	@grep -q "cannot decide: missing $(BAD)/scan_shift_bad/pna_ctrl_core.v" $(SELFTEST)/scan_id.log

# ============================================================================
# Cleaning
# ============================================================================

clean-slice:
	rm -rf $(SLICE)

clean-core:
	rm -rf $(CORE)

# ============================================================================
# Top level layout
# ============================================================================

# The top places the hardened slice by its abstract and timing views.
CORE_VIEWS  := $(SLICE_FLOW_VIEWS)/pna_slice.lef $(SLICE_FLOW_VIEWS)/pna_slice_slow.lib \
               $(SLICE_FLOW_VIEWS)/pna_slice_fast.lib
CORE_HOOK   := tools/hooks/top_checks.tcl
CORE_ENV    := DESIGN=pna_core STAGE_DIR=$(CORE) NETLIST=$(CORE)/synth.v FLOW_HOOK=$(CORE_HOOK) \
               PNR_HOOK=$(PNR_HOOK) SLICE_VIEWS=$(SLICE_FLOW_VIEWS)
CORE_STAGE  = @mkdir -p $(CORE)/logs; echo "top stage $(notdir $(basename $(1)))"; \
              $(CORE_ENV) $(PNR) $(1) > $(CORE)/logs/$(notdir $(basename $(1))).log 2>&1 \
              || { tail -20 $(CORE)/logs/$(notdir $(basename $(1))).log; exit 1; }

CORE_SETTINGS := flow/common.tcl flow/pna_core/settings.tcl flow/pna_core/top.tcl \
                 flow/pna_core/flow$(GRADE_SUFFIX).sdc $(CORE_SDC) $(PNR_HOOK) $(CORE_HOOK)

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
	$(call CORE_STAGE,flow/pna_core/floorplan.tcl)
	@cat $(CORE)/reports/floorplan.txt

$(CORE)/2_macros.odb: $(CORE)/1_floorplan.odb flow/pna_core/macros.tcl
	$(call CORE_STAGE,flow/pna_core/macros.tcl)

$(CORE)/3_pins.odb: $(CORE)/2_macros.odb flow/pna_core/pins.tcl
	$(call CORE_STAGE,flow/pna_core/pins.tcl)

$(CORE)/4_scan.odb: $(CORE)/3_pins.odb flow/pna_core/scan_swap.tcl
	$(call CORE_STAGE,flow/pna_core/scan_swap.tcl)

$(CORE)/5_grid.odb: $(CORE)/4_scan.odb flow/pna_core/power_grid.tcl
	$(call CORE_STAGE,flow/pna_core/power_grid.tcl)
	@cat $(CORE)/reports/power_sources.txt

$(CORE)/6_place_global.odb: $(CORE)/5_grid.odb flow/pna_core/place_global.tcl flow/pna_core/scan_chains.tcl
	$(call CORE_STAGE,flow/pna_core/place_global.tcl)

$(CORE)/6_spares.odb: $(CORE)/6_place_global.odb flow/pna_core/spares.tcl flow/spare_cells.tcl
	$(call CORE_STAGE,flow/pna_core/spares.tcl)

$(CORE)/7_repair.odb: $(CORE)/6_spares.odb flow/pna_core/repair.tcl flow/constant_nets.tcl
	$(call CORE_STAGE,flow/pna_core/repair.tcl)

$(CORE)/8_place_detail.odb: $(CORE)/7_repair.odb flow/pna_core/place_detail.tcl
	$(call CORE_STAGE,flow/pna_core/place_detail.tcl)

$(CORE)/9_clock_tree.odb: $(CORE)/8_place_detail.odb flow/pna_core/clock_tree.tcl flow/spare_cells.tcl
	$(call CORE_STAGE,flow/pna_core/clock_tree.tcl)
	@cat $(CORE)/reports/sram_clocks.txt $(CORE)/reports/clock_balance.txt

$(CORE)/10_repair_timing.odb: $(CORE)/9_clock_tree.odb flow/pna_core/repair_timing.tcl
	$(call CORE_STAGE,flow/pna_core/repair_timing.tcl)

$(CORE)/11_route_global.odb: $(CORE)/10_repair_timing.odb flow/pna_core/route_global.tcl
	$(call CORE_STAGE,flow/pna_core/route_global.tcl)

$(CORE)/12_route_detail.odb: $(CORE)/11_route_global.odb flow/pna_core/route_detail.tcl
	$(call CORE_STAGE,flow/pna_core/route_detail.tcl)

$(CORE)/13_antennas.odb: $(CORE)/12_route_detail.odb flow/pna_core/antennas.tcl
	$(call CORE_STAGE,flow/pna_core/antennas.tcl)

$(CORE)/14_fill.odb: $(CORE)/13_antennas.odb flow/pna_core/fill.tcl
	$(call CORE_STAGE,flow/pna_core/fill.tcl)

$(CORE)/final.odb: $(CORE)/14_fill.odb flow/pna_core/final.tcl flow/spare_cells.tcl
	$(call CORE_STAGE,flow/pna_core/final.tcl)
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

# ============================================================================
# Hand-off views, EM and IR reports, sizes
# ============================================================================

include mk/handoff.mk
include mk/reports.mk
include mk/sizes.mk
include mk/mutants.mk
include mk/spares.mk
include mk/eco.mk
include mk/views_compare.mk
