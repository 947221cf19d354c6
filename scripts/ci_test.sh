#!/usr/bin/env bash
# the checks that every landing must pass; prints one line per check and a count
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci

check() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    echo "check $name: pass ($((SECONDS - start)) s)" > build/ci/$name.result
  else
    {
      echo "check $name: FAIL ($((SECONDS - start)) s), last lines of $log:"
      tail -n 30 "$log" | sed 's/^/    /'
    } > build/ci/$name.result
  fi
}

# The function checks and the unit benches run beside synthesis and placement, which take eight
# threads, so that the three lanes together stay within the machine's cores. The checks of the
# placed design run one at a time, because each make judges the stage stamps.
rm -f build/ci/*.result
(check unit_benches scripts/run_unit_tests.sh; check gating_bad_cases make gating-bad
  check rx_flag_bad_case make rx-flag-bad; check antenna_bad_case make antenna-strict-bad) &
check signoff_function make rtl-checks CHECK_JOBS=6 &
check placement make place
check signoff_early make early
check floorplan make check-floorplan
check floorplan_bad_cases make check-floorplan-bad
check gate_enables make gate-enables
check gate_enables_bad_case make gate-enables-bad
wait

passed=0
failed=0
for name in unit_benches gating_bad_cases rx_flag_bad_case antenna_bad_case signoff_function placement signoff_early floorplan \
    floorplan_bad_cases gate_enables gate_enables_bad_case; do
  if [ -f build/ci/$name.result ]; then
    cat build/ci/$name.result
  else
    echo "check $name: FAIL, no result"
  fi
  if grep -q ': pass (' build/ci/$name.result 2>/dev/null; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
