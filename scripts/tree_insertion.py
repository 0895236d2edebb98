#!/usr/bin/env python3
# ==============================================================================
# tree_insertion.py : clock insertion delay that the timing views give
# ==============================================================================
"""Print the insertion delay of each clock of the block's timing views.

The chip balances its trees to the min_clock_tree_path and
max_clock_tree_path arcs of the block's clock pins. For each view and clock
this prints their rising delay at the table's first (smallest) input slew,
in ps, and with --base the change against a second set of views, for
example those of an earlier release:

    tree_insertion.py build/layout/views/mau_cluster_{slow,fast}.lib \
        --base views/mau_cluster_{slow,fast}.lib

A view without both arcs on a clock pin is an error, not a blank.
"""

import argparse
import re
import sys

CLOCKS = ("clk", "hclk")


def pin_block(text, pin):
    """Text of the pin group, from its header to the next pin group."""
    start = re.search(r'^\s*pin\("%s"\)\s*\{' % re.escape(pin), text, re.M)
    if not start:
        return None
    end = re.search(r'^\s*(pin|bus)\(', text[start.end():], re.M)
    return text[start.end():start.end() + end.start()] if end else text[start.end():]


def insertion(path):
    text = open(path).read()
    result = {}
    for clock in CLOCKS:
        block = pin_block(text, clock)
        if block is None:
            sys.exit(f"tree_insertion: no pin {clock} in {path}")
        for kind in ("min", "max"):
            arc = re.search(r'timing_type\s*:\s*%s_clock_tree_path\s*;.*?cell_rise\([^)]*\)\s*\{\s*'
                            r'values\("([^"]+)"\)' % kind, block, re.S)
            if not arc:
                sys.exit(f"tree_insertion: no {kind}_clock_tree_path rise on {clock} in {path}")
            result[(clock, kind)] = float(arc.group(1).split(",")[0])
    return result


def corner(path):
    match = re.search(r'_(slow|fast)\.lib$', path)
    return match.group(1) if match else path


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("views", nargs="+", help="timing views (.lib)")
    parser.add_argument("--base", nargs="+", default=[], help="views to compare against, in the same order")
    args = parser.parse_args()
    if args.base and len(args.base) != len(args.views):
        sys.exit("tree_insertion: --base needs one view for each view")

    print(f"{'view':<8} {'clock':<6} {'min ps':>8} {'max ps':>8}" + (f" {'base min':>9} {'base max':>9} {'change':>13}" if args.base else ""))
    for index, path in enumerate(args.views):
        now = insertion(path)
        base = insertion(args.base[index]) if args.base else None
        for clock in CLOCKS:
            line = f"{corner(path):<8} {clock:<6} {now[(clock, 'min')]:>8.1f} {now[(clock, 'max')]:>8.1f}"
            if base:
                line += (f" {base[(clock, 'min')]:>9.1f} {base[(clock, 'max')]:>9.1f}"
                         f" {now[(clock, 'min')] - base[(clock, 'min')]:>+6.1f}/{now[(clock, 'max')] - base[(clock, 'max')]:>+6.1f}")
            print(line)


if __name__ == "__main__":
    main()
