#!/bin/sh
# ----------------------------------------------------------------------------
# run.sh : build and run the top-level testbench outside sign-off
# ----------------------------------------------------------------------------
# Usage: tb/run.sh [verilator|files] [TEST ...]   (from the project root)
# The four-state runs are in tools/.
# RTL and BUILD select another source and build folder.
set -e

simulator=${1:-verilator}
[ $# -gt 0 ] && shift
tests=${*:-"workload regs coef_reset apb_reset readout overflow clear reset_sweep"}

build=${BUILD:-build/tb}
rtl=${RTL:-rtl}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p $build

# Sources
{
  echo +define+FUNCTIONAL
  echo tb/pna_core_tb.sv
  echo tb/models/sg13g2_slgcp_1.v
  ls $rtl/*.v
  for macro in RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist \
               RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist \
               RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal; do
    echo $sram/$macro.v
  done
} > $build/files.f

status=0
case $simulator in
  files)
    ;;
  verilator)
    verilator --binary --timing -j 3 --output-split 4000 -Wno-fatal -Wno-lint -Wno-style \
      --top-module pna_core_tb -f $build/files.f \
      --Mdir $build/verilator -o pna_core_tb > $build/verilator.log 2>&1 \
      || { tail -20 $build/verilator.log; exit 1; }
    for test in $tests; do
      start=$(date +%s.%N)
      $build/verilator/pna_core_tb +test=$test +period_ns=8.51 > $build/$test.log 2>&1 || true
      end=$(date +%s.%N)
      verdict=$(grep '^BENCH' $build/$test.log | tail -1)
      grep -q '^BENCH FAIL' $build/$test.log && verdict="BENCH FAIL"
      printf '%-12s %6.1f s  %s\n' $test $(echo "$end - $start" | bc) "${verdict:-no verdict}"
      [ "$verdict" = "BENCH PASS" ] || status=1
    done
    ;;
  *)
    echo "unknown simulator $simulator" >&2
    exit 2
    ;;
esac
exit $status
