# ----------------------------------------------------------------------------
# eco.mk : patched sources and testbench runs of ECO 1 and ECO 2
# ----------------------------------------------------------------------------

.PHONY: eco1-sources eco1-bench eco1-bench-base eco2-sources eco2-bench-base

ci: eco1-bench eco1-bench-base eco2-bench-base

ECO1_WORK     := $(BUILD)/eco1
ECO1_COPY     := $(ECO1_WORK)/src
ECO1_PATCHES   = $(sort $(wildcard eco/eco1_*.patch))
ECO1_DESIGN   := designs/pna_core_eco1.json
ECO1_BASE_RTL := rtl

# Checks that the patched testbench adds for ECO 1. On release 1.1's RTL
# exactly these must fail, and in every run of the eco1_ tests.
ECO1_CHECKS   := eco1_clear_event eco1_clear_irq eco1_clear_write eco1_id
ECO1_TESTS    := eco1_clear eco1_clear_write

# ECO 2 comes on top of ECO 1. Its patched copy holds both, and its checks
# must fail, alone, on ECO 1's RTL.
ECO2_WORK     := $(BUILD)/eco2
ECO2_COPY     := $(ECO2_WORK)/src
ECO2_PATCHES   = $(ECO1_PATCHES) $(sort $(wildcard eco/eco2_*.patch))
ECO2_DESIGN   := designs/pna_core.json
ECO2_BASE_RTL := $(ECO1_COPY)/rtl
ECO2_CHECKS   := eco2_fill_end_irq eco2_fill_end_words
ECO2_TESTS    := eco2_fill_end

# ============================================================================
# Patched sources
# ============================================================================

# The digest changes only when a source or patch changes, so that a touched
# file without an edit does not patch and build again.
# It is written under a name of its own for each shell, since two lanes of
# make may write it at once.
# usage: $(call INPUT_DIGEST,PATCHES)
INPUT_DIGEST = @mkdir -p $(@D); new=$@.$$$$.new; \
  { find rtl tb model tests/cases -type f | sort | xargs sha256sum; sha256sum $(1) /dev/null; } > $$new; \
  cmp -s $$new $@ || mv $$new $@; rm -f $$new

$(ECO1_WORK)/inputs.sha256: FORCE
	$(call INPUT_DIGEST,$(ECO1_PATCHES))

$(ECO2_WORK)/inputs.sha256: FORCE
	$(call INPUT_DIGEST,$(ECO2_PATCHES))

# Every patch must apply exactly, with no fuzz, no offset and no reject.
# usage: $(call PATCHED_COPY,WORK_DIR,COPY_DIR,PATCHES)
define PATCHED_COPY
	@echo "patched sources in $(2): $(3)"
	@test -n "$(3)" || { echo "no patch for $(2) in eco/"; exit 1; }
	@rm -rf $(2); mkdir -p $(2)/tests
	@cp -r rtl tb model $(2)/
	@cp -r tests/cases $(2)/tests/
	@for file in $(3); do \
	  patch -d $(2) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch \
	    < $$file > $(1)/$$(basename $$file .patch).log 2>&1; status=$$?; \
	  cat $(1)/$$(basename $$file .patch).log; \
	  if [ $$status -ne 0 ] || grep -Eq 'fuzz|offset|FAILED|reject|malformed' $(1)/$$(basename $$file .patch).log; then \
	    echo "$$file does not apply exactly"; exit 1; \
	  fi; \
	done
	@if ! diff -rq model $(2)/model > /dev/null; then \
	  echo "patched sources: the patched model writes the cases again"; \
	  $(PYTHON) $(2)/model/gen_cases.py --out $(2)/tests/cases > $(1)/gen_cases.log 2>&1 \
	    || { tail -20 $(1)/gen_cases.log; exit 1; }; \
	  diff -rq tests/cases $(2)/tests/cases || true; \
	fi
	@touch $@
endef

$(ECO1_COPY)/applied: $(ECO1_WORK)/inputs.sha256
	$(call PATCHED_COPY,$(ECO1_WORK),$(ECO1_COPY),$(ECO1_PATCHES))

eco1-sources: $(ECO1_COPY)/applied

