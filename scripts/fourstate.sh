#!/bin/bash
# Four-state reset check of the RTL (Icarus)
# Usage: scripts/fourstate.sh [project root]

set -u

root=$(cd "${1:-$(dirname "$0")/..}" && pwd)
build=${FOURSTATE_BUILD:-$root/build/fourstate}
mkdir -p "$build" || exit 1
echo "fourstate: design from $root/design.json, build in $build"

# Collect RTL, macro models and include folders from design.json
python3 -c '
import json, os, sys
root = sys.argv[1]
design = json.load(open(os.path.join(root, "design.json")))
found = []
def walk(item):
    if isinstance(item, str):
        if item.endswith((".v", ".sv")):
            found.append(item)
    elif isinstance(item, list):
        for element in item:
            walk(element)
    elif isinstance(item, dict):
        for element in item.values():
            walk(element)
walk(design.get("files") or [])
walk(design.get("macros") or [])
# Macros named without a file take their own model from model/macros
for macro in design.get("macros") or []:
    if isinstance(macro, str) and not macro.endswith((".v", ".sv")):
        for suffix in (".sv", ".v"):
            model = os.path.join("model", "macros", macro + suffix)
            if os.path.exists(os.path.join(root, model)):
                found.append(model)
                break
        else:
            sys.exit("no model of macro " + macro)
seen = set()
with open(sys.argv[2], "w") as files:
    for name in found:
        path = os.path.expandvars(name)
        if not os.path.isabs(path):
            path = os.path.join(root, path)
        if path not in seen:
            seen.add(path)
            files.write(path + "\n")
with open(sys.argv[3], "w") as options:
    for folder in design.get("inc") or []:
        options.write("-I" + os.path.join(root, os.path.expandvars(folder)) + "\n")
    for name, value in (design.get("defines") or {}).items():
        options.write("-D%s=%s\n" % (name, value) if value is not None else "-D%s\n" % name)
' "$root" "$build/files.txt" "$build/options.txt" || { echo "fourstate: FAIL, design.json not readable"; exit 1; }

# Use the kit's cell model when design.json names none for the clock gate cell
if ! grep -q "module ICGx1_ASAP7_75t_R" $(cat "$build/files.txt") 2>/dev/null; then
  cells="$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
  [ -f "$cells" ] || { echo "fourstate: FAIL, no model of ICGx1_ASAP7_75t_R"; exit 1; }
  echo "$cells" >> "$build/files.txt"
fi
while read -r name; do
  [ -f "$name" ] || { echo "fourstate: FAIL, missing $name"; exit 1; }
done < "$build/files.txt"
echo "fourstate: $(wc -l < "$build/files.txt") source files"

# Compile
iverilog -g2012 -o "$build/fourstate.vvp" -s fourstate_tb $(cat "$build/options.txt") \
  $(cat "$build/files.txt") "$root/tests/fourstate/fourstate_tb.sv" > "$build/compile.log" 2>&1
status=$?
grep -i "error" "$build/compile.log" | head -20
if [ $status -ne 0 ]; then
  echo "fourstate: FAIL, iverilog exited with $status (see $build/compile.log)"
  exit 1
fi

# Simulate
vvp -n "$build/fourstate.vvp" > "$build/fourstate.log" 2>&1
status=$?
grep -v "^VCD" "$build/fourstate.log"
if [ $status -ne 0 ] || ! grep -q "^FOURSTATE PASS" "$build/fourstate.log" || grep -q "FOURSTATE FAIL" "$build/fourstate.log"; then
  echo "fourstate: FAIL"
  exit 1
fi
echo "fourstate: PASS"
exit 0
