#!/usr/bin/env bash
# Runs each CI step in order, keeps going after a failure, and closes with one count line.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    printf '%-28s pass  %5d s\n' "$name" $((SECONDS - start))
  else
    failed=$((failed + 1))
    failures+=("$name")
    printf '%-28s FAIL  %5d s  (build/ci/%s.log)\n' "$name" $((SECONDS - start)) "$name"
    tail -n 25 "$log" | sed 's/^/    /'
  fi
}

# FUNCTION
step signoff-slice-function make ci-signoff-slice
step signoff-top-function make ci-signoff-top
step signoff-eco-function make ci-signoff-eco
step sim-eco make sim-eco
step signoff-meco-function make ci-signoff-meco
step sim-meco make sim-meco

# SLICE THROUGH PLACEMENT
step slice-place make slice-place
step slice-equivalence make slice-equivalence
step slice-equivalence-fault make slice-equivalence-fault
step slice-early make slice-early
step check-floorplan-slice make check-floorplan-slice

# TOP ON ITS SYNTHESIZED NETLIST
# The top's synthesis reads the slice's abstract, so the slice is taken to its views first.
step slice-abstract make slice-abstract
step top-synth make top-synth
step top-early make ci-top-early
step eco-synth make eco-synth

# OWN CHECKS ON BAD INPUTS
step check-selftest make check-selftest
step eco-patch-selftest make eco-patch-selftest
step check-eco-chains-selftest make check-eco-chains-selftest
step eco-drc-windows-selftest make eco-drc-windows-selftest
step check-spares-selftest make check-spares-selftest
step signoff-tools-selftest make signoff-tools-selftest

echo
[ $failed -eq 0 ] || echo "failed: ${failures[*]}"
echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ]
