#!/bin/bash
# ----------------------------------------------------------------------------
# late_write_proof.sh : survivor 108's late-write condition, proved
# ----------------------------------------------------------------------------
# usage: scripts/late_write_proof.sh PART WORK [bad|margin]
#
# PART engine:  tests/cases/mutants/pna_late_write_formal.sv, the late-write
#               condition, the reply rule and the engine idle again 7,937
#               cycles after fill_done, in the RTL slice with the fill as
#               pna_fill_spacing_stub.sv (one fill_done after each reset)
#               and one readout outstanding; all reachable states are
#               computed by BDD (ABC's &reachm), since the timer runs for
#               thousands of cycles. The transform engine's store selects
#               start free (late_write_selects.patch), so that the first
#               frame meets every store role. With bad, requests reach the
#               slice while one is outstanding, and a reply with none
#               outstanding must be found (within a minute). With margin,
#               the harness also bars a write in the last 700 cycles before
#               the timer opens, which the late-write probe's 7,362 cycles
#               break (about half an hour).
# PART fill:    tests/cases/mutants/pna_fill_count_formal.sv, at least 63
#               strobes at the slice's port between two fill_done pulses,
#               with every port free, by k-induction (SymbiYosys with Yices,
#               16 cycles). With bad, 64 strobes, for which a bounded search
#               (ABC's bmc3, 340 cycles) must find a trace.
# PART strobe:  tests/cases/mutants/pna_strobe_formal.sv, the same strobe at
#               every slice's port of the top, on the transform buffer and
#               the distribution (ABC's pdr), so that the spacing of 128
#               cycles that the window proof's top part shows at slice 1
#               holds at all four. With bad, slice 1's strobe of the cycle
#               before, which must fail.
# PART readout: tests/cases/mutants/pna_readout_formal.sv, the control unit
#               sends a slice a request only while none is outstanding there
#               or in its reply cycle, given the reply rule (ABC's pdr). With
#               bad, slices reply at any time, which must fail.
# Each step is one clock cycle; clock gates become enables (Yosys's formalff
# -declockgate). Prints "late write PART: proved" and exits 0 only when the
# proof passes; anything else, a missing tool or an undecided run included,
# prints "not proved" and exits 1.
set -u

part=$1; work=$2; bad=${3:-}
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cases=tests/cases/mutants

fail() { echo "late write $part: $1"; echo "late write $part: not proved"; exit 1; }
for tool in yosys yosys-abc sby yices-smt2; do
    command -v $tool > /dev/null 2>&1 || fail "$tool is not installed"
done

slice_rtl="pna_slice.v pna_slice_beat_queue.v pna_slice_cordic.v pna_slice_unwrap.v pna_slice_fft.v
           pna_slice_twiddle.v pna_slice_cmul.v pna_slice_result_queue.v pna_slice_accum.v
           pna_sram_sp_512x32.v pna_sram_sp_512x64.v pna_clock_gate.v pna_reset_sync.v pna_sync.v"
slice_kit="RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_core_behavioral_bm_bist"
sram_boxes="--blackboxed-module pna_sram_sp_512x32 --blackboxed-module pna_sram_sp_512x64"
mode=prove; depth=""; params=""

case $part in
engine)
    rtl="$slice_rtl"
    own="pna_fill_spacing_stub.sv pna_late_write_formal.sv"
    kit="$slice_kit"
    top=pna_late_write_formal
    [ "$bad" = bad ] && params="-G REQUESTS=1"
    [ "$bad" = margin ] && params="-G MARGIN=700"
    boxes="--blackboxed-module pna_slice_cordic --blackboxed-module pna_slice_unwrap $sram_boxes"
    ;;
fill)
    rtl="$slice_rtl pna_slice_fill.v"
    own="pna_fill_count_formal.sv"
    kit="$slice_kit"
    top=pna_fill_count_formal
    boxes="--blackboxed-module pna_slice_fft --blackboxed-module pna_slice_accum $sram_boxes"
    engine="smtbmc yices"; depth="depth 16"
    if [ -n "$bad" ]; then
        params="-G COUNT=64"; mode=bmc; engine="abc bmc3"; depth="depth 340"
    fi
    ;;
strobe)
    rtl="pna_chan_xbuf.v pna_dist.v pna_clock_gate.v pna_reset_sync.v pna_sync.v"
    own="pna_xbuf_in_core.v pna_strobe_formal.sv"
    kit=""
    top=pna_strobe_formal
    [ -n "$bad" ] && params="-G BAD=1"
    boxes=""
    engine="abc pdr"
    ;;
