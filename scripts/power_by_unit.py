#!/usr/bin/env python3
# ==============================================================================
# power_by_unit.py : sign-off power by class, unit and register group
# ==============================================================================

import argparse
import collections
import re
import sys

from netlist_cells import plain, read_netlist as read_pins

FLOW_UNITS = [
    (re.compile(r"^hold\d+$"),                   "hold cells"),
    (re.compile(r"^(clkbuf_|macro_clock_buffer_)"), "clock tree"),
    (re.compile(r"^(input|output)\d+$|_buffer$"),    "port buffers"),
    (re.compile(r"^spare_"),                      "spare cells"),
    (re.compile(r"^(FILLER|TAP|PHY_EDGE)"),        "fill and taps"),
]

SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC)")
CLOCK_GATE = re.compile(r"^ICG")
MACRO      = re.compile(r"^fakeram")


def unit_of(name):
    """The unit of a named instance: its first one or two levels."""
    parts = plain(name).split(".")
    if len(parts) == 1:
        return None
    head = re.sub(r"\[\d+\]$", "", parts[0])
    if head in ("g_processor", "g_bank_pair"):
        return parts[0].replace("g_", "").replace("_", " ")
    return parts[0].replace("u_", "").replace("_", " ")


def group_of(name):
    """A register group: the register's name without bit or entry indices."""
    base = plain(name).split("$")[0]
    return re.sub(r"\[\d+\]", "[]", base)


def read_netlist(path):
    """Instances with their cell and the nets on their inputs and outputs."""
    return {name: (cell, [net for _, net in inputs], [net for _, net in outputs])
            for name, (cell, inputs, outputs) in read_pins(path).items()}


def attribute(cells):
    """Units of every instance: named ones by name, the rest by nearest named load."""
    units = {}
    for name in cells:
        for pattern, unit in FLOW_UNITS:
            if pattern.search(name):
                units[name] = unit
                break
        else:
            unit = unit_of(name)
            if unit:
                units[name] = unit

    drivers = collections.defaultdict(list)
    for name, (cell, inputs, outputs) in cells.items():
        for net in outputs:
            drivers[net].append(name)

    # Breadth first from every named load back through unnamed drivers
    queue = collections.deque(name for name in cells if name in units and units[name] not in
                              ("hold cells", "clock tree", "port buffers", "spare cells", "fill and taps"))
    while queue:
        name = queue.popleft()
        for net in cells[name][1]:
            for driver in drivers.get(net, ()):
                if driver not in units:
                    units[driver] = units[name]
                    queue.append(driver)
    for name in cells:
        units.setdefault(name, "top level")
    return units


def power_class(name, cell, unit):
    if MACRO.search(cell):
        return "macros"
    if unit == "clock tree" or CLOCK_GATE.search(cell):
        return "clock"
    if SEQUENTIAL.search(cell):
        return "sequential"
    return "combinational"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--instances", required=True, help="per-instance power of the sign-off run")
    parser.add_argument("--netlist", required=True, help="final netlist of the same layout")
    parser.add_argument("--groups", default="", help="register groups to list, comma separated patterns")
    parser.add_argument("--sum", action="append", default=[],
                        help="LABEL=REGEX: total of the registers and clock gates whose name matches, repeatable")
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    cells = read_netlist(args.netlist)
    if not cells:
        sys.exit(f"power-by-unit FAIL  no instances read from {args.netlist}")
    units = attribute(cells)

    by_unit = collections.defaultdict(lambda: collections.defaultdict(float))
    by_group = collections.defaultdict(lambda: [0, 0.0])
    sums = []
    for item in args.sum:
        label, _, pattern = item.partition("=")
        if not pattern:
            sys.exit(f"power-by-unit FAIL  --sum {item!r} is not LABEL=REGEX")
        sums.append((label, re.compile(pattern), [0, 0, 0.0]))
    leakage = collections.defaultdict(float)
    missing = 0
    rows = 0
    with open(args.instances) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"power-by-unit FAIL  unexpected columns in {args.instances}: {header}")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 6:
                sys.exit(f"power-by-unit FAIL  unparsed line in {args.instances}: {line!r}")
            name, cell = plain(fields[0]), fields[1]
            total = float(fields[5]) * 1e3
            rows += 1
            if name not in cells:
                if total > 0 and not cell.startswith(("FILLER", "TAP", "DECAP")):
                    missing += 1
                continue
            unit = units[name]
            kind = power_class(name, cell, unit)
            by_unit[unit][kind] += total
            leakage[kind] += float(fields[4]) * 1e3
            if SEQUENTIAL.search(cell) or CLOCK_GATE.search(cell):
                group = group_of(name)
                by_group[group][0] += 1
                by_group[group][1] += total
                for label, pattern, sum_row in sums:
                    if pattern.search(name):
                        sum_row[1 if CLOCK_GATE.search(cell) else 0] += 1
                        sum_row[2] += total
    if missing:
        sys.exit(f"power-by-unit FAIL  {missing} powered instances of {args.instances} not in {args.netlist}")

    classes = ["macros", "clock", "sequential", "combinational"]
    print(f"power by unit and class, mW{'  (' + args.label + ')' if args.label else ''}")
    print(f"{'unit':22s}" + "".join(f"{c:>15s}" for c in classes) + f"{'cells':>10s}{'all':>10s}")
    totals = collections.defaultdict(float)
    for unit in sorted(by_unit, key=lambda u: -sum(v for k, v in by_unit[u].items() if k != "macros")):
        row = by_unit[unit]
        for kind in classes:
            totals[kind] += row[kind]
        cells_mw = sum(row[k] for k in classes[1:])
        print(f"{unit:22s}" + "".join(f"{row[c]:15.3f}" for c in classes) + f"{cells_mw:10.3f}{cells_mw + row['macros']:10.3f}")
    cells_total = sum(totals[k] for k in classes[1:])
    print(f"{'all':22s}" + "".join(f"{totals[c]:15.3f}" for c in classes) + f"{cells_total:10.3f}{cells_total + totals['macros']:10.3f}")
    print(f"{'of which leakage':22s}" + "".join(f"{leakage[c]:15.3f}" for c in classes))

    if args.groups:
        patterns = [re.compile(p) for p in args.groups.split(",")]
        print("\nregister groups, mW")
        print(f"{'group':58s}{'cells':>8s}{'power':>10s}")
        for group in sorted(by_group):
            if any(p.search(group) for p in patterns):
                count, power = by_group[group]
                print(f"{group:58s}{count:8d}{power:10.3f}")
    if sums:
        print("\nregister sums, mW (registers and clock gates whose name matches)")
        print(f"{'sum':40s}{'registers':>10s}{'gates':>8s}{'power':>10s}")
        for label, pattern, (registers, gates, power) in sums:
            if registers + gates == 0:
                sys.exit(f"power-by-unit FAIL  --sum {label} matches no register or clock gate")
            print(f"{label:40s}{registers:10d}{gates:8d}{power:10.3f}")
    print(f"power-by-unit PASS  {rows} instances read")


if __name__ == "__main__":
    main()
