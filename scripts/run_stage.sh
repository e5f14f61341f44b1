#!/bin/bash
# Runs a stage only when the content of its inputs or its command has changed since its last run.
# usage: run_stage.sh STAMP [-i INPUT].. [-o OUTPUT].. -- COMMAND..
set -euo pipefail

stamp=$1
shift
inputs=()
outputs=()
while [ "$1" != "--" ]; do
  case $1 in
    -i) inputs+=("$2"); shift 2 ;;
    -o) outputs+=("$2"); shift 2 ;;
    *) echo "run_stage.sh: unknown option $1" >&2; exit 2 ;;
  esac
done
shift

key=$(
  {
    printf '%s\n' "${*//$PWD/.}"
    for file in "${inputs[@]}"; do
      printf '%s ' "${file#$PWD/}"
      sha256sum < "$file"
    done
  } | sha256sum | cut -c1-64
)

if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$key" ]; then
  missing=0
  for file in "${outputs[@]}"; do
    [ -e "$file" ] || missing=1
  done
  if [ $missing -eq 0 ]; then
    echo "$(basename "$stamp"): inputs unchanged, stage skipped"
    exit 0
  fi
fi

rm -f "$stamp"
"$@"
for file in "${outputs[@]}"; do
  if [ ! -e "$file" ]; then
    echo "$(basename "$stamp"): $file was not written" >&2
    exit 1
  fi
done
mkdir -p "$(dirname "$stamp")"
echo "$key" > "$stamp"
