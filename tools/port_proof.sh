#!/bin/bash
# usage: port_proof.sh UNIT WORK_DIR [SOURCE..]
# A SOURCE stands in for the release 1.3 file of the same name under rtl/, for a faulty copy.
# exit 0 on a proof, 1 when eqcheck finds a difference, 2 on anything else (no answer, time-out, refusal)
# env: PLATFORM_DIR, PORT_PROOF_BASE (0477737), THREADS (4), PORT_PROOF_BUDGET (1200)
set -uo pipefail

if [ $# -lt 2 ]; then
  echo "usage: port_proof.sh UNIT WORK_DIR [SOURCE..]"
  exit 2
fi
unit=$1
shift
base=${PORT_PROOF_BASE:-0477737}
threads=${THREADS:-4}
budget=${PORT_PROOF_BUDGET:-1200}
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}

fail() {
  echo "port_proof $unit: FAIL $*"
  exit 2
}

# eqcheck refuses paths through links and inputs in its own folder
work=$(realpath -m "$1")
shift
rm -rf "$work"
mkdir -p "$work/in" "$work/golden" || fail "cannot make $work"

# unit sources, release 1.3 and the release 1.2 files of the same names
parameters=()
control_rule=on
case $unit in
  droop_filter)
    window=$(sed -n 's/.*parameter int DROOP_WINDOW = \([0-9]*\).*/\1/p' rtl/bourne_avs.sv)
    test -n "$window" || fail "no DROOP_WINDOW in rtl/bourne_avs.sv"
    parameters=(-G "WINDOW=$window")
    sources=(rtl/clock_gate.sv rtl/droop_filter.sv)
    golden_files=(clock_gate.sv droop_filter.sv)
    clocks="'clk'"
    ;;
  calibration)
    sources=(rtl/cal_ram.sv rtl/clock_gate.sv rtl/calibration.sv)
    golden_files=(cal_ram.sv calibration.sv)
    clocks="'clk'"
    ;;
  reg_access)
    sources=(rtl/avs_pkg.sv rtl/sync_2ff.sv rtl/clock_gate.sv rtl/config_word.sv rtl/reg_access.sv)
    golden_files=(avs_pkg.sv sync_2ff.sv reg_access.sv)
    clocks="'clk_free', 'clk_reduce', 'clk_droop', 'clk_hist', 'clk_trace', 'clk_cal'"
    control_rule=off
    ;;
  *)
    fail "unknown unit"
    ;;
esac

# faulty copies replace the files of the same name
for replacement in "$@"; do
  test -f "$replacement" || fail "no source $replacement"
  found=0
  for i in "${!sources[@]}"; do
    if [ "$(basename "${sources[$i]}")" = "$(basename "$replacement")" ]; then
      sources[$i]=$replacement
      found=1
    fi
  done
  [ $found -eq 1 ] || fail "$replacement replaces no source of the unit"
done

git rev-parse -q --verify "$base^{commit}" > /dev/null || fail "no commit $base"
golden=()
for file in "${golden_files[@]}"; do
  git show "$base:rtl/$file" > "$work/golden/$file" 2> /dev/null || fail "rtl/$file not in $base"
  golden+=("$work/golden/$file")
done

# Release 1.2 has no scan_en on these two units. The port is added unread after rst, so that both
# designs have the same ports and the constant holds it in both.
if [ "$unit" != droop_filter ]; then
  grep -q '^ *input  logic *scan_en,' "$work/golden/$unit.sv" && fail "release 1.2 $unit already has scan_en"
  sed -i -E '0,/^( *)input  logic( *)rst,$/s//&\n\1input  logic\2scan_en,/' "$work/golden/$unit.sv"
  grep -q '^ *input  logic *scan_en,' "$work/golden/$unit.sv" || fail "no rst port in release 1.2 $unit"
fi

# slow corner cells of every threshold, the calibration macro last
libraries=()
for vt in LVT RVT SLVT; do
  for group in AO INVBUF OA SIMPLE SEQ; do
    libraries+=($(ls "$platform"/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*))
  done
done
libraries+=("$platform/lib/NLDM/fakeram7_256x32.lib")
for library in "${libraries[@]}"; do
  test -f "$library" || fail "no library $library"
done
library_flags=$(printf -- '--lib %s ' "${libraries[@]}")

