#!/bin/bash
# Four-state simulation
# Usage: tools/four_state_sim.sh FILE_LIST TOP [PLUSARGS...]
# Runs without cell delays, at a 1ns/1ps timescale, on FOUR_STATE_THREADS
# threads (default 2), and exits non-zero when the simulator does.
set -u
if [ $# -lt 2 ]; then
  echo "four_state_sim: usage: $0 FILE_LIST TOP [PLUSARGS...]" >&2
  exit 2
fi
list=$1
top=$2
shift 2
if [ ! -f "$list" ]; then
  echo "four_state_sim: no file list $list" >&2
  exit 2
fi
exec poppy sim --threads "${FOUR_STATE_THREADS:-2}" -nospecify --timescale 1ns/1ps -f "$list" --top "$top" "$@"
