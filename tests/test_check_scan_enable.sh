#!/usr/bin/env bash
# Scan enable check test
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
shift_sdc=$root/constraints/rance_egr_shift.sdc
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failures=0

# Run the check with other constraints or on another database
run_case() {
  make -C "$root" --no-print-directory check-scan-enable ${2:+SCAN_ENABLE_ODB="$2"} \
    SCAN_ENABLE_SDC="$work/$1.sdc" SCAN_ENABLE_LOG="test_check_scan_enable_$1" > "$work/$1.log" 2>&1
}

# Expect a failure with the given line in the log
expect_failure() {
  local name=$1 pattern=$2 what=$3 database=${4:-}
  echo "test_check_scan_enable: checking $name, expecting a failure"
  if run_case "$name" "$database"; then
    echo "test_check_scan_enable: FAIL: $name passed"
    failures=$((failures + 1))
  elif grep -q -E "$pattern" "$work/$name.log"; then
    grep 'check_scan_enable: \(setup\|hold\)' "$work/$name.log"
    echo "test_check_scan_enable: ok: $what"
  else
    echo "test_check_scan_enable: FAIL: $name failed for another reason"
    tail -5 "$work/$name.log"
    failures=$((failures + 1))
  fi
}

# Hold scan enable at 1 by case analysis
if ! grep -q '^set_input_delay .* \[get_ports scan_en\]$' "$shift_sdc"; then
  echo "test_check_scan_enable: FAIL: no scan_en input delay in $shift_sdc to build the cases from"
  exit 1
fi
sed '/^# Drivers and loads$/i set_case_analysis 1 [get_ports scan_en]\n' "$shift_sdc" > "$work/held.sdc"
expect_failure held 'setup to clk flops: FAIL \(0 of [0-9]+ pins timed\) no setup path from scan_en on clk' \
  "scan_en held at 1 rejected"

# Give scan enable an arrival on clk alone
sed '/-add_delay \[get_ports scan_en\]$/d' "$shift_sdc" > "$work/core_clock_only.sdc"
expect_failure core_clock_only 'hold to hclk flops: FAIL \(0 of [0-9]+ pins timed\)' \
  "scan_en without an hclk arrival rejected"

# Let scan enable arrive 9,990 ps into the 10,000 ps shift period
# No buffered net reaches its pins in 10 ps, so setup must fail on clk.
sed 's/-max 4000 \[get_ports scan_en\]$/-max 9990 [get_ports scan_en]/' "$shift_sdc" > "$work/late.sdc"
if cmp -s "$shift_sdc" "$work/late.sdc"; then
  echo "test_check_scan_enable: FAIL: no scan_en clk budget in $shift_sdc to build the case from"
  failures=$((failures + 1))
else
  expect_failure late 'setup to clk flops: FAIL \([0-9]+ of [0-9]+ pins timed\) worst slack -' \
    "scan_en missing its setup rejected"
fi

# Drop scan enable's hclk minimum from the repairs' constraints
flow_constraints=$root/flow/flow_constraints.tcl
sed '/-min 0 -add_delay \[get_ports scan_en\]$/d' "$flow_constraints" > "$work/no_hclk_hold.tcl"
if cmp -s "$flow_constraints" "$work/no_hclk_hold.tcl"; then
  echo "test_check_scan_enable: FAIL: no scan_en hclk minimum in $flow_constraints to build the case from"
  failures=$((failures + 1))
else
  echo "test_check_scan_enable: repairing without scan_en's hclk minimum, expecting a failure"
  if make -C "$root" --no-print-directory scan-enable-trial FLOW_CONSTRAINTS_TCL="$work/no_hclk_hold.tcl" \
      SCAN_ENABLE_ODB="$work/no_hclk_hold.odb" > "$work/no_hclk_hold_trial.log" 2>&1; then
    echo "test_check_scan_enable: FAIL: the repair trial passed without scan_en's hclk minimum"
    failures=$((failures + 1))
  elif grep -q 'time no hold from scan_en on hclk' "$work/no_hclk_hold_trial.log"; then
    echo "test_check_scan_enable: ok: repairs without scan_en's hclk hold rejected"
  else
    echo "test_check_scan_enable: FAIL: the repair trial failed for another reason"
    tail -5 "$work/no_hclk_hold_trial.log"
    failures=$((failures + 1))
  fi
fi

if ((failures)); then
  echo "test_check_scan_enable: FAIL ($failures)"
  exit 1
fi
echo "test_check_scan_enable: PASS"
