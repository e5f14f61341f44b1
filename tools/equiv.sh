#!/bin/bash
# Proves the flow's last netlist equal to the RTL with eqcheck. The scan chains are stitched by then,
# so scan_en is held low and scan_out is taken off both designs.
# env: EQUIV_DIR NETLIST STAGES RTL_FILES DROOP_WINDOW PLATFORM_DIR THREADS
set -euo pipefail

# eqcheck refuses paths through links and inputs in its own folder
work=$(realpath -m "$EQUIV_DIR")
rm -rf "$work"
mkdir -p "$work/in"

libraries=()
for vt in LVT RVT SLVT; do
  for group in AO INVBUF OA SIMPLE SEQ; do
    libraries+=($(ls "$PLATFORM_DIR"/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*))
  done
done
for macro in fakeregfile_32x46 fakeram_256x64 fakeram7_256x32; do
  libraries+=("$PLATFORM_DIR/lib/NLDM/$macro.lib")
done

gatesyn ref --top bourne_avs -G DROOP_WINDOW="$DROOP_WINDOW" \
  $(printf -- '--lib %s ' "${libraries[@]}") \
  --remove-port scan_out --findings "$work/in/ref.findings" \
  -o "$work/in/ref.v" $RTL_FILES

sed -e '/^module bourne_avs/,/;/s/^\( *\)scan_out,$//' \
    -e 's/^ output \[17:0\] scan_out;/ wire [17:0] scan_out;/' \
    "$NETLIST" > "$work/in/net.v"
cp -r "$(realpath "$STAGES")" "$work/in/stages"

golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case)\b' "$work/in/ref.findings"; then
  golden_x=dont_care
fi

{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: 'bourne_avs'"
  echo "verilog_design2_top: 'bourne_avs'"
  echo "liberty_files: [$(printf "'%s', " "${libraries[@]}" | sed 's/, $//')]"
  echo "mode: replace"
  echo "golden_x: $golden_x"
  echo "coarse_cells: true"
  echo "clock: ['mclk', 'pmc_clk', 'ring_clk']"
  echo "control_rule: off"
  echo "constants: {scan_en: 0}"
  echo "hints: ['in/stages']"
  echo "threads: $THREADS"
  echo "budget_wall_s: 900"
  echo "report_json: 'equiv.json'"
  echo "log_file: 'equiv.log'"
} > "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml
