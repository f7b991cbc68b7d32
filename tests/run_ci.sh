#!/bin/sh
# each step runs even when an earlier one failed, so one log shows every miss
passed=0
failed=0
failures=""

step() {
  name=$1
  shift
  echo "== $name"
  if "$@"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures="$failures $name"
  fi
}

step function make function
step flow make flow
step early make early
step floorplan-bad make check-floorplan-bad
step outline-bad make check-outline-bad
step spares make check-spares
step spares-bad make check-spares-bad
step route-bad make check-route-bad
step drc-cut make drc-cut
step drc-cut-bad make drc-cut-bad
step clocks-bad make clocks-bad
step crossings make crossings
step crossings-bad make crossings-bad
step equiv make equiv
step equiv-bad make equiv-bad
step gate-scan make gate-scan
step gate-scan-bad make gate-scan-bad
step gate-bist make gate-bist
step gate-bist-bad make gate-bist-bad
step gate-reset make gate-reset
step gate-power-cycle make gate-power-cycle
step gate-power-cycle-bad make gate-power-cycle-bad
step power-order make power-order
step power-order-bad make power-order-bad
step sequence make sequence
step sequence-bad make sequence-bad
step integration make integration
step integration-bad make integration-bad
step limit-ratio-bad make limit-ratio-bad
step current-density-bad make current-density-bad
step decap-probe make decap-probe
step decap-probe-bad make decap-probe-bad

[ -n "$failures" ] && echo "failed:$failures"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
