# ----------------------------------------------------------------------------
# spares.mk : spare cells and constant nets of both levels
# ----------------------------------------------------------------------------

.PHONY: check-spares selftest-spares

project-checks: check-spares
check-selftest: selftest-spares

# -- On the final layouts ------------------------------------------------------

SRAM_LEF_DIR     = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
SPARE_SLICE_LEFS = $(KIT_LEF) $(foreach master,$(SLICE_MACROS),$(SRAM_LEF_DIR)/$(master).lef)
SPARE_CORE_LEFS  = $(KIT_LEF) $(foreach master,$(CORE_MACROS),$(SRAM_LEF_DIR)/$(master).lef) \
                   $(SLICE_VIEWS)/pna_slice.lef

# The check reads the final layouts as they stand and has no prerequisites,
# so that it never starts a layout run.
check-spares:
	$(call OWN_CHECK,spares_slice,$(PYTHON) scripts/check_spares.py --ties --def $(SLICE)/final.def \
	  --map $(SLICE_VIEWS)/pna_slice_spares.csv $(addprefix --lef ,$(SPARE_SLICE_LEFS)))
	$(call OWN_CHECK,spares_core,$(PYTHON) scripts/check_spares.py --ties --def $(TOP_LAYOUT)/final.def \
	  --map $(TOP_VIEWS)/pna_core_spares.csv $(addprefix --lef ,$(SPARE_CORE_LEFS)))

# -- On the small cases --------------------------------------------------------

SPARE_CASE = $(PYTHON) scripts/check_spares.py --ties --lef $(KIT_LEF) \
             --def $(BAD)/$(1)/layout.def --map $(BAD)/$(1)/$(2)

selftest-spares:
	@mkdir -p $(SELFTEST); echo "selftest spares"
	@$(call SPARE_CASE,spares_good,spares.csv) > $(SELFTEST)/spares_good.log 2>&1 \
	  || { tail -30 $(SELFTEST)/spares_good.log; exit 1; }
	@! $(call SPARE_CASE,spares_good,missing.csv) > $(SELFTEST)/spares_missing.log 2>&1
	@grep -q "cannot decide: missing spare-cell map" $(SELFTEST)/spares_missing.log
	@! $(call SPARE_CASE,spares_bad,spares.csv) > $(SELFTEST)/spares.log 2>&1
	@grep -q "spare_2_xor2_0: in the map, not in the layout" $(SELFTEST)/spares.log
	@grep -q "spare_1_buf_0: (34.320, 22.680) FS in the map" $(SELFTEST)/spares.log
	@grep -q "spare_3_inv_0 (sg13g2_inv_1): in the layout, not in the map" $(SELFTEST)/spares.log
	@grep -q "island 2 lacks sg13g2_xor2_1" $(SELFTEST)/spares.log
	@grep -q "spare_1_nand2_1 B: not tied by a tie cell of island 1" $(SELFTEST)/spares.log
	@grep -q "spare_2_flop_0 RESET_B: tied by spare_2_tielo" $(SELFTEST)/spares.log
	@grep -q "spare_1_inv_0 Y drives net spare_out" $(SELFTEST)/spares.log
	@grep -q "far_logic (sg13g2_inv_1) .* 176.2 um from the nearest island" $(SELFTEST)/spares.log
	@grep -q "tie_buffer drives a buffer or inverter, buf_load A" $(SELFTEST)/spares.log
	@grep -q "tie_many drives 9 loads" $(SELFTEST)/spares.log
	@grep -q "tie_far to far_load A (sg13g2_nand2_1): 60.9 um" $(SELFTEST)/spares.log
	@! $(call SPARE_CASE,spares_eco_bad,spares.csv) > $(SELFTEST)/spares_eco.log 2>&1
	@grep -q "^spares in use marked in the map .* 23 of 24 spares  FAIL$$" $(SELFTEST)/spares_eco.log
	@grep -q "spare_1_nand2_1 (sg13g2_nand2_1): in use (A, B, Y), not marked in the map" $(SELFTEST)/spares_eco.log
	@grep -q "^marked spares connected as marked .* 2 of 4 spares  FAIL$$" $(SELFTEST)/spares_eco.log
	@grep -q "spare_2_xor2_0 (sg13g2_xor2_1): marked 'ECO 1 parity of a and b', but every input is on its island's ties and its output drives nothing" $(SELFTEST)/spares_eco.log
	@grep -q "spare_2_tiehi (sg13g2_tiehi): marked 'ECO 1 left without a load', but still drives spare_2_flop_0 RESET_B" $(SELFTEST)/spares_eco.log