readout)
    rtl="pna_ctrl_core.v pna_clock_gate.v pna_reset_sync.v pna_sync.v"
    own="pna_readout_formal.sv"
    kit=""
    top=pna_readout_formal
    [ -n "$bad" ] && params="-G BAD=1"
    boxes=""
    engine="abc pdr"
    ;;
*)
    fail "unknown part, one of engine, fill, strobe, readout"
    ;;
esac

rm -rf "$work"; mkdir -p "$work/src" || fail "cannot make $work"
list=""
for f in $rtl; do cp "rtl/$f" "$work/src/" || fail "no rtl/$f"; list="$list $f"; done
for f in $own; do cp "$cases/$f" "$work/src/" || fail "no $cases/$f"; list="$list $f"; done
for m in $kit; do cp "$sram/$m.v" "$work/src/" || fail "no $m in the kit"; list="$list $m.v"; done
cp tb/models/sg13g2_slgcp_1.v "$work/src/"; list="$list sg13g2_slgcp_1.v"
# The engine part's copy of the transform engine starts its store selects
# free (late_write_selects.patch), which only adds runs.
if [ $part = engine ]; then
    patch -s -p2 -d "$work/src" < $cases/late_write_selects.patch || fail "late_write_selects.patch does not apply"
fi

# The design's own checks state traffic rules that the harness replaces.
front="read_slang $list --top $top $params $boxes
chformal -remove t:\$check a:src=$top.sv* %d
cutpoint -blackbox
prep -top $top
formalff -declockgate
opt_clean"

cd "$work"

# -- SymbiYosys parts ----------------------------------------------------------

if [ $part != engine ]; then
    {
        printf '[options]\nmode %s\n%s\nmulticlock off\n\n[engines]\n%s\n\n[script]\n' "$mode" "$depth" "$engine"
        echo "$front"
        printf '\n[files]\n'
        for f in $list; do echo "src/$f"; done
    } > proof.sby
    timeout ${LATE_WRITE_TIMEOUT:-3600} sby -f proof.sby > proof.log 2>&1
    status=$?
    grep -E "summary: (engine|counterexample|  failed|successful|Elapsed clock)|DONE" proof.log | sed 's/^SBY [0-9:]* \[proof\] /  /'
    if [ -z "$bad" ] && [ $status -eq 0 ] && grep -q "DONE (PASS, rc=0)" proof.log; then
        echo "late write $part: proved"
        exit 0
    fi
    echo "late write $part: not proved (sby status $status)"
    exit 1
fi

# -- Engine part: all reachable states by BDD -----------------------------------

# The model is written as SymbiYosys prepares its AIGER models, so that
# registers without a reset start free and the clock's own assumption stays
# in; ABC folds that assumption into the property before the search.
cd src
cat > ../model.ys <<EOF
$front
hierarchy -smtcheck
rename -witness
scc -select; simplemap; select -clear
memory_nordff
async2sync
chformal -assume -early
opt_clean
formalff -setundef -clk2ff -ff2anyinit -hierarchy
chformal -live -fair -cover -remove
opt_clean
check
setundef -undriven -anyseq
opt -fast
rename -witness
opt_clean
delete */t:\$print
hierarchy -simcheck
formalff -assume
flatten
setundef -undriven -anyseq
setattr -unset keep
delete -output
opt -full
techmap
opt -fast
memory_map -formal
formalff -clk2ff -ff2anyinit
simplemap
dffunmap
aigmap
opt_clean
stat
write_aiger -I -B -zinit -no-startoffset -map ../model.aim ../model.aig
EOF
yosys -ql ../model.log ../model.ys || fail "the model was not written (model.log)"
cd ..
grep -q '\$assert' model.log || fail "the model holds no assertion"
start=$(date +%s)
timeout ${LATE_WRITE_TIMEOUT:-10800} yosys-abc -c "read_aiger model.aig; print_stats; fold; strash; scleanup; print_stats; &get; &reachm -v" \
    > reach.log 2>&1
status=$?
grep -E "i/o =" reach.log | tail -1 | sed 's/\x1b\[[0-9;]*m//g; s/^/  model after cleanup: /'
echo "  search: $(grep -cE '^F = ' reach.log) steps, $(( $(date +%s) - start )) s, status $status"
if grep -q "was asserted in frame" reach.log; then
    echo "  an assertion fails in a reachable state"
    echo "late write $part: not proved"
    exit 1
fi
if [ -z "$bad" ] && [ $status -eq 0 ] && grep -q "The miter is proved unreachable after" reach.log; then
    grep "The miter is proved unreachable" reach.log | sed 's/^/  /'
    echo "late write $part: proved"
    exit 0
fi
echo "late write $part: not proved (no answer from the search)"
exit 1
