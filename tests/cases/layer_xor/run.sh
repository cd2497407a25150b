#!/usr/bin/env bash
# Each case compares a tiny A0 GDS with a changed copy and must end as listed.
set -u
cd "$(dirname "$0")/../../.."
work=${LAYER_XOR_WORK:-build/layer_xor_test}
python=${PYTHON_EXE:-python3}
rm -rf "$work"
mkdir -p "$work"
"$python" tests/cases/layer_xor/make_cases.py "$work" || { echo "cannot write the test GDS"; exit 1; }

passed=0
failed=0

# case EXPECTED A0 A1 TOP
case_run() {
  local name=$1 expected=$2
  shift 2
  "$python" eco/layer_xor.py "$@" >"$work/$name.out" 2>&1
  local status=$?
  local verdict
  verdict=$(grep -E "^LAYER XOR (PASS|FAIL)" "$work/$name.out" | tail -n 1)
  if [ "$expected" = pass ] && [ $status -eq 0 ] && [[ $verdict == "LAYER XOR PASS"* ]]; then
    result=ok
  elif [ "$expected" = fail ] && [ $status -eq 1 ] && [[ $verdict == "LAYER XOR FAIL"* ]]; then
    result=ok
  else
    result=wrong
  fi
  printf '%-17s expected %-4s  exit %d  %s  %s\n' "$name" "$expected" $status "$result" \
    "$(grep -vE '^(layers below M1|layer  |LAYER XOR)' "$work/$name.out" | grep -vE '  (0|absent in both)$' | head -n 1)"
  if [ $result = ok ]; then passed=$((passed + 1)); else failed=$((failed + 1)); fi
}

case_run equal pass "$work/a0.gds" "$work/a1_equal.gds" level_top
case_run cell_moved fail "$work/a0.gds" "$work/a1_cell_moved.gds" level_top
case_run m2_changed pass "$work/a0.gds" "$work/a1_m2_changed.gds" level_top
case_run v0_added fail "$work/a0.gds" "$work/a1_v0_added.gds" level_top
case_run active_added fail "$work/a0.gds" "$work/a1_active_added.gds" level_top
case_run slvt_added fail "$work/a0.gds" "$work/a1_slvt_added.gds" level_top
case_run label_moved pass "$work/a0.gds" "$work/a1_label_moved.gds" level_top
case_run lisd_label_moved fail "$work/a0.gds" "$work/a1_lisd_label_moved.gds" level_top
case_run no_front_end fail "$work/a1_no_front_end.gds" "$work/a1_no_front_end.gds" level_top
case_run top_missing fail "$work/a0.gds" "$work/a1_equal.gds" no_such_cell
case_run file_missing fail "$work/a0.gds" "$work/no_such_file.gds" level_top
case_run lyp_missing fail "$work/a0.gds" "$work/a1_equal.gds" level_top --lyp "$work/no_such.lyp"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
