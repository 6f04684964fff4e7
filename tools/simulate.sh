#!/bin/sh
# ----------------------------------------------------------------------------
# simulate.sh : four-state run of a testbench, cell timing off
# ----------------------------------------------------------------------------
# Usage: tools/simulate.sh FILE_LIST TOP [PLUSARG ...]
# SIM_SEED and SIM_THREADS default to 1 and 2.
set -e

files=$1
top=$2
shift 2

exec poppy sim -f "$files" --top "$top" -nospecify \
  --seed "${SIM_SEED:-1}" --threads "${SIM_THREADS:-2}" "$@"
