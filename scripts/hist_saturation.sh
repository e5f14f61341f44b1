#!/bin/bash
# usage: hist_saturation.sh BANK_SOURCE WORK_DIR
# exit 0 on PASS, 1 when the testbench reports FAIL, 2 when it cannot build or gives no verdict
set -uo pipefail

bank=$1
work=$2

command -v verilator > /dev/null || { echo "hist_saturation: FAIL verilator not found"; exit 2; }
test -f "$bank" || { echo "hist_saturation: FAIL no source $bank"; exit 2; }

rm -rf "$work/obj"
mkdir -p "$work"
verilator --binary --timing -j 3 --timescale 1ns/1ps --top-module hist_saturation_tb -Mdir "$work/obj" \
  -o hist_saturation_tb tests/hist_saturation_tb.sv "$bank" rtl/hist_ram.sv models/fakeregfile_32x46.v \
  > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; echo "hist_saturation: FAIL build"; exit 2; }

"$work/obj/hist_saturation_tb" > "$work/run.log" 2>&1
status=$?
grep -E '^ERROR' "$work/run.log" | head -5
if [ $status -eq 0 ] && grep -q '^hist_saturation: PASS' "$work/run.log"; then
  grep '^hist_saturation: PASS' "$work/run.log"
  exit 0
fi
if [ $status -ne 0 ] && grep -q '^hist_saturation: FAIL' "$work/run.log"; then
  grep '^hist_saturation: FAIL' "$work/run.log"
  exit 1
fi
tail -5 "$work/run.log"
echo "hist_saturation: FAIL no verdict (exit $status)"
exit 2
