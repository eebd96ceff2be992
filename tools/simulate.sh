#!/usr/bin/env bash
set -uo pipefail
top=$1
filelist=$2
seconds=$3
shift 3

# Four states from unknown, with the cell models' specify blocks off, on two threads.
exec timeout --kill-after=10 "$seconds" poppy sim -f "$filelist" --top "$top" --seed 1 \
  --timescale 1ns/1ps -nospecify --threads 2 --build-threads 2 "$@"
