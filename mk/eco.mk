# ----------------------------------------------------------------------------
# eco.mk : patched sources and testbench runs of ECO 1
# ----------------------------------------------------------------------------

.PHONY: eco1-sources eco1-bench eco1-bench-base

ci: eco1-bench eco1-bench-base

ECO1_WORK     := $(BUILD)/eco1
ECO1_COPY     := $(ECO1_WORK)/src
ECO1_PATCHES   = $(sort $(wildcard eco/eco1_*.patch))
ECO1_DESIGN   := designs/pna_core_eco1.json
ECO1_BASE_RTL := rtl

# Checks that the patched testbench adds for ECO 1. On release 1.1's RTL
# exactly these must fail, and in every run of the eco1_ tests.
ECO1_CHECKS   := eco1_clear_event eco1_clear_irq eco1_clear_write eco1_id
ECO1_TESTS    := eco1_clear eco1_clear_write

# ============================================================================
# Patched sources
# ============================================================================

# The digest changes only when a source or patch changes, so that a touched
# file without an edit does not patch and build again.
# It is written under a name of its own for each shell, since two lanes of
# make may write it at once.
$(ECO1_WORK)/inputs.sha256: FORCE
	@mkdir -p $(@D); new=$@.$$$$.new; \
	{ find rtl tb model tests/cases -type f | sort | xargs sha256sum; sha256sum $(ECO1_PATCHES) /dev/null; } > $$new; \
	cmp -s $$new $@ || mv $$new $@; rm -f $$new

# Every patch must apply exactly, with no fuzz, no offset and no reject.
$(ECO1_COPY)/applied: $(ECO1_WORK)/inputs.sha256
	@echo "eco1 sources: $(ECO1_PATCHES)"
	@test -n "$(ECO1_PATCHES)" || { echo "no ECO 1 patch in eco/"; exit 1; }
	@rm -rf $(ECO1_COPY); mkdir -p $(ECO1_COPY)/tests
	@cp -r rtl tb model $(ECO1_COPY)/
	@cp -r tests/cases $(ECO1_COPY)/tests/
	@for file in $(ECO1_PATCHES); do \
	  patch -d $(ECO1_COPY) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch \
	    < $$file > $(ECO1_WORK)/$$(basename $$file .patch).log 2>&1; status=$$?; \
	  cat $(ECO1_WORK)/$$(basename $$file .patch).log; \
	  if [ $$status -ne 0 ] || grep -Eq 'fuzz|offset|FAILED|reject|malformed' $(ECO1_WORK)/$$(basename $$file .patch).log; then \
	    echo "$$file does not apply exactly"; exit 1; \
	  fi; \
	done
	@if ! diff -rq model $(ECO1_COPY)/model > /dev/null; then \
	  echo "eco1 sources: the patched model writes the cases again"; \
	  $(PYTHON) $(ECO1_COPY)/model/gen_cases.py --out $(ECO1_COPY)/tests/cases > $(ECO1_WORK)/gen_cases.log 2>&1 \
	    || { tail -20 $(ECO1_WORK)/gen_cases.log; exit 1; }; \
	  diff -rq tests/cases $(ECO1_COPY)/tests/cases || true; \
	fi
	@touch $@

eco1-sources: $(ECO1_COPY)/applied

# The patched RTL's digest changes only when a patched RTL file does, so that
# a new test case, which the copy also holds, synthesizes neither top on the
# patched RTL again.
$(ECO1_WORK)/rtl.sha256: $(ECO1_COPY)/applied
	@new=$@.$$$$.new; (cd $(ECO1_COPY) && find rtl -type f | sort | xargs sha256sum) > $$new; \
	test -s $$new || { echo "eco1 sources: no patched RTL in $(ECO1_COPY)"; rm -f $$new; exit 1; }; \
	cmp -s $$new $@ || mv $$new $@; rm -f $$new

# ============================================================================
# Testbench builds
# ============================================================================

# The file list is the one that tb/run.sh writes, with the patched testbench
# and its models in place of the frozen ones.
# usage: $(call ECO1_BUILD,RTL_DIR)
ECO1_BUILD = @mkdir -p $(@D); \
  RTL=$(1) BUILD=$(@D) tb/run.sh files; \
  sed -i 's\#^tb/\#$(ECO1_COPY)/tb/\#' $(@D)/files.f; \
  verilator --binary --timing -j 3 --output-split 4000 -Wno-fatal -Wno-lint -Wno-style \
    --top-module pna_core_tb -f $(@D)/files.f --Mdir $(@D)/verilator -o pna_core_tb \
    > $(@D)/verilator.log 2>&1 || { tail -20 $(@D)/verilator.log; exit 1; }; \
  cp $(@D)/verilator/pna_core_tb $@

$(ECO1_WORK)/bench/pna_core_tb: $(ECO1_COPY)/applied tb/run.sh
	@echo "eco1 testbench on the patched RTL"
	$(call ECO1_BUILD,$(ECO1_COPY)/rtl)

