#!/bin/bash
# Unit runner self-test

# Check that a listed miss whose bench does not build fails the run
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
cat > "$work/manifest.json" <<'JSON'
{
  "broken": {
    "top": "missing_tb",
    "files": ["tests/unit/missing_tb.sv"],
    "miss": "a listed miss whose bench cannot be built"
  }
}
JSON
echo "test_unit_runner: a listed miss that does not build"
if python3 "$root/scripts/run_unit_tests.py" --build "$work/build" --manifest "$work/manifest.json" > "$work/log" 2>&1; then
  echo "test_unit_runner: FAIL: the runner passed a bench that did not build"
  exit 1
fi
if ! grep -q "UNIT TESTS FAILED: broken" "$work/log"; then
  echo "test_unit_runner: FAIL: the runner did not name the broken bench"
  tail -5 "$work/log"
  exit 1
fi
echo "test_unit_runner: PASS"
