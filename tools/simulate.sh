#!/bin/bash
# usage: simulate.sh TOP[,TOP..] SOURCES_AND_PLUSARGS..
set -euo pipefail
tops=()
for top in ${1//,/ }; do
  tops+=(--top "$top")
done
shift
exec poppy sim "${tops[@]}" -nospecify --threads "${SIM_THREADS:-1}" --timescale 1ns/1ps "$@"
