#!/usr/bin/env bash
# Test of the slew report reader of the repair before fill
# The repair reads every line of OpenSTA's slew violator report; a report with
# a line it does not know must stop it, and a well-formed one gives its pins.
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

cat > "$work/test.tcl" <<TCL
source $root/flow/route_repair_vt.tcl
set good "max slew

Pin                                        Limit        Slew       Slack
------------------------------------------------------------------------
u_a.q\\\$_DFF_P_/SI    0.320000    0.408659   -0.088659 (VIOLATED)
place1/A                            0.320000    0.404205   -0.084205 (VIOLATED)
u_a.q\\\$_DFF_P_/SI    0.320000    0.400000   -0.080000 (VIOLATED)
"
set pins [parse_slew_violators \$good]
if { \$pins != [list {u_a.q\$_DFF_P_/SI} place1/A] } {
  puts "test_route_repair_parse: FAIL: good report gave {\$pins}"
  exit 1
}
puts "test_route_repair_parse: good report gives [llength \$pins] pins"
set bad "\${good}place2/A    0.320000    0.404205   -0.084205 (MET)\n"
if { ![catch { parse_slew_violators \$bad } message] } {
  puts "test_route_repair_parse: FAIL: a report with an unknown line was read"
  exit 1
}
puts "test_route_repair_parse: unknown line stops the reader: \$message"
puts "test_route_repair_parse: PASS"
TCL
openroad -exit -no_init -no_splash "$work/test.tcl" 2>&1 | tee "$work/log" | grep '^test_route_repair_parse:'
if ! grep -q '^test_route_repair_parse: PASS' "$work/log"; then
  echo "test_route_repair_parse: FAIL, the log ends:"
  tail -5 "$work/log"
  exit 1
fi
