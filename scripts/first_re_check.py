#!/usr/bin/env python3
"""First-RE latency check

Builds the sign-off's testbench with the first-RE checker bound into the mapper, runs every run of
the bench, and holds each start to the limit that the checker prints (doc/interface.rst, RE bus).
"""

import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys

SUMMARY = re.compile(
    r"^FIRST_RE starts (\d+) measured (\d+) worst (\d+) late (\d+) orphan (\d+) unfinished (\d+) limit (\d+)$")


def build(args, design):
    """Build the bench with the checker in its own folder; return the binary's path."""
    bench = design["bench"]
    files = design["files"] + args.models + [args.checker] + bench["files"]
    for path in files:
        if not os.path.isfile(path):
            sys.exit(f"FAIL first-RE check: missing file {path}")
    os.makedirs(args.work, exist_ok=True)
    log = os.path.join(args.work, "build.log")
    command = ["verilator", "--binary", "--timing", "--assert", "-O2", "-j", str(args.jobs),
               "--timescale", bench.get("timescale", "1ns/1ps"), "-Wno-fatal", "-Wno-lint", "-Wno-style",
               f"-I{args.inc}", "--top-module", bench["top"], "--Mdir", os.path.join(args.work, "obj"),
               "-o", "../Vbench"] + files
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        with open(log) as handle:
            sys.stdout.write("".join(handle.readlines()[-30:]))
        sys.exit(f"FAIL first-RE check: the bench with the checker did not build (see {log})")
    return os.path.join(args.work, "Vbench")


def run_one(binary, work, plusargs, period_ns, timeout):
    """Run one run of the bench; return (plusargs, verdict, summary or None, reason)."""
    name = re.sub(r"[^A-Za-z0-9]+", "_", plusargs).strip("_")
    log = os.path.join(work, name + ".log")
    command = [binary] + plusargs.split() + [f"+period_ns={period_ns}"]
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        return plusargs, None, f"timed out after {timeout} s ({log})"
    with open(log) as handle:
        lines = handle.read().splitlines()
    if result.returncode != 0:
        return plusargs, None, f"exit code {result.returncode} ({log})"
    if not any("BENCH PASS" in line for line in lines) or any("BENCH FAIL" in line for line in lines):
        return plusargs, None, f"the bench did not pass ({log})"
    found = [SUMMARY.match(line.strip()) for line in lines if line.strip().startswith("FIRST_RE")]
    if len(found) != 1 or found[0] is None:
        return plusargs, None, f"expected one checker summary line, read {len(found)} ({log})"
    return plusargs, dict(zip(["starts", "measured", "worst", "late", "orphan", "unfinished", "limit"],
                              map(int, found[0].groups()))), ""


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--design", required=True, help="design.json or design_final.json")
    parser.add_argument("--checker", required=True, help="the checker's source, bound into rsm_mapper")
    parser.add_argument("--inc", required=True, help="include folder of the RTL")
    parser.add_argument("--models", nargs="+", required=True, help="simulation models of the macros and cells")
    parser.add_argument("--work", required=True, help="build folder of this check")
    parser.add_argument("--limit", type=int, default=12, help="most clk_core cycles from start to beat 0")
    parser.add_argument("--period-ns", default="1.017253")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each run")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    runs = design["bench"]["plusargs"]
    if not runs:
        sys.exit("FAIL first-RE check: the bench lists no run")
    binary = build(args, design)

    failures = []
    worst = 0
    measured = 0
    print(f"first-RE check of {args.design}, limit {args.limit} cycles")
    print(f"{'run':44} {'starts':>7} {'measured':>9} {'worst':>6} {'late':>5} {'orphan':>7} {'unfinished':>11}")
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda p: run_one(binary, args.work, p, args.period_ns, args.timeout), runs))
    for plusargs, summary, reason in results:
        if summary is None:
            print(f"{plusargs:44} {'-':>7}")
            failures.append(f"{plusargs}: {reason}")
            continue
        print(f"{plusargs:44} {summary['starts']:7d} {summary['measured']:9d} {summary['worst']:6d} "
              f"{summary['late']:5d} {summary['orphan']:7d} {summary['unfinished']:11d}")
        if summary["limit"] != args.limit:
            failures.append(f"{plusargs}: the checker counts to {summary['limit']} cycles, not {args.limit}")
        if summary["worst"] > args.limit:
            failures.append(f"{plusargs}: worst count {summary['worst']} cycles, over {args.limit}")
        if summary["late"]:
            failures.append(f"{plusargs}: {summary['late']} starts without beat 0 within {args.limit} cycles")
        if summary["orphan"]:
            failures.append(f"{plusargs}: {summary['orphan']} beats 0 with no start")
        if summary["unfinished"]:
            failures.append(f"{plusargs}: {summary['unfinished']} starts whose beat 0 never came")
        stalls = re.search(r"\+stall=(\S+)", plusargs)
        if (stalls is None or stalls.group(1) == "none") and summary["measured"] == 0:
            failures.append(f"{plusargs}: no start measured in a run without stalls")
        worst = max(worst, summary["worst"])
        measured += summary["measured"]

    print(f"worst first-RE count {worst} cycles over {measured} measured starts, limit {args.limit}")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"first-RE check: FAIL ({len(failures)} failures)")
        return 1
    print("first-RE check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
