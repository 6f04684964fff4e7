#!/bin/bash
# ----------------------------------------------------------------------------
# mutant_miter.sh : the slice's RTL against a mutated copy, by induction
# ----------------------------------------------------------------------------
# usage: scripts/mutant_miter.sh PATCH RULES WORK [bmc DEPTH]
#
# Builds a miter of the RTL (copy o, from rtl/) and a mutated copy (copy m,
# rtl/ with PATCH applied and its modules renamed mut_*), proves by
# k-induction (SymbiYosys with Yices) the register relation that RULES
# gives, written by scripts/mutant_relation.py, and asserts the ports and
# the pins of the boxes equal. The line "unit NAME" of RULES picks the miter:
#   slice (default): tests/cases/mutants/pna_mutant_miter.sv, each copy in
#     the harness pna_slice_in_core; the transform engine, the accumulator
#     and the SRAM wrappers are boxes; every step is half a clock period,
#     six steps deep.
#   accum: tests/cases/mutants/pna_accum_miter.sv, the accumulator alone
#     behind the core's reset synchronizer, with its inputs and its SRAM's
#     read data free; one step a clock cycle with the clock gates taken as
#     enables (formalff -declockgate), six steps deep.
# With "bmc DEPTH" only the pins and ports are asserted and a bounded search
# (ABC's bmc3) of DEPTH steps looks for a difference there.
# MITER_PARAMS adds parameters of the miter (-G NAME=VALUE).
# Prints "induction NAME: proved" and exits 0 only when the proof passes.
set -u

patch_file=$(realpath "$1"); rules=$(realpath "$2"); work=$3; mode=${4:-prove}; depth=${5:-6}
name=$(basename "$patch_file" .patch)
root=$(pwd)
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

unit=$(awk '$1 == "unit" { print $2 }' "$rules")
case ${unit:-slice} in
slice)
    files="pna_slice.v pna_slice_fill.v pna_slice_beat_queue.v pna_slice_cordic.v pna_slice_unwrap.v
           pna_slice_fft.v pna_slice_twiddle.v pna_slice_cmul.v pna_slice_result_queue.v pna_slice_accum.v
           pna_sram_sp_512x32.v pna_sram_sp_512x64.v pna_clock_gate.v pna_reset_sync.v pna_sync.v"
    harness="pna_slice_in_core.v"
    boxes="pna_slice_fft pna_slice_accum pna_sram_sp_512x32 pna_sram_sp_512x64"
    macros="RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_core_behavioral_bm_bist"
    miter=pna_mutant_miter
    # The fill's own checks state the traffic rules and are left out: the
    # ports are free here
    checked=pna_slice_fill.v
    multiclock=on; declock=""
    ;;
accum)
    files="pna_slice_accum.v pna_clock_gate.v pna_reset_sync.v pna_sync.v"
    harness=""; boxes=""; macros=""
    miter=pna_accum_miter
    # The accumulator's own checks need its port schedule, which the free
    # inputs here do not keep
    checked=pna_slice_accum.v
    multiclock=off; declock="formalff -declockgate"
    ;;
*)
    echo "induction $name: unknown unit $unit"; exit 1
    ;;
esac
fail() { echo "induction $name: $1"; exit 1; }
for tool in yosys sby yices-smt2 python3 patch; do
    command -v $tool > /dev/null 2>&1 || fail "$tool is not installed"
done

rm -rf "$work"; mkdir -p "$work/orig" "$work/mut" "$work/src" "$work/kit" || fail "cannot make $work"
for f in $files; do
    cp "rtl/$f" "$work/orig/" && cp "rtl/$f" "$work/mut/" || fail "no rtl/$f"
done
for f in $harness; do
    for d in orig mut; do cp "tests/cases/mutants/$f" "$work/$d/" || fail "no $f"; done
done
cp "tests/cases/mutants/$miter.sv" tb/models/sg13g2_slgcp_1.v "$work/src/" || fail "no $miter.sv"
for m in $macros; do cp "$sram/$m.v" "$work/kit/" || fail "no $m in the kit"; done
patch -s -p2 -d "$work/mut" < "$patch_file" || fail "patch does not apply"

# Copy m takes every module name with the prefix mut_
names=$(sed -nE 's/^module ([a-z0-9_]+).*/\1/p' "$work"/mut/*.v | sort -u)
rename=""; for n in $names; do rename="$rename -e s/\\b$n\\b/mut_$n/g"; done
sed -i -E $rename "$work"/mut/*.v

list="src/sg13g2_slgcp_1.v"
for f in $files $harness; do list="$list orig/$f mut/$f"; done
for m in $macros; do list="$list kit/$m.v"; done
list="$list src/$miter.sv"
blackbox=""; for b in $boxes; do blackbox="$blackbox --blackboxed-module $b --blackboxed-module mut_$b"; done
read="read_slang -I src $list --top $miter ${MITER_PARAMS:-} $blackbox"
drop="chformal -remove t:\$check a:src=*$checked* %i"

cd "$work"
: > src/pna_mutant_relation.svh
printf '%s\n' "$read" "$drop" "proc" "flatten" "write_json flat.json" > flat.ys
yosys -q -s flat.ys > flat.log 2>&1 || { tail -5 flat.log; fail "the miter does not elaborate"; }
pins=""; engine="smtbmc yices"
[ "$mode" = bmc ] && { pins="--pins-only"; engine="abc bmc3"; }
python3 "$root/scripts/mutant_relation.py" $pins flat.json "$rules" src/pna_mutant_relation.svh \
    || fail "no relation written"

cat > proof.sby <<EOT
[options]
mode $mode
depth $depth
multiclock $multiclock

[engines]
$engine

[script]
$read
$drop
cutpoint -blackbox
prep -top $miter
$declock

[files]
src
orig
mut
kit
EOT
timeout ${MUTANT_TIMEOUT:-3600} sby -f proof.sby > proof.log 2>&1
status=$?
grep -E "summary: (engine|counterexample|  failed)|DONE" proof.log | sed 's/^SBY [0-9:]* \[proof\] /  /'
if [ $status -eq 0 ] && grep -q "DONE (PASS, rc=0)" proof.log; then
    echo "induction $name: proved"
    exit 0
fi
echo "induction $name: not proved (sby status $status)"
exit 1
