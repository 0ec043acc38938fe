#!/usr/bin/env bash
# Flop count by module
set -euo pipefail

cd "$(dirname "$0")/.."
build=${1:-build/count}
mkdir -p "$build"

# Read the macro and cell views, then the RTL with its hierarchy kept
files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
lib=$FLOW_HOME/platforms/asap7/lib/NLDM
cat > "$build/count.ys" <<YOSYS
read_liberty -lib $lib/fakeram7_64x256.lib $lib/fakeregfile_64x64.lib $lib/fakeregfile_32x46.lib
read_liberty -lib $lib/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
read_slang --keep-hierarchy --top rance_egr $files
hierarchy -top rance_egr
synth -top rance_egr
opt_clean
tee -q -o $build/stat.txt stat
YOSYS
echo "count_flops: synthesizing with hierarchy"
yosys -q -s "$build/count.ys" > "$build/yosys.log" 2>&1

# Sum flop bits per module type
python3 - "$build/stat.txt" <<'PYTHON'
import re
import sys
from collections import defaultdict

text = open(sys.argv[1]).read()
totals = defaultdict(int)
copies = defaultdict(int)
for block in re.split(r"\n=== ", text)[1:]:
    name = block.split(" ===")[0].strip()
    base = re.sub(r"\$.*", "", name).lstrip("\\")
    if name.startswith("design hierarchy"):
        continue
    bits = 0
    for count, cell in re.findall(r"^\s+(\d+)\s+\$_(\S*DFF\S*)", block, re.M):
        bits += int(count)
    totals[base] += bits
    copies[base] += 1
if not totals:
    sys.exit("count_flops: no module statistics found")
print(f"{'module':24} {'copies':>6} {'flops':>8}")
for name in sorted(totals, key=lambda n: -totals[n]):
    print(f"{name:24} {copies[name]:>6} {totals[name]:>8}")
print(f"{'total':24} {'':>6} {sum(totals.values()):>8}")
PYTHON
