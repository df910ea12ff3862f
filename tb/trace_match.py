#!/usr/bin/env python3
"""Runs every bench run on the trace baseline RTL, with the repairs in
tb/baseline_mends applied in name order, and on the current RTL, and compares
the port digest that each run prints (TRACE line)."""
import json
import os
import pathlib
import subprocess
import sys

root = pathlib.Path(__file__).resolve().parent.parent
build = root / os.environ.get("TRACE_BUILD", "build/trace")
design = json.loads((root / "design.json").read_text())
baseline = os.environ.get("TRACE_BASELINE") or (root / "tb" / "trace_baseline").read_text().split()[0]


def build_bench(name, rtl_root):
    obj = build / name / "obj"
    files = [str(rtl_root / path) for path in design["files"]]
    models = [str(root / f"models/{macro}.v") for macro in design["macros"]]
    bench = [str(root / path) for path in design["bench"]["files"]]
    command = ["verilator", "--binary", "--timing", "-j", "8", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", design["bench"]["top"],
               "-Mdir", str(obj)] + files + models + bench
    log = build / name / "build.log"
    log.parent.mkdir(parents=True, exist_ok=True)
    with open(log, "w") as handle:
        if subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode:
            sys.exit(f"TRACE-MATCH FAIL {name} bench did not build, see {log}")
    return obj / f"V{design['bench']['top']}"


def run(binary, plusargs):
    period = design["clocks"][0]["period_ns"]
    result = subprocess.run([str(binary)] + plusargs.split() + [f"+period_ns={period}"],
                            capture_output=True, text=True, timeout=600)
    lines = result.stdout.splitlines()
    traces = [line.split()[1] for line in lines if line.startswith("TRACE ")]
    passed = any(line.strip() == "BENCH PASS" for line in lines)
    return (traces[-1] if traces else None), passed


# baseline RTL from its commit, current RTL from the work tree
snapshot = build / "baseline_src"
subprocess.run(["rm", "-rf", str(snapshot)], check=True)
snapshot.mkdir(parents=True)
archive = subprocess.run(["git", "-C", str(root), "archive", baseline, "rtl"], capture_output=True, check=True)
subprocess.run(["tar", "-x", "-C", str(snapshot)], input=archive.stdout, check=True)

# repairs made after the baseline, in the baseline's own form
mends = sorted((root / "tb" / "baseline_mends").glob("*.patch"))
for mend in mends:
    result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-r", "-", "-d", str(snapshot),
                             "-i", str(mend)], capture_output=True, text=True)
    if result.returncode:
        sys.exit(f"TRACE-MATCH FAIL {mend.name} does not apply to baseline {baseline[:12]}\n{result.stdout}")

baseline_bin = build_bench("baseline", snapshot)
current_bin = build_bench("current", root)

failures = 0
for plusargs in design["bench"]["plusargs"]:
    old, old_pass = run(baseline_bin, plusargs)
    new, new_pass = run(current_bin, plusargs)
    same = old is not None and old == new
    print(f"{plusargs:24s} baseline {old} current {new} {'match' if same else 'DIFFER'}"
          f"{'' if new_pass else ' (current run failed)'}")
    if not same or not new_pass:
        failures += 1

if failures:
    sys.exit(f"TRACE-MATCH FAIL {failures} runs differ or fail against baseline {baseline[:12]} with {len(mends)} mends")
print(f"TRACE-MATCH PASS every run matches baseline {baseline[:12]} with {len(mends)} mends")
