#!/usr/bin/env bash
# Checks run on every landing; prints one line per check and a closing count.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

check() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
    tail -15 "$log" | sed 's/^/    /'
  fi
}

# signoff exits 0 on PASS, PARTIAL and OPEN (misses listed as pending), 1 on FAIL
# Lock and function
check lock signoff lock
check part_function signoff run signoff/zls_part.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff_part
check top_function signoff run signoff/zls_top.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff_top

# Four-state reset check, and its failure on a missing reset
check xcheck make xcheck xcheck-test

# Reference model
check model_selftest python3 model/test_zls_model.py

# Pin order: the same ports in opposite orders get the same pins
check pin_order make pin-order-test

# Flow through global placement of the partition, the top's netlist, and the project's own checks
check flow make ci-flow

echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ]
