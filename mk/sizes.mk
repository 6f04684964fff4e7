# ----------------------------------------------------------------------------
# sizes.mk : placed cells by class at each level
# ----------------------------------------------------------------------------

# -- Placed cells by class -----------------------------------------------------

SIZE_REPORTS ?= $(BUILD)/reports
SIZE_LEVELS  ?= pna_slice=$(SLICE)/final.def pna_core=$(CORE)/final.def
KIT_LEF      := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef
SIZE_LEFS    := $(KIT_LEF) \
                $(foreach master,$(SLICE_MACROS) $(CORE_MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(master).lef) \
                $(SLICE_VIEWS)/pna_slice.lef

# The counts of release 1.0 were written by the same script from the final
# layouts of run R1, and stand beside the current counts in the table.
SIZE_RELEASE := 1.1
SIZE_BEFORE  := runs/cell_classes_r1.csv

.PHONY: cell-classes selftest-cell-classes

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
