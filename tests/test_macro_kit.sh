#!/usr/bin/env bash
# Macro kit test
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failures=0

# Build the kit
echo "test_macro_kit: building the kit in $work/kit"
if ! "$root/flow/tech_setup.sh" "$work/kit"; then
  echo "test_macro_kit: FAIL: tech_setup did not run"
  exit 1
fi
if cat "$work/kit/macros.tcl" "$work/kit/macros.mk" | grep -v -i withdrawn | grep -q -E 'fakeram7_256x256|fakeram_256x128'; then
  echo "test_macro_kit: FAIL: a withdrawn shape is in the macro lists"
  failures=$((failures + 1))
fi

# Link one netlist against the kit
link_case() {
  KIT_DIR=$work/kit NETLIST=$root/tests/cases/$1.v TOP=$1 \
    openroad -exit -no_init -no_splash "$root/scripts/check_netlist_macros.tcl" > "$work/$1.log" 2>&1
}

# Expect the withdrawn shape to fail at link
echo "test_macro_kit: linking withdrawn_macro, expecting a failure"
if link_case withdrawn_macro; then
  echo "test_macro_kit: FAIL: withdrawn_macro linked"
  failures=$((failures + 1))
elif grep -q 'master fakeram7_256x256 not found' "$work/withdrawn_macro.log"; then
  echo "test_macro_kit: ok: fakeram7_256x256 rejected"
else
  echo "test_macro_kit: FAIL: withdrawn_macro failed for another reason"
  tail -5 "$work/withdrawn_macro.log"
  failures=$((failures + 1))
fi

# Expect the released shape to link
echo "test_macro_kit: linking allowed_macro, expecting a pass"
if link_case allowed_macro && grep -q 'check_netlist_macros: PASS' "$work/allowed_macro.log"; then
  echo "test_macro_kit: ok: fakeram7_64x256 linked"
else
  echo "test_macro_kit: FAIL: allowed_macro did not link"
  tail -5 "$work/allowed_macro.log"
  failures=$((failures + 1))
fi

if ((failures)); then
  echo "test_macro_kit: FAIL ($failures)"
  exit 1
fi
echo "test_macro_kit: PASS"
