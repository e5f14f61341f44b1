#!/bin/bash
# usage: lockstep.sh UNIT WORK_DIR [SOURCE..]
# A SOURCE stands in for the file of the same name under rtl/, for a faulty copy.
# exit 0 on PASS, 1 when a seed reports FAIL, 2 when it cannot build or gives no verdict
set -uo pipefail

unit=$1
work=$2
shift 2

base=${LOCKSTEP_BASE:-0477737}
seeds=${LOCKSTEP_SEEDS:-1 2 3 4 5 6 7 8 9 10}
cycles=${LOCKSTEP_CYCLES:-100000}
simulate=${SIMULATE:-tools/simulate.sh}

test -x "$simulate" || { echo "lockstep $unit: FAIL no simulation script $simulate"; exit 2; }
mkdir -p "$work"
rm -f "$work"/*.log

# release 1.2 unit under its own name
git rev-parse -q --verify "$base^{commit}" > /dev/null || { echo "lockstep $unit: FAIL no commit $base"; exit 2; }
git show "$base:rtl/$unit.sv" | sed "s/^module $unit\b/module ${unit}_r12/" > "$work/${unit}_r12.sv" || \
  { echo "lockstep $unit: FAIL rtl/$unit.sv not in $base"; exit 2; }
grep -q "^module ${unit}_r12" "$work/${unit}_r12.sv" || { echo "lockstep $unit: FAIL no module $unit in $base"; exit 2; }

case $unit in
  droop_filter)
    window=$(sed -n 's/.*parameter int DROOP_WINDOW = \([0-9]*\).*/\1/p' rtl/bourne_avs.sv)
    test -n "$window" || { echo "lockstep $unit: FAIL no DROOP_WINDOW in rtl/bourne_avs.sv"; exit 2; }
    printf 'package lockstep_design_pkg;\n  localparam int DROOP_WINDOW = %s;\nendpackage\n' "$window" > "$work/lockstep_design_pkg.sv"
    sources=("$work/lockstep_design_pkg.sv" rtl/clock_gate.sv rtl/droop_filter.sv)
    ;;
  calibration)
    sources=(models/fakeram7_256x32.v rtl/cal_ram.sv rtl/clock_gate.sv rtl/calibration.sv)
    ;;
  reg_access)
    sources=(rtl/avs_pkg.sv rtl/sync_2ff.sv rtl/clock_gate.sv rtl/config_word.sv rtl/reg_access.sv)
    ;;
  *)
    echo "lockstep $unit: FAIL unknown unit"
    exit 2
    ;;
esac

# faulty copies replace the files of the same name
for replacement in "$@"; do
  test -f "$replacement" || { echo "lockstep $unit: FAIL no source $replacement"; exit 2; }
  found=0
  for i in "${!sources[@]}"; do
    if [ "$(basename "${sources[$i]}")" = "$(basename "$replacement")" ]; then
      sources[$i]=$replacement
      found=1
    fi
  done
  [ $found -eq 1 ] || { echo "lockstep $unit: FAIL $replacement replaces no source of the unit"; exit 2; }
done

status=0
passed=0
for seed in $seeds; do
  log=$work/seed_$seed.log
  "$simulate" "${unit}_lockstep_tb" tests/lockstep/lockstep_pkg.sv tb/ICGx1_ASAP7_75t_R.sv "${sources[@]}" \
    "$work/${unit}_r12.sv" "tests/lockstep/${unit}_lockstep_tb.sv" +seed=$seed +cycles=$cycles > "$log" 2>&1
  run_status=$?
  grep -E '^ERROR' "$log" | head -5
  [ $passed -gt 0 ] || grep "^lockstep $unit: seed" "$log"
  if [ $run_status -eq 0 ] && grep -q "^lockstep $unit: PASS" "$log"; then
    grep "^lockstep $unit: PASS" "$log"
    passed=$((passed + 1))
  elif [ $run_status -ne 0 ] && grep -q "^lockstep $unit: FAIL" "$log"; then
    grep "^lockstep $unit: FAIL" "$log"
    status=1
    break
  else
    tail -5 "$log"
    echo "lockstep $unit: FAIL no verdict for seed $seed (exit $run_status)"
    exit 2
  fi
done

if [ $status -eq 0 ]; then
  echo "lockstep $unit: PASS $passed seeds of $cycles cycles, release 1.3 against $base"
fi
exit $status
