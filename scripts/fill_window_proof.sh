#!/bin/bash
# ----------------------------------------------------------------------------
# fill_window_proof.sh : survivor 6 proved unread in slice 1 of the top
# ----------------------------------------------------------------------------
# usage: scripts/fill_window_proof.sh PART WORK [bad]
#
# PART top:   tests/cases/mutants/pna_schedule_formal.sv, slice 1's beat
#             schedule at its ports, proved on the transform buffer and the
#             distribution by ABC's pdr (SymbiYosys); with bad, slice 0's
#             schedule is asserted at slice 1's ports and must fail.
# PART slice: tests/cases/mutants/pna_fill_window_formal.sv, survivor 6's
#             start block equal to the RTL's wherever it is read, in the RTL
#             slice under that schedule, proved by k-induction (SymbiYosys
#             with Yices) 90 cycles deep; with bad, a block that leaves out
#             done_pending must fail.
# Both run one step a clock cycle; the slice's clock gates become enables
# (Yosys's formalff -declockgate) and its transform engine, accumulator and
# SRAM wrappers are boxes with free outputs.
# Prints "window PART: proved" and exits 0 only when the proof passes.
set -u

part=$1; work=$2; bad=${3:-}
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cases=tests/cases/mutants

fail() { echo "window $part: $1"; exit 1; }
for tool in yosys sby yices-smt2 yosys-abc; do
    command -v $tool > /dev/null 2>&1 || fail "$tool is not installed"
done

case $part in
top)
    rtl="pna_chan_xbuf.v pna_dist.v pna_clock_gate.v pna_reset_sync.v pna_sync.v"
    own="pna_xbuf_in_core.v pna_slice_schedule.sv pna_schedule_formal.sv"
    kit=""
    top=pna_schedule_formal
    params="-G SLICE=1"
    # slice 0's schedule: tone beats at 7, 11, 19, 27, 43, 51, 59, next at 39
    [ -n "$bad" ] && params="$params -G BINS=64'h0808080008080880 -G NEXT=64'h0000008000000000"
    boxes=""
    engine="abc pdr"; depth=""
    ;;
slice)
    rtl="pna_slice.v pna_slice_fill.v pna_slice_beat_queue.v pna_slice_cordic.v pna_slice_unwrap.v
         pna_slice_fft.v pna_slice_twiddle.v pna_slice_cmul.v pna_slice_result_queue.v pna_slice_accum.v
         pna_sram_sp_512x32.v pna_sram_sp_512x64.v pna_clock_gate.v pna_reset_sync.v pna_sync.v"
    own="pna_slice_schedule.sv pna_fill_window_formal.sv"
    kit="RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_core_behavioral_bm_bist"
    top=pna_fill_window_formal
    params=""; [ -n "$bad" ] && params="-G BAD=1"
    boxes="--blackboxed-module pna_slice_fft --blackboxed-module pna_slice_accum
           --blackboxed-module pna_sram_sp_512x32 --blackboxed-module pna_sram_sp_512x64"
    engine="smtbmc yices"; depth="depth ${WINDOW_DEPTH:-90}"
    ;;
*)
    fail "unknown part, one of top, slice"
    ;;
esac

rm -rf "$work"; mkdir -p "$work/src" || fail "cannot make $work"
list=""
for f in $rtl; do cp "rtl/$f" "$work/src/" || fail "no rtl/$f"; list="$list $f"; done
for f in $own; do cp "$cases/$f" "$work/src/" || fail "no $cases/$f"; list="$list $f"; done
for m in $kit; do cp "$sram/$m.v" "$work/src/" || fail "no $m in the kit"; list="$list $m.v"; done
cp tb/models/sg13g2_slgcp_1.v "$work/src/"; list="$list sg13g2_slgcp_1.v"

cd "$work"
{
    printf '[options]\nmode prove\n%s\nmulticlock off\n\n[engines]\n%s\n\n[script]\n' "$depth" "$engine"
    echo "read_slang $list --top $top $params" $boxes
    # the design's own checks state traffic rules that the harness replaces
    echo "chformal -remove t:\$check a:src=$top.sv* %d"
    echo "cutpoint -blackbox"
    echo "prep -top $top"
    echo "formalff -declockgate"
    echo "opt_clean"
    printf '\n[files]\n'
    for f in $list; do echo "src/$f"; done
} > proof.sby
timeout ${WINDOW_TIMEOUT:-3600} sby -f proof.sby > proof.log 2>&1
status=$?
grep -E "summary: (engine|counterexample|  failed|Elapsed clock)|DONE" proof.log | sed 's/^SBY [0-9:]* \[proof\] /  /'
if [ $status -eq 0 ] && grep -q "DONE (PASS, rc=0)" proof.log; then
    echo "window $part: proved"
    exit 0
fi
echo "window $part: not proved (sby status $status)"
exit 1
