#!/usr/bin/env bash
# Each case must make scripts/xcheck.sh fail with its own message.
set -u
cd "$(dirname "$0")/../../.."
work=${XCHECK_WORK:-build/xcheck}
mkdir -p "$work"

passed=0
failed=0

# The unaltered design must pass, or no case can be judged.
if bash scripts/xcheck.sh >"$work/test-good.out" 2>&1; then
  passed=$((passed + 1))
else
  echo "unaltered design: the check failed, see $work/test-good.out"
  tail -n 5 "$work/test-good.out"
  failed=$((failed + 1))
fi

for case in tests/cases/xcheck/*.svh; do
  name=$(basename "$case" .svh)
  expect=$(sed -n 's|^// expect: ||p' "$case")
  bash scripts/xcheck.sh "$case" >"$work/test-$name.out" 2>&1
  status=$?
  if [ $status -ne 0 ] && grep -F -- "$expect" "$work/test-$name.out" >/dev/null; then
    passed=$((passed + 1))
  else
    echo "case $name: expected a failure with '$expect' (exit $status), see $work/test-$name.out"
    failed=$((failed + 1))
  fi
done

# a case file and an RTL folder that are not there
if bash scripts/xcheck.sh tests/cases/xcheck/nonexistent.svh >"$work/test-missing.out" 2>&1; then
  echo "case missing file: the check passed"
  failed=$((failed + 1))
else
  passed=$((passed + 1))
fi
if XCHECK_RTL=/nonexistent bash scripts/xcheck.sh >"$work/test-no-rtl.out" 2>&1; then
  echo "case missing RTL: the check passed"
  failed=$((failed + 1))
else
  passed=$((passed + 1))
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
