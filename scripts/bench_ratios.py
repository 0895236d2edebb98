#!/usr/bin/env python3
# ==============================================================================
# bench_ratios.py : testbench runs at other clock ratios
# ==============================================================================

import argparse
import json
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path


def run_list(design, seeds):
    runs = []
    for plusargs in design["bench"]["plusargs"]:
        words = [word for word in plusargs.split() if not word.startswith("+hclk_ns=")]
        runs.append(" ".join(words))
    for seed in seeds:
        runs.append(f"+test=random +seed={seed}")
    return runs


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


# A run passes when the simulator exits 0 and the log's last line is
# BENCH PASS, with no BENCH FAIL before it
def verdict(log, status):
    if not log.exists():
        return "no log"
    lines = [line.strip() for line in log.read_text(errors="replace").splitlines() if line.strip()]
    if any(line.startswith("BENCH FAIL") for line in lines):
        return "FAIL"
    if status != 0:
        return f"exit {status}"
    if not lines or lines[-1] != "BENCH PASS":
        return "no verdict"
    return "PASS"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--sim", required=True, help="command with @ARGS@ and @LOG@")
    parser.add_argument("--out", required=True)
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--hclks", nargs="+", required=True)
    parser.add_argument("--seeds", nargs="*", default=[])
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    runs = run_list(design, args.seeds)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    jobs = []
    for clock in args.clocks:
        for hclk in args.hclks:
            for plusargs in runs:
                log = out / f"clk{clock}_hclk{hclk}_{run_name(plusargs)}.log"
                command = args.sim.replace("@ARGS@", f"{plusargs} +hclk_ns={hclk} +period_ns={clock}")
                command = command.replace("@LOG@", str(log))
                jobs.append((clock, hclk, plusargs, log, command))

    def launch(job):
        clock, hclk, plusargs, log, command = job
        log.unlink(missing_ok=True)
        status = subprocess.run(command, shell=True).returncode
        return (clock, hclk, plusargs), verdict(log, status)

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = dict(pool.map(launch, jobs))

    # Table of runs against clock pairs
    pairs = [(clock, hclk) for clock in args.clocks for hclk in args.hclks]
    header = ["run"] + [f"{clock}/{hclk}" for clock, hclk in pairs]
    rows = [[run_name(plusargs)] + [results[(clock, hclk, plusargs)] for clock, hclk in pairs]
            for plusargs in runs]
    widths = [max(len(row[i]) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    (out / "table.rst").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))

    failed = [key for key, value in results.items() if value != "PASS"]
    for clock, hclk, plusargs in failed:
        print(f"not passed: clk {clock} ns, hclk {hclk} ns, {plusargs}: {results[(clock, hclk, plusargs)]}")
    state = "PASS" if not failed else "FAIL"
    print(f"bench-ratios {state}  {len(results) - len(failed)} of {len(results)} runs passed, logs in {out}")
    return 0 if not failed else 1


if __name__ == "__main__":
    sys.exit(main())
