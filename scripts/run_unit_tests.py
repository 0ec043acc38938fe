#!/usr/bin/env python3
"""Unit testbenches"""
import argparse
import json
import os
import pathlib
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent


def expand(paths):
    out = []
    for path in paths:
        out.append(os.path.expandvars(path))
    return out


def run_one(name, entry, build):
    folder = build / name
    folder.mkdir(parents=True, exist_ok=True)
    files = expand(entry["files"])
    command = ["verilator", "--binary", "--timing", "-j", "2", "--timescale", "1ns/1ps", "-Wno-SPECIFYIGN",
               "--top-module", entry["top"], "--Mdir", str(folder), "-o", "sim"]
    for name_value in entry.get("parameters", {}).items():
        command.append("-G%s=%s" % name_value)
    # Large benches build faster than they run, so skip C++ optimisation there.
    if entry.get("fast_build"):
        command += ["--unroll-count", "1", "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"]
    command += files
    print(f"unit {name}: building", flush=True)
    started = time.time()
    built = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    if built.returncode != 0:
        print(built.stdout[-4000:])
        print(built.stderr[-4000:])
        print(f"unit {name}: BUILD FAILED")
        return "ERROR"
    print(f"unit {name}: running", flush=True)
    ran = subprocess.run([str(folder / "sim")] + entry.get("plusargs", []), cwd=ROOT,
                         capture_output=True, text=True, timeout=entry.get("seconds", 120))
    lines = ran.stdout.strip().splitlines()
    for line in lines[-5:]:
        print(f"  {line}")
    verdicts = [line.strip() for line in lines if line.strip() == "UNIT PASS" or line.strip().startswith("UNIT FAIL")]

    # Give a verdict only to a bench that ran to its own end
    # A crash or a run without exactly one verdict line is an error, which a
    # listed miss does not cover.
    if ran.returncode != 0 or len(verdicts) != 1:
        status = "ERROR"
    else:
        status = "PASS" if verdicts == ["UNIT PASS"] else "FAIL"
    print(f"unit {name}: {status} in {time.time() - started:.0f} s", flush=True)
    return status


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build/unit")
    parser.add_argument("--manifest", default="tests/unit/manifest.json")
    parser.add_argument("names", nargs="*")
    args = parser.parse_args()
    manifest = json.loads((ROOT / args.manifest).read_text())
    build = ROOT / args.build
    names = args.names or sorted(manifest)
    failed = []
    missed = []
    for name in names:
        entry = manifest[name]
        try:
            status = run_one(name, entry, build)
        except subprocess.TimeoutExpired:
            print(f"unit {name}: TIMEOUT")
            status = "ERROR"

        # Hold a listed miss to its listing
        # A bench that is known to fail stays in the run and is reported as a
        # miss when it runs and fails. Once it passes, its listing is stale, and
        # a build failure, crash or time-out fails the run whether listed or not.
        if "miss" in entry and status == "FAIL":
            print(f"unit {name}: MISS (listed: {entry['miss']})")
            missed.append(name)
        elif "miss" in entry and status == "PASS":
            print(f"unit {name}: listed as a miss but passes, remove its listing")
            failed.append(name)
        elif status != "PASS":
            failed.append(name)
    if missed:
        print("UNIT LISTED MISSES: " + " ".join(missed))
    if failed:
        print("UNIT TESTS FAILED: " + " ".join(failed))
        sys.exit(1)
    print(f"UNIT TESTS PASS ({len(names) - len(missed)} of {len(names)}, {len(missed)} listed misses)")


if __name__ == "__main__":
    main()
