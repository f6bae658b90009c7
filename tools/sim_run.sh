#!/bin/sh
set -eu
top=$1
log=$2
shift 2

# Netlists run on the kit's cell models without their zero-delay timing blocks.
exec poppy sim --timescale 1ns/1ps -nospecify --threads "${SIM_THREADS:-2}" --top "$top" "$@" > "$log" 2>&1