# The patched RTL's digest changes only when a patched RTL file does, so that
# a new test case, which the copy also holds, synthesizes neither top on the
# patched RTL again.
# usage: $(call RTL_DIGEST,COPY_DIR)
RTL_DIGEST = @new=$@.$$$$.new; (cd $(1) && find rtl -type f | sort | xargs sha256sum) > $$new; \
  test -s $$new || { echo "patched sources: no patched RTL in $(1)"; rm -f $$new; exit 1; }; \
  cmp -s $$new $@ || mv $$new $@; rm -f $$new

$(ECO1_WORK)/rtl.sha256: $(ECO1_COPY)/applied
	$(call RTL_DIGEST,$(ECO1_COPY))

$(ECO2_COPY)/applied: $(ECO2_WORK)/inputs.sha256
	$(call PATCHED_COPY,$(ECO2_WORK),$(ECO2_COPY),$(ECO2_PATCHES))

eco2-sources: $(ECO2_COPY)/applied

$(ECO2_WORK)/rtl.sha256: $(ECO2_COPY)/applied
	$(call RTL_DIGEST,$(ECO2_COPY))

# ============================================================================
# Testbench builds
# ============================================================================

# The file list is the one that tb/run.sh writes, with the patched testbench
# and its models in place of the frozen ones.
# usage: $(call ECO_BUILD,RTL_DIR,COPY_DIR)
ECO_BUILD = @mkdir -p $(@D); \
  RTL=$(1) BUILD=$(@D) tb/run.sh files; \
  sed -i 's\#^tb/\#$(2)/tb/\#' $(@D)/files.f; \
  verilator --binary --timing -j 3 --output-split 4000 -Wno-fatal -Wno-lint -Wno-style \
    --top-module pna_core_tb -f $(@D)/files.f --Mdir $(@D)/verilator -o pna_core_tb \
    > $(@D)/verilator.log 2>&1 || { tail -20 $(@D)/verilator.log; exit 1; }; \
  cp $(@D)/verilator/pna_core_tb $@

$(ECO1_WORK)/bench/pna_core_tb: $(ECO1_COPY)/applied tb/run.sh
	@echo "eco1 testbench on the patched RTL"
	$(call ECO_BUILD,$(ECO1_COPY)/rtl,$(ECO1_COPY))

