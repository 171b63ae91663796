#!/bin/bash
set -uo pipefail
top=$1
log=$2
shift 2

# Kit cell models run without their specify blocks, in four states.
options=(--top "$top" --timescale 1ns/1ps -nospecify --threads "${SIM_THREADS:-3}")

# Activity as SAIF of one instance, and an early end. Times come in ns and go to the simulator as 1 ps ticks.
ticks() { python3 -c "import sys; print(round(float(sys.argv[1]) * 1000))" "$1"; }
if [ -n "${SIM_ACTIVITY:-}" ]; then
  options+=(--activity "$SIM_ACTIVITY" --activity-scope "$SIM_ACTIVITY_SCOPE" --activity-from "$(ticks "${SIM_ACTIVITY_FROM_NS:-0}")")
fi
if [ -n "${SIM_STOP_NS:-}" ]; then
  options+=(-timeout "$(ticks "$SIM_STOP_NS")")
fi

"${SIM_EXE:-poppy}" sim "${options[@]}" "$@" > "$log" 2>&1
