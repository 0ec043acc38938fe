#!/usr/bin/env bash
# Floorplan check test
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
placed=${1:-}
log=$(mktemp)
trap 'rm -f "$log"' EXIT
failures=0

# Expect the port bus pin on the south edge to fail
echo "test_check_floorplan: checking pin_wrong_edge.def, expecting a failure"
if CHECK_DEF=$root/tests/cases/pin_wrong_edge.def openroad -python -exit -no_splash \
  "$root/scripts/check_floorplan.py" > "$log" 2>&1; then
  echo "test_check_floorplan: FAIL: the wrong pin edge passed"
  failures=$((failures + 1))
elif grep -q 'pin sides: FAIL.*tx0_data\[0\] on the south edge, expected north' "$log"; then
  echo "test_check_floorplan: ok: tx0_data[0] on the south edge rejected"
else
  echo "test_check_floorplan: FAIL: the check failed for another reason"
  tail -5 "$log"
  failures=$((failures + 1))
fi

# Expect the same pin to differ from the pin order file
if grep -q 'pin order: FAIL.*tx0_data\[0\] at M5 (60.000, 0.050), expected M5' "$log"; then
  echo "test_check_floorplan: ok: tx0_data[0] away from its pin order position rejected"
else
  echo "test_check_floorplan: FAIL: the pin order check let tx0_data[0] pass"
  failures=$((failures + 1))
fi

# Expect a signal net routed on M8 to fail
echo "test_check_floorplan: checking signal_on_m8.def, expecting a failure"
if CHECK_DEF=$root/tests/cases/signal_on_m8.def openroad -python -exit -no_splash \
  "$root/scripts/check_floorplan.py" > "$log" 2>&1; then
  echo "test_check_floorplan: FAIL: the signal on M8 passed"
  failures=$((failures + 1))
elif grep -q 'routing layers: FAIL.*bufret0_data\[0\] routed on M8' "$log"; then
  echo "test_check_floorplan: ok: bufret0_data[0] on M8 rejected"
else
  echo "test_check_floorplan: FAIL: the check failed for another reason"
  tail -5 "$log"
  failures=$((failures + 1))
fi

# Expect the placed database to pass
echo "test_check_floorplan: checking ${placed:-<no database>}, expecting a pass"
if [[ -z $placed || ! -f $placed ]]; then
  echo "test_check_floorplan: FAIL: no placed database given"
  failures=$((failures + 1))
elif CHECK_ODB=$placed openroad -python -exit -no_splash "$root/scripts/check_floorplan.py" > "$log" 2>&1; then
  grep 'check_floorplan:' "$log"
  echo "test_check_floorplan: ok: placed database passed"
else
  grep 'check_floorplan:' "$log"
  echo "test_check_floorplan: FAIL: placed database failed"
  failures=$((failures + 1))
fi

if ((failures)); then
  echo "test_check_floorplan: FAIL ($failures)"
  exit 1
fi
echo "test_check_floorplan: PASS"
