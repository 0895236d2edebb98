#!/usr/bin/env python3
# ==============================================================================
# reset_skew.py : testbench runs with the slave's core reset skewed
# ==============================================================================

import argparse
import json
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from late_sync import run_list

SKEW_LINE = re.compile(r"^reset-skew: (\d+) skewed assertions, (\d+) at a clk edge, "
                       r"(\d+) with a transfer waiting in the core, (\d+) mismatches")


# The run's name without the core period, which every run shares
def run_name(plusargs):
    words = [word for word in plusargs.split() if not word.startswith("+period_ns=")]
    return ",".join(word.lstrip("+") for word in words)


# The bench's verdict from the lines before the model's count, which it
# prints after the bench has finished. A run whose force did not hold, or
# that printed no count, fails.
def skew_verdict(log, status):
    counts = (0, 0, 0, 0)
    if not log.exists():
        return "no log", counts
    lines = [line.strip() for line in log.read_text(errors="replace").splitlines() if line.strip()]
    matches = [match for match in map(SKEW_LINE.match, lines) if match]
    lines = [line for line in lines if not SKEW_LINE.match(line)]
    if matches:
        counts = tuple(int(value) for value in matches[0].groups())
    if any(line.startswith("BENCH FAIL") for line in lines):
        return "FAIL", counts
    if status != 0:
        return f"exit {status}", counts
    if not lines or lines[-1] != "BENCH PASS":
        return "no verdict", counts
    if not matches:
        return "no skew count", counts
    if counts[3] != 0:
        return f"{counts[3]} mismatches", counts
    return "PASS", counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--sim", required=True, help="command with @ARGS@ and @LOG@")
    parser.add_argument("--out", required=True)
    parser.add_argument("--tests", nargs="+", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    runs = run_list(design, args.tests)
    if not runs:
        print(f"reset-skew FAIL  no run of the tests {' '.join(args.tests)}")
        return 1
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    def launch(plusargs):
        log = out / f"{run_name(plusargs)}.log"
        log.unlink(missing_ok=True)
        command = args.sim.replace("@ARGS@", plusargs).replace("@LOG@", str(log))
        status = subprocess.run(command, shell=True).returncode
        return plusargs, skew_verdict(log, status)

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = dict(pool.map(launch, runs))

    width = max(len(run_name(plusargs)) for plusargs in runs)
    for plusargs in runs:
        result, (skewed, at_edge, waiting, _) = results[plusargs]
        print(f"{run_name(plusargs):<{width}}  {result:<4}  {at_edge} at a clk edge, "
              f"{skewed} skewed, {waiting} with a transfer waiting in the core")

    # The model must have met a core reset with a transfer waiting in the
    # core, or the case it stands for was not run
    failed = [plusargs for plusargs, (result, _) in results.items() if result != "PASS"]
    skewed = sum(counts[0] for _, counts in results.values())
    resets = skewed + sum(counts[1] for _, counts in results.values())
    waiting = sum(counts[2] for _, counts in results.values())
    summary = f"{resets} core resets, {skewed} skewed, {waiting} with a transfer waiting in the core"
    if failed:
        print(f"reset-skew FAIL  {len(failed)} of {len(runs)} runs failed, {summary}, logs in {out}")
        return 1
    if waiting == 0:
        print(f"reset-skew FAIL  no core reset met a transfer waiting in the core, {summary}")
        return 1
    print(f"reset-skew PASS  {len(runs)} runs, {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
