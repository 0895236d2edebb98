#!/usr/bin/env python3
# ==============================================================================
# late_sync.py : testbench runs with one synchronizer resolving late
# ==============================================================================

import argparse
import json
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from bench_ratios import run_name

LATE_LINE = re.compile(r"^late-sync: (\S+), (\d+) edges late, (\d+) mismatches")
INSTANCE = re.compile(r"^\s*sync_2ff\b", re.MULTILINE)


# Each run of the design's list at the design's core period, with its own
# fabric period where it names one, or those of the tests given
def run_list(design, tests):
    period = next(clock["period_ns"] for clock in design["clocks"] if clock["port"] == "clk")
    runs = [f"{plusargs} +period_ns={period}" for plusargs in design["bench"]["plusargs"]]
    if tests:
        runs = [run for run in runs if any(f"+test={test} " in run for test in tests)]
    return runs


# The bench's verdict as make bench-ratios takes it, from the lines before
# the late edge count, which the model prints after the bench has finished.
# A run whose forced flop did not act as modelled, or that printed no count,
# fails.
def late_verdict(log, status, crossing):
    if not log.exists():
        return "no log", 0
    lines = [line.strip() for line in log.read_text(errors="replace").splitlines() if line.strip()]
    counts = [match for match in map(LATE_LINE.match, lines) if match and match.group(1) == crossing]
    lines = [line for line in lines if not LATE_LINE.match(line)]
    edges = int(counts[0].group(2)) if counts else 0
    if any(line.startswith("BENCH FAIL") for line in lines):
        return "FAIL", edges
    if status != 0:
        return f"exit {status}", edges
    if not lines or lines[-1] != "BENCH PASS":
        return "no verdict", edges
    if not counts:
        return "no late edge count", edges
    if int(counts[0].group(3)) != 0:
        return f"{counts[0].group(3)} mismatches", edges
    return "PASS", edges


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--sim", required=True, help="command with @SYNC@, @KIND@, @ARGS@ and @LOG@")
    parser.add_argument("--out", required=True)
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--crossings", nargs="+", required=True, help="INSTANCE:DATA")
    parser.add_argument("--only", nargs="*", default=[], help="only these crossings")
    parser.add_argument("--tests", nargs="*", default=[], help="only the runs of these tests")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    # A synchronizer added to the RTL must be added to the list
    found = sum(len(INSTANCE.findall(Path(file).read_text())) for file in args.rtl)
    if found != len(args.crossings):
        print(f"late-sync FAIL  {found} synchronizers in the RTL, {len(args.crossings)} listed")
        return 1

    # Every synchronizer of the RTL is a two-flop data synchronizer
    other = [entry for entry in args.crossings if not entry.endswith(":DATA")]
    if other:
        print(f"late-sync FAIL  not a data synchronizer: {' '.join(other)}")
        return 1

    selected = [entry for entry in args.crossings if not args.only or entry.split(":")[0] in args.only]
    if not selected:
        print(f"late-sync FAIL  no crossing named {' '.join(args.only)}")
        return 1

    design = json.loads(Path(args.design).read_text())
    runs = run_list(design, args.tests)
    if not runs:
        print(f"late-sync FAIL  no run of the tests {' '.join(args.tests)}")
        return 1
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    jobs = []
    for entry in selected:
        crossing, kind = entry.split(":")
        for plusargs in runs:
            log = out / f"{crossing}_{run_name(plusargs)}.log"
            command = (args.sim.replace("@SYNC@", crossing).replace("@KIND@", kind)
                       .replace("@ARGS@", plusargs).replace("@LOG@", str(log)))
            jobs.append((crossing, plusargs, log, command))

    def launch(job):
        crossing, plusargs, log, command = job
        log.unlink(missing_ok=True)
        start = time.monotonic()
        status = subprocess.run(command, shell=True).returncode
        seconds = time.monotonic() - start
        return (crossing, plusargs), late_verdict(log, status, crossing) + (seconds,)

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = dict(pool.map(launch, jobs))

    # Table of runs against crossings: verdict and late edges of each run
    crossings = [entry.split(":")[0] for entry in selected]
    header = ["run"] + crossings
    rows = []
    for plusargs in runs:
        cells = []
        for crossing in crossings:
            result, edges, _ = results[(crossing, plusargs)]
            cells.append(f"{result} {edges}")
        rows.append([run_name(plusargs).split(",period_ns")[0]] + cells)
    rows.append(["late edges"] + [str(sum(results[(crossing, plusargs)][1] for plusargs in runs))
                                  for crossing in crossings])
    rows.append(["seconds"] + [f"{sum(results[(crossing, plusargs)][2] for plusargs in runs):.0f}"
                               for crossing in crossings])
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    lines = ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip()
             for row in [header] + rows]
    table = "\n".join(lines)
    (out / "late_sync.txt").write_text(table + "\n")
    print(table)

    # A crossing that no run moved was not checked
    failed = [key for key, (result, _, _) in results.items() if result != "PASS"]
    idle = [crossing for crossing in crossings
            if sum(results[(crossing, plusargs)][1] for plusargs in runs) == 0]
    for crossing in idle:
        print(f"{crossing}: no run changed its input")
    if failed or idle:
        print(f"late-sync FAIL  {len(failed)} of {len(results)} runs, {len(idle)} crossings unexercised, "
              f"logs in {out}")
        return 1
    print(f"late-sync PASS  {len(crossings)} crossings, {len(results)} runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
