# Hand-off manifest

import argparse
import datetime
import hashlib
import os
import re
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("folder", help="hand-off folder")
parser.add_argument("--database", required=True, help="final database the views were written from")
parser.add_argument("--source", default="", help="run that made the database")
arguments = parser.parse_args()

CONTENTS = [
    (r"rance_egr\.gds$", "layout of the routed block, with empty cells for the memory macros"),
    (r"rance_egr\.lef$", "abstract: outline, signal pins, supply pins on M9, obstructions"),
    (r"rance_egr_(slow|fast)\.lib$", "timing model at {corner}, functional mode with scan arcs"),
    (r"rance_egr_(slow|fast)\.spef$", "parasitics extracted from the routed block, {corner}"),
    (r"rance_egr_(func|shift)_(slow|fast)\.sdc$", "constraints of the {mode} mode, port delays at the pins for {corner}"),
    (r"rance_egr\.v$", "final netlist with scan chains, without physical-only cells"),
    (r"pin_order\.csv$", "side, layer and position of every signal pin, in order along each edge"),
    (r"tech_setup\.sh$", "memory set-up script, removes the withdrawn macro shapes"),
    (r"rance_egr\.limits\.toml$", "the specification's limits for sign-off"),
]
CORNERS = {"slow": "SS", "fast": "FF"}

ESTIMATES = [
    "The timing models rest on the memory macros' typical-only views where a port path passes through a macro; "
    "the count of such paths is in each model's header.",
    "Both SPEF files come from the one set of ASAP7 extraction rules, so they differ only in their date line.",
    "The port delays of each SDC are the port budgets moved by the mean register clock arrival of this database "
    "at that corner; they change with every new clock tree.",
    "The kit has no layout of the memory macros, so the GDS holds empty cells for fakeram7_64x256, "
    "fakeregfile_64x64 and fakeregfile_32x46; merge their layout from the memory release.",
]


def describe(name):
    for pattern, text in CONTENTS:
        match = re.search(pattern, name)
        if match:
            groups = match.groups()
            corner = CORNERS.get(groups[-1], "") if groups else ""
            mode = groups[0] if len(groups) == 2 else ""
            return text.format(corner=corner, mode=mode)
    return None


def checksum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


if not os.path.isfile(arguments.database):
    print(f"handoff_manifest: FAIL: no database {arguments.database}")
    sys.exit(1)

# Identify the commit and the database
root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
commit = subprocess.run(["git", "rev-parse", "HEAD"], cwd=root, capture_output=True, text=True).stdout.strip()
dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], cwd=root,
                       capture_output=True, text=True).stdout.strip()
if not commit:
    print("handoff_manifest: FAIL: no git commit")
    sys.exit(1)
modified = datetime.datetime.fromtimestamp(os.path.getmtime(arguments.database), datetime.timezone.utc)

# Describe every file of the set
rows = []
unknown = []
for name in sorted(os.listdir(arguments.folder)):
    path = os.path.join(arguments.folder, name)
    if name == "README" or not os.path.isfile(path):
        continue
    text = describe(name)
    if text is None:
        unknown.append(name)
        continue
    print(f"handoff_manifest: {name}", flush=True)
    rows.append((name, os.path.getsize(path), checksum(path), text))
if unknown:
    print(f"handoff_manifest: FAIL: files of no known kind: {' '.join(unknown)}")
    sys.exit(1)
expected = {pattern for pattern, _ in CONTENTS}
found = {pattern for pattern, _ in CONTENTS for name, *_ in rows if re.search(pattern, name)}
if expected - found:
    print(f"handoff_manifest: FAIL: missing {' '.join(sorted(expected - found))}")
    sys.exit(1)

# Read the mean clock arrivals from the constraints
arrivals = []
for name, *_ in rows:
    if name.startswith("rance_egr_func_") and name.endswith(".sdc"):
        with open(os.path.join(arguments.folder, name)) as handle:
            for line in handle:
                if line.startswith("# Mean register clock arrival"):
                    arrivals.append(f"{name}: {line[2:].strip()}")

with open(os.path.join(arguments.folder, "README"), "w") as manifest:
    manifest.write("Rance-EGR hand-off set\n\n")
    manifest.write(f"Written by make handoff (scripts/handoff_manifest.py) at commit {commit}"
                   + (" with uncommitted changes" if dirty else "") + ".\n")
    manifest.write(f"Source: {arguments.source or 'not named'}.\n")
    manifest.write(f"Database: {os.path.abspath(arguments.database)}, {os.path.getsize(arguments.database)} bytes, "
                   f"modified {modified:%Y-%m-%d %H:%M} UTC, sha256 {checksum(arguments.database)}.\n\n")
    manifest.write("Files:\n\n")
    width = max(len(name) for name, *_ in rows)
    for name, size, digest, text in rows:
        manifest.write(f"  {name:<{width}}  {size:>10}  {digest}\n  {'':<{width}}  {text}\n")
    manifest.write("\nMean register clock arrival of the database:\n\n")
    for line in arrivals:
        manifest.write(f"  {line}\n")
    manifest.write("\nEstimates:\n\n")
    for line in ESTIMATES:
        manifest.write(f"  {line}\n")
print(f"handoff_manifest: {len(rows)} files listed in {os.path.join(arguments.folder, 'README')}")