# reference from the release 1.2 RTL
gatesyn ref --top "$unit" "${parameters[@]}" $library_flags --findings "$work/in/ref.findings" \
  -o "$work/in/ref.v" "${golden[@]}" > "$work/ref.log" 2>&1 || { tail -5 "$work/ref.log"; fail "reference not written"; }

# release 1.3 netlist, with the block synthesis' cell bars and register rules
dont_use=()
for pattern in '*x1p*_ASAP7*' '*xp*_ASAP7*' 'SDF*' 'ICG*' 'DFFHQx4*' 'DFFLQ*' 'DHL*' 'DLL*'; do
  dont_use+=(--dont-use "$pattern")
done
gatesyn --top "$unit" "${parameters[@]}" $library_flags "${dont_use[@]}" --threads "$threads" --period 943 \
  --reset rst --same-polarity --registers keep --stages "$work/in/stages" -o "$work/in/net.v" "${sources[@]}" \
  > "$work/synth.log" 2>&1 || { tail -5 "$work/synth.log"; fail "synthesis of release 1.3 $unit failed"; }

# Two proofs chain the release 1.3 RTL to release 1.2: the netlist against its own RTL, then the release
# 1.2 RTL against the same netlist. The checker takes no word-level reference as its second design.
gatesyn ref --top "$unit" "${parameters[@]}" $library_flags --findings "$work/in/rtl.findings" \
  -o "$work/in/rtl.v" "${sources[@]}" > "$work/rtl.log" 2>&1 || { tail -5 "$work/rtl.log"; fail "reference of release 1.3 not written"; }

prove() {
  local name=$1
  local reference=$2
  local golden_x=free
  if grep -qE '^(x|undriven|full_case|parallel_case)\b' "$work/in/$reference.findings"; then
    golden_x=dont_care
  fi

  {
    echo "input_paths:"
    echo "  - ['in/$reference.v', 'in/$reference.v.boxes']"
    echo "  - ['in/net.v', 'in/$reference.v.boxes']"
    echo "verilog_design1_top: '$unit'"
    echo "verilog_design2_top: '$unit'"
    echo "liberty_files: [$(printf "'%s', " "${libraries[@]}" | sed 's/, $//')]"
    echo "mode: replace"
    echo "golden_x: $golden_x"
    echo "coarse_cells: true"
    echo "clock: [$clocks]"
    echo "control_rule: $control_rule"
    echo "reset: {rst: 1}"
    echo "reset_cycles: 1"
    echo "constants: {scan_en: 0}"
    echo "hints: ['in/stages']"
    echo "threads: $threads"
    echo "budget_wall_s: $budget"
    echo "report_json: '$name.json'"
    echo "log_file: '$name.log'"
    echo "trace_vcd: '$name.vcd'"
  } > "$work/$name.yaml"

  # the outer limit only catches a checker that overruns its own budget
  local start=$(date +%s)
  (cd "$work" && timeout $((budget + 300)) eqcheck --config "$name.yaml" > "$name.out" 2>&1)
  status=$?
  seconds=$(($(date +%s) - start))
  verdict=$(grep -h 'Verdict:' "$work/$name.out" | tail -1 | sed 's/.*Verdict: //')
  if [ $status -eq 124 ]; then
    verdict="no verdict after $((budget + 300)) s"
  fi
  grep -h -e 'Found difference for PO' -e 'diagnosis:' "$work/$name.out" | \
    sed -E 's/.*(diagnosis|Found difference for PO): /  \1: /' | head -8
  [ $status -eq 0 ] && [[ $verdict == EQUIVALENT* ]]
}

if ! prove synthesis rtl; then
  fail "exit $status in ${seconds} s, the netlist is not proved equal to release 1.3 $unit: ${verdict:-no verdict}"
fi
synthesis_seconds=$seconds

if prove port ref; then
  echo "port_proof $unit: PASS in ${seconds} s against $base (netlist against its RTL in ${synthesis_seconds} s), $verdict"
  exit 0
fi
echo "port_proof $unit: FAIL exit $status in ${seconds} s against $base, ${verdict:-no verdict}"
if [ $status -eq 1 ]; then
  test -s "$work/port.vcd" && echo "  waves of the difference: $work/port.vcd"
  exit 1
fi
exit 2