$(ECO1_WORK)/bench_base/pna_core_tb: $(ECO1_COPY)/applied tb/run.sh $(wildcard $(ECO1_BASE_RTL)/*.v)
	@echo "eco1 testbench on release 1.1's RTL"
	$(call ECO1_BUILD,$(ECO1_BASE_RTL))

# ============================================================================
# Testbench runs
# ============================================================================

# Each run of the design description, from the project's root as the
# sign-off runs it, with the first clock's period added last.
# usage: $(call ECO1_RUNS,BENCH_DIR)
ECO1_RUNS = @rm -f $(1)/*.run; \
  period=$$($(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $(ECO1_DESIGN)) \
    || exit 1; \
  $(PYTHON) -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(ECO1_DESIGN) \
    | while read -r plusargs; do echo "$$(echo "$$plusargs" | sed 's/^+//; s/ +/,/g')|$$plusargs"; done \
    > $(1)/runs.txt; \
  test -s $(1)/runs.txt || { echo "no bench runs in $(ECO1_DESIGN)"; exit 1; }; \
  xargs -P 4 -d '\n' -I{} sh -c 'name=$${1%%|*}; timeout 300 $(1)/pna_core_tb $${1\#*|} +period_ns='$$period' \
    > "$(1)/$$name.run" 2>&1; true' sh {} < $(1)/runs.txt

# A run passes with BENCH PASS as its last verdict, no failure line and no
# error from the simulator.
eco1-bench: $(ECO1_WORK)/bench/pna_core_tb
	$(call ECO1_RUNS,$(ECO1_WORK)/bench)
	@status=0; while IFS='|' read -r name plusargs; do \
	  log="$(ECO1_WORK)/bench/$$name.run"; \
	  verdict=$$(grep '^BENCH' "$$log" | tail -1); \
	  if [ "$$verdict" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL\|%Error' "$$log"; then \
	    printf '%-70s pass\n' "$$name"; \
	  else \
	    printf '%-70s FAIL\n' "$$name"; grep '^BENCH FAIL\|%Error' "$$log" | head -5; status=1; \
	  fi; \
	done < $(ECO1_WORK)/bench/runs.txt; exit $$status

# On release 1.1's RTL a run may fail only through the checks of ECO 1, and
# must still reach its end. Every eco1_ test must fail, and each check must
# fail somewhere, or the testbench does not see that change.
eco1-bench-base: $(ECO1_WORK)/bench_base/pna_core_tb
	$(call ECO1_RUNS,$(ECO1_WORK)/bench_base)
	@status=0; seen=""; while IFS='|' read -r name plusargs; do \
	  log="$(ECO1_WORK)/bench_base/$$name.run"; \
	  test=$$(echo "$$plusargs" | sed -n 's/^+test=\([a-z0-9_]*\).*/\1/p'); \
	  failures=$$(grep -E '^BENCH FAIL: [0-9.]+ ns: ' "$$log" | sed -E 's/^BENCH FAIL: [0-9.]+ ns: //'); \
	  checks=$$(echo "$$failures" | sed -n -E 's/^(eco1_[a-z0-9_]+): .*/\1/p' | sort -u | tr '\n' ' '); \
	  others=$$(echo "$$failures" | grep -v -E '^eco1_[a-z0-9_]+: ' | grep -v '^$$'); \
	  errors=$$(grep '%Error' "$$log" | \
	    grep -v -E 'finish_bench: testbench found [0-9]+ errors$$|pna_core_tb\.sv:[0-9]+: Verilog \$$stop$$'); \
	  verdict=$$(grep '^BENCH' "$$log" | tail -1); \
	  printf '%-70s %-6s %s\n' "$$name" "$$(echo "$${verdict:-none}" | cut -c7-10)" "$${checks:-none}"; \
	  if [ -n "$$others" ] || [ -n "$$errors" ]; then \
	    echo "  fails other than ECO 1's checks:"; printf '%s\n%s\n' "$$others" "$$errors" | grep -v '^$$' | head -5; status=1; \
	  fi; \
	  if [ -z "$$verdict" ] || ! grep -q "^test $$test done" "$$log"; then \
	    echo "  run did not reach its end"; status=1; \
	  fi; \
	  case " $(ECO1_TESTS) " in *" $$test "*) \
	    if [ -z "$$checks" ]; then echo "  ECO 1 test passed on release 1.1's RTL"; status=1; fi ;; \
	  esac; \
	  seen="$$seen $$checks"; \
	done < $(ECO1_WORK)/bench_base/runs.txt; \
	for check in $(ECO1_CHECKS); do \
	  case " $$seen " in *" $$check "*) ;; *) echo "$$check passed on release 1.1's RTL"; status=1 ;; esac; \
	done; \
	for check in $$seen; do \
	  case " $(ECO1_CHECKS) " in *" $$check "*) ;; *) echo "$$check is not a check of ECO 1"; status=1 ;; esac; \
	done; \
	if [ $$status -eq 0 ]; then echo "eco1 bench on release 1.1's RTL: only the checks of ECO 1 fail"; fi; \
	exit $$status
