#!/bin/sh
set -eu
top=$1
list=$2
shift 2
threads=${SIM_THREADS:-2}
exec poppy sim -nospecify --threads "$threads" --build-threads "$threads" --seed 1 -f "$list" --top "$top" "$@"
