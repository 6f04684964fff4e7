# ----------------------------------------------------------------------------
# sizes.mk : placed cells by class and hold corners
# ----------------------------------------------------------------------------

# -- Placed cells by class -----------------------------------------------------

SIZE_REPORTS ?= $(BUILD)/reports$(GRADE_SUFFIX)
SIZE_LEVELS  ?= pna_slice=$(SLICE)/final.def pna_core=$(TOP_LAYOUT)/final.def
KIT_LEF      := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef
SIZE_LEFS    := $(KIT_LEF) \
                $(foreach master,$(SLICE_MACROS) $(CORE_MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(master).lef) \
                $(SLICE_VIEWS)/pna_slice.lef

# The counts of release 1.0 were written by the same script from the final
# layouts of run R1, and stand beside the current counts in the table.
SIZE_RELEASE := $(TOP_RELEASE)
SIZE_BEFORE  := runs/cell_classes_r1.csv

.PHONY: cell-classes selftest-cell-classes hold-corners selftest-hold-corners

check-selftest: selftest-hold-corners

# The table reads the final layouts as they stand. It has no prerequisites,
# so that it never starts a layout run.
cell-classes:
	@mkdir -p $(SIZE_REPORTS); echo "cell classes"
	@$(PYTHON) scripts/cell_classes.py $(addprefix --lef ,$(SIZE_LEFS)) --out $(SIZE_REPORTS)/cell_classes.rst \
	  --release $(SIZE_RELEASE) --before $(SIZE_BEFORE) --counts $(SIZE_REPORTS)/cell_classes.csv \
	  --list $(SIZE_REPORTS)/repair_buffers.tsv $(SIZE_LEVELS) > $(SIZE_REPORTS)/cell_classes.log 2>&1 \
	  || { tail -30 $(SIZE_REPORTS)/cell_classes.log; exit 1; }
	@tail -1 $(SIZE_REPORTS)/cell_classes.log

selftest-cell-classes:
	@mkdir -p $(SELFTEST); echo "selftest cell_classes"
	@! $(PYTHON) scripts/cell_classes.py --lef $(KIT_LEF) --out $(SELFTEST)/cell_classes.rst \
	  bad=$(BAD)/cell_classes_bad.def > $(SELFTEST)/cell_classes.log 2>&1
	@grep -q "spare_1 (sg13g2_mystery_1, not in any LEF)" $(SELFTEST)/cell_classes.log
	@grep -q "rebuffer7 (sg13g2_nand2_1, 0 classes)" $(SELFTEST)/cell_classes.log
	@grep -q "sizer12 (sg13g2_buf_2, 0 classes)" $(SELFTEST)/cell_classes.log
	@! $(PYTHON) scripts/cell_classes.py --lef $(KIT_LEF) --out $(SELFTEST)/cell_classes.rst \
	  count=$(BAD)/cell_classes_count.def > $(SELFTEST)/cell_classes_count.log 2>&1
	@grep -q "declares 3 components and holds 2" $(SELFTEST)/cell_classes_count.log
	@! $(PYTHON) scripts/cell_classes.py --lef $(KIT_LEF) --out $(SELFTEST)/cell_classes.rst \
	  --release 1.1 --before $(BAD)/cell_classes_before_bad.csv \
	  pna_slice=$(BAD)/spares_good/layout.def > $(SELFTEST)/cell_classes_before.log 2>&1
	@grep -q "has no row for Spare cells, Decap area (um2)" $(SELFTEST)/cell_classes_before.log

# -- Hold corners --------------------------------------------------------------

HOLD_DIR     := $(SIZE_REPORTS)/hold_corners
HOLD_RUN     ?= the sign-off runs in $(RESULTS)
HOLD_CORNERS := slow:slow_1p08V_125C fast:fast_1p32V_m40C
HOLD_MODES   := func shift
HOLD_LEVELS  := pna_slice:$(SLICE_RUN) pna_core:$(CORE_RUN)
HOLD_TABLES  := $(foreach level,pna_slice pna_core,$(foreach corner,$(HOLD_CORNERS),$(foreach mode,$(HOLD_MODES),\
                  $(level):$(word 1,$(subst :, ,$(corner)))=$(HOLD_DIR)/$(level)_$(mode)_$(word 2,$(subst :, ,$(corner))).tsv)))

# Like the cell classes, the query reads the sign-off runs as they stand and
# never starts one. Each level is read from the grade's run of it, and the
# func mode with the grade's constraints.
hold-corners:
	@mkdir -p $(HOLD_DIR); echo "hold corners"
	@for entry in $(HOLD_LEVELS); do level=$${entry%%:*}; run=$${entry#*:}; \
	  for corner in $(foreach corner,$(HOLD_CORNERS),$(word 2,$(subst :, ,$(corner)))); do \
	  for mode in $(HOLD_MODES); do \
	    views=; [ $$level = pna_core ] && views="BLOCK_VIEWS=$(SLICE_VIEWS)/pna_slice"; \
	    sdc=constraints/$${level}_$$mode.sdc; [ $$mode = func ] && sdc=constraints/$${level}_func$(GRADE_SUFFIX).sdc; \
	    env $$views LEVEL=$$level RUN=$$run SDC=$$sdc CORNER=$$corner MODE=$$mode SIGNOFF_DIR=$(RESULTS) \
	      OUT=$(HOLD_DIR)/$${level}_$${mode}_$$corner.tsv $(ROUTER) scripts/hold_corners.tcl \
	      > $(HOLD_DIR)/$${level}_$${mode}_$$corner.log 2>&1 \
	      || { tail -20 $(HOLD_DIR)/$${level}_$${mode}_$$corner.log; exit 1; }; \
	  done; done; done
	@$(PYTHON) scripts/hold_corners.py --out $(SIZE_REPORTS)/hold_corners.rst --run "$(HOLD_RUN)" \
	  $(HOLD_TABLES) > $(HOLD_DIR)/summary.log 2>&1 || { tail -20 $(HOLD_DIR)/summary.log; exit 1; }
	@tail -1 $(HOLD_DIR)/summary.log

selftest-hold-corners:
	@mkdir -p $(SELFTEST)/hold_corners; echo "selftest hold_corners"
	@printf 'hold1\t0.20\nhold2\tnone\n' > $(SELFTEST)/hold_corners/slow.tsv
	@printf 'hold1\t0.10\nhold2\tnone\n' > $(SELFTEST)/hold_corners/fast.tsv
	@printf 'hold1\t0.10\n' > $(SELFTEST)/hold_corners/short.tsv
	@printf 'hold1\t0.1O\nhold2\tnone\n' > $(SELFTEST)/hold_corners/typo.tsv
	@$(PYTHON) scripts/hold_corners.py --out $(SELFTEST)/hold_corners/good.rst --run test \
	  bad:slow=$(SELFTEST)/hold_corners/slow.tsv bad:fast=$(SELFTEST)/hold_corners/fast.tsv \
	  > $(SELFTEST)/hold_corners/good.log 2>&1
	@grep -q "1 of 2 hold buffers have less slack at the fast corner, 1 untimed" $(SELFTEST)/hold_corners/good.log
	@! $(PYTHON) scripts/hold_corners.py --out $(SELFTEST)/hold_corners/bad.rst --run test \
	  bad:slow=$(SELFTEST)/hold_corners/slow.tsv bad:fast=$(SELFTEST)/hold_corners/short.tsv \
	  > $(SELFTEST)/hold_corners/short.log 2>&1
	@grep -q "the corners time different hold buffers" $(SELFTEST)/hold_corners/short.log
	@! $(PYTHON) scripts/hold_corners.py --out $(SELFTEST)/hold_corners/bad.rst --run test \
	  bad:slow=$(SELFTEST)/hold_corners/slow.tsv bad:fast=$(SELFTEST)/hold_corners/typo.tsv \
	  > $(SELFTEST)/hold_corners/typo.log 2>&1
	@grep -q "slack is not a number: 0.1O" $(SELFTEST)/hold_corners/typo.log
	@! $(PYTHON) scripts/hold_corners.py --out $(SELFTEST)/hold_corners/bad.rst --run test \
	  bad:slow=$(SELFTEST)/hold_corners/slow.tsv > $(SELFTEST)/hold_corners/corner.log 2>&1
	@grep -q "bad has no table at the fast corner" $(SELFTEST)/hold_corners/corner.log