$(ECO1_WORK)/bench_base/pna_core_tb: $(ECO1_COPY)/applied tb/run.sh $(wildcard $(ECO1_BASE_RTL)/*.v)
	@echo "eco1 testbench on release 1.1's RTL"
	$(call ECO_BUILD,$(ECO1_BASE_RTL),$(ECO1_COPY))

$(ECO2_WORK)/bench_base/pna_core_tb: $(ECO2_COPY)/applied $(ECO1_COPY)/applied tb/run.sh
	@echo "eco2 testbench on ECO 1's RTL"
	$(call ECO_BUILD,$(ECO2_BASE_RTL),$(ECO2_COPY))

# ============================================================================
# Testbench runs
# ============================================================================

# Each run of the design description, from the project's root as the
# sign-off runs it, with the first clock's period added last.
# usage: $(call ECO_RUNS,BENCH_DIR,DESIGN)
ECO_RUNS = @rm -f $(1)/*.run; \
  period=$$($(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $(2)) \
    || exit 1; \
  $(PYTHON) -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(2) \
    | while read -r plusargs; do echo "$$(echo "$$plusargs" | sed 's/^+//; s/ +/,/g')|$$plusargs"; done \
    > $(1)/runs.txt; \
  test -s $(1)/runs.txt || { echo "no bench runs in $(2)"; exit 1; }; \
  xargs -P 4 -d '\n' -I{} sh -c 'name=$${1%%|*}; timeout 300 $(1)/pna_core_tb $${1\#*|} +period_ns='$$period' \
    > "$(1)/$$name.run" 2>&1; true' sh {} < $(1)/runs.txt

# A run passes with BENCH PASS as its last verdict, no failure line and no
# error from the simulator.
eco1-bench: $(ECO1_WORK)/bench/pna_core_tb
	$(call ECO_RUNS,$(ECO1_WORK)/bench,$(ECO1_DESIGN))
	@status=0; while IFS='|' read -r name plusargs; do \
	  log="$(ECO1_WORK)/bench/$$name.run"; \
	  verdict=$$(grep '^BENCH' "$$log" | tail -1); \
	  if [ "$$verdict" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL\|%Error' "$$log"; then \
	    printf '%-70s pass\n' "$$name"; \
	  else \
	    printf '%-70s FAIL\n' "$$name"; grep '^BENCH FAIL\|%Error' "$$log" | head -5; status=1; \
	  fi; \
	done < $(ECO1_WORK)/bench/runs.txt; exit $$status

# On the RTL before an ECO a run may fail only through the ECO's checks,
# and must still reach its end. Every test of the ECO must fail, and each
# check must fail somewhere, or the testbench does not see that change.
# usage: $(call BASE_RUNS_CHECK,BENCH_DIR,ECO,CHECKS,TESTS,BASE)
BASE_RUNS_CHECK = @status=0; seen=""; while IFS='|' read -r name plusargs; do \
	  log="$(1)/$$name.run"; \
	  test=$$(echo "$$plusargs" | sed -n 's/^+test=\([a-z0-9_]*\).*/\1/p'); \
	  failures=$$(grep -E '^BENCH FAIL: [0-9.]+ ns: ' "$$log" | sed -E 's/^BENCH FAIL: [0-9.]+ ns: //'); \
	  checks=$$(echo "$$failures" | sed -n -E 's/^($(2)_[a-z0-9_]+): .*/\1/p' | sort -u | tr '\n' ' '); \
	  others=$$(echo "$$failures" | grep -v -E '^$(2)_[a-z0-9_]+: ' | grep -v '^$$'); \
	  errors=$$(grep '%Error' "$$log" | \
	    grep -v -E 'finish_bench: testbench found [0-9]+ errors$$|pna_core_tb\.sv:[0-9]+: Verilog \$$stop$$'); \
	  verdict=$$(grep '^BENCH' "$$log" | tail -1); \
	  printf '%-70s %-6s %s\n' "$$name" "$$(echo "$${verdict:-none}" | cut -c7-10)" "$${checks:-none}"; \
	  if [ -n "$$others" ] || [ -n "$$errors" ]; then \
	    echo "  fails other than the checks of $(2):"; printf '%s\n%s\n' "$$others" "$$errors" | grep -v '^$$' | head -5; status=1; \
	  fi; \
	  if [ -z "$$verdict" ] || ! grep -q "^test $$test done" "$$log"; then \
	    echo "  run did not reach its end"; status=1; \
	  fi; \
	  case " $(4) " in *" $$test "*) \
	    if [ -z "$$checks" ]; then echo "  test of $(2) passed on $(5)"; status=1; fi ;; \
	  esac; \
	  seen="$$seen $$checks"; \
	done < $(1)/runs.txt; \
	for check in $(3); do \
	  case " $$seen " in *" $$check "*) ;; *) echo "$$check passed on $(5)"; status=1 ;; esac; \
	done; \
	for check in $$seen; do \
	  case " $(3) " in *" $$check "*) ;; *) echo "$$check is not a check of $(2)"; status=1 ;; esac; \
	done; \
	if [ $$status -eq 0 ]; then echo "$(2) bench on $(5): only the checks of $(2) fail"; fi; \
	exit $$status

eco1-bench-base: $(ECO1_WORK)/bench_base/pna_core_tb
	$(call ECO_RUNS,$(ECO1_WORK)/bench_base,$(ECO1_DESIGN))
	$(call BASE_RUNS_CHECK,$(ECO1_WORK)/bench_base,eco1,$(ECO1_CHECKS),$(ECO1_TESTS),release 1.1's RTL)

eco2-bench-base: $(ECO2_WORK)/bench_base/pna_core_tb
	$(call ECO_RUNS,$(ECO2_WORK)/bench_base,$(ECO2_DESIGN))
	$(call BASE_RUNS_CHECK,$(ECO2_WORK)/bench_base,eco2,$(ECO2_CHECKS),$(ECO2_TESTS),ECO 1's RTL)
