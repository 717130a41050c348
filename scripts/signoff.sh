#!/usr/bin/env bash
# Sign-off of both levels from their built layouts: the signoff command, then the project's own scripts.
# Every step runs even when an earlier one fails; the closing count decides the exit status.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/signoff_logs
passed=0
failed=0

step() {
  local name=$1
  shift
  local log=build/signoff_logs/$name.log
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
    tail -8 "$log" | sed 's/^/    /'
  fi
  grep -h '^SIGNOFF ' "$log" | sed 's/^/    /'
}

# signoff exits 0 on OPEN and PARTIAL too, so only its verdict SIGNOFF PASS counts as passed.
signoff_level() {
  signoff run "signoff/$1.toml" -j "${ZLS_SIGNOFF_JOBS:-8}" | tee /dev/stderr | grep -q "^SIGNOFF PASS"
}

# The partition first, since the top's check 'levels' reads its report.
step signoff_zls_part signoff_level zls_part
step signoff_zls_top signoff_level zls_top

# the project's own scripts
step ir_split python3 scripts/ir_split.py build/signoff/zls_part/report.json build/signoff/zls_top/report.json
step xcheck make --no-print-directory xcheck
step scan_shift make --no-print-directory scan-shift-part scan-shift-top
step flat_timing make --no-print-directory flat-timing
step clock_skew make --no-print-directory clock-skew
step port_timing make --no-print-directory port-timing
step own_checks_fail_on_bad_input make --no-print-directory check-tests scan-shift-test timing-scripts-test port-timing-test
step check_floorplan make --no-print-directory check-floorplan ZLS_PART_PLACED=build/flow/results/asap7/zls_part/eco/6_final.odb \
  ZLS_TOP_PLACED=build/flow/results/asap7/zls_top/eco/6_final.odb
step count_cells make --no-print-directory count-cells ZLS_PART_PLACED=build/flow/results/asap7/zls_part/eco/6_final.odb \
  ZLS_TOP_PLACED=build/flow/results/asap7/zls_top/eco/6_final.odb

echo "signoff: $passed passed, $failed failed"
[ $failed -eq 0 ]
