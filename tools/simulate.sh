#!/usr/bin/env bash
# Runs one bench in the simulator: simulate.sh TOP FILELIST SECONDS [PLUSARGS...]
# Netlists run from unknown values, four-state, without specify blocks, on two threads.
set -uo pipefail
top=$1
filelist=$2
seconds=$3
shift 3
exec timeout --kill-after=10 "$seconds" poppy sim -f "$filelist" --top "$top" --seed 1 \
  --timescale 1ns/1ps -nospecify --threads 2 --build-threads 2 "$@"
