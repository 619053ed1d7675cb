#!/bin/sh
# Simulation run

# Usage: simulate.sh TOP FILE_LIST [PLUSARG ...]
# Runs the simulator in four states, from the file list (sources and -D defines).
set -e
top=$1
list=$2
shift 2
exec poppy sim -f "$list" --top "$top" --seed 1 --threads 4 "$@"
