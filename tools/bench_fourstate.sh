#!/bin/sh
# ----------------------------------------------------------------------------
# bench_fourstate.sh : top-level testbench runs in poppy, four states
# ----------------------------------------------------------------------------
# Usage: tools/bench_fourstate.sh [TEST ...]   (from the project root)
# Takes the source list that tb/run.sh writes; RTL and BUILD as there.
set -e

tests=${*:-"workload regs coef_reset apb_reset readout overflow clear reset_sweep"}
build=${BUILD:-build/tb}
RTL=${RTL:-rtl} BUILD=$build tb/run.sh files
[ -f $build/files.f ] || { echo "no source list in $build" >&2; exit 2; }

status=0
for test in $tests; do
  start=$(date +%s)
  poppy sim -f $build/files.f --top pna_core_tb --threads 2 +test=$test +period_ns=8.51 \
    > $build/poppy_$test.log 2>&1 || status=1
  verdict=$(grep '^BENCH' $build/poppy_$test.log | tail -1)
  grep -q '^BENCH FAIL' $build/poppy_$test.log && verdict="BENCH FAIL"
  printf '%-12s %5d s  %s\n' $test $(( $(date +%s) - start )) "${verdict:-no verdict}"
  [ "$verdict" = "BENCH PASS" ] || status=1
done
exit $status
