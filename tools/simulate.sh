#!/usr/bin/env bash
# ----------------------------------------------------------------------
# simulate.sh: four-state poppy run of a file list
# ----------------------------------------------------------------------

# Run as: tools/simulate.sh FILE_LIST TOP WORK_DIR [PLUSARGS...]
# Cell models run without their specify blocks. The exit status is
# poppy's: 1 on $error, a failed assertion or a compile error.
set -uo pipefail

files=$1
top=$2
work=$3
shift 3
threads=${SIM_THREADS:-4}

mkdir -p "$work"
poppy sim -f "$files" --top "$top" -nospecify --timescale 1ns/1ps \
  --threads "$threads" --build-threads "$threads" --cache "$work/cache" "$@"
