#!/bin/bash
set -uo pipefail

lef=$VIEW_DIR/bourne_avs.lef
liberty=$VIEW_DIR/bourne_avs_slow.lib
status=0

# faulty copies
sed '/^  PIN thr_level\[3\]$/,/^  END thr_level\[3\]$/ s/RECT .*/RECT  0 20.0 0.084 20.024 ;/' "$lef" > "$WORK_DIR/moved.lef"
sed '/^  PIN mon_valid\[17\]$/,/^  END mon_valid\[17\]$/d' "$lef" > "$WORK_DIR/removed.lef"
sed '/pin("thr_level\[3\]")/,/^    }/ { /^      timing() {/,/^      }/d }' "$liberty" > "$WORK_DIR/no_arc.lib"

for case in "moved $WORK_DIR/moved.lef $liberty" "removed $WORK_DIR/removed.lef $liberty" "no_arc $lef $WORK_DIR/no_arc.lib"; do
  read -r name case_lef case_liberty <<< "$case"
  if cmp -s "$case_lef" "$lef" && cmp -s "$case_liberty" "$liberty"; then
    echo "check_views_bad: FAIL the $name copy has no fault, the views' format has changed"
    status=1
    continue
  fi
  env VIEW_LEF="$case_lef" VIEW_LIBERTY="$case_liberty" $VIEW_CHECK > "$WORK_DIR/$name.log" 2>&1
  result=$?
  if [ $result -ne 0 ] && grep -q '^FAIL' "$WORK_DIR/$name.log" && ! grep -q 'could not run' "$WORK_DIR/$name.log"; then
    echo "check_views_bad: $name found"
    grep -E '^FAIL' "$WORK_DIR/$name.log" | sed 's/^/  /'
  else
    echo "check_views_bad: FAIL the check did not find the fault of the $name copy (exit $result)"
    status=1
  fi
done
exit $status
