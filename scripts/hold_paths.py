#!/usr/bin/env python3
# ==============================================================================
# hold_paths.py : hold cells of a routed netlist by the pin their chain ends on
# ==============================================================================
"""Count the hold cells of a netlist by the kind of path that they pad.

Hold repair names its cells holdN. Each chain of them is followed forward to
the pins that it drives: a chain that drives only scan inputs (SI) pads scan
paths alone, one that drives data pins pads functional paths, and the rest
drive both or other pins. With --instances (sign-off's per-instance power)
the power of each kind is summed too.

    hold_paths.py --netlist build/layout/views/mau_cluster.v \
        [--instances build/signoff/mau_cluster/power/instances.tsv]

A netlist without hold cells, or a power table that lacks one of them, is an
error.
"""

import argparse
import collections
import re
import sys

from netlist_cells import plain, read_netlist

HOLD = re.compile(r"^hold\d+$")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--instances", help="sign-off's per-instance power of the same layout")
    args = parser.parse_args()

    cells = read_netlist(args.netlist)
    loads = collections.defaultdict(list)
    for name, (cell, inputs, outputs) in cells.items():
        for pin, net in inputs:
            loads[net].append((name, pin))

    holds = [name for name in cells if HOLD.match(name)]
    if not holds:
        sys.exit(f"hold-paths FAIL  no hold cells in {args.netlist}")

    def end_pins(name, seen):
        """Pins of non-hold cells that a hold cell's chain drives."""
        pins = set()
        for _, net in cells[name][2]:
            for load, pin in loads.get(net, ()):
                if HOLD.match(load):
                    if load not in seen:
                        seen.add(load)
                        pins |= end_pins(load, seen)
                else:
                    pins.add(pin)
        return pins

    kind = {}
    for name in holds:
        pins = end_pins(name, {name})
        if pins == {"SI"}:
            kind[name] = "scan"
        elif pins and "SI" not in pins:
            kind[name] = "functional"
        else:
            kind[name] = "both or other"

    power = collections.defaultdict(float)
    if args.instances:
        seen = set()
        with open(args.instances) as table:
            header = table.readline().rstrip("\n").split("\t")
            if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
                sys.exit(f"hold-paths FAIL  unexpected columns in {args.instances}")
            for line in table:
                fields = line.rstrip("\n").split("\t")
                name = plain(fields[0])
                if name in kind:
                    power[kind[name]] += float(fields[5]) * 1e3
                    seen.add(name)
        if seen != set(kind):
            sys.exit(f"hold-paths FAIL  {len(set(kind) - seen)} hold cells without power in {args.instances}")

    counts = collections.Counter(kind.values())
    print(f"{'path':16s}{'cells':>8s}" + (f"{'power mW':>10s}" if args.instances else ""))
    for label in ("scan", "functional", "both or other"):
        print(f"{label:16s}{counts[label]:8d}" + (f"{power[label]:10.3f}" if args.instances else ""))
    print(f"{'all':16s}{len(kind):8d}" + (f"{sum(power.values()):10.3f}" if args.instances else ""))
    print(f"hold-paths PASS  {len(kind)} hold cells in {args.netlist}")


if __name__ == "__main__":
    main()
