#!/usr/bin/env python3
# ==============================================================================
# liberty_check.py : arcs of the two timing views
# ==============================================================================

import argparse
import os
import re
import sys

# Inputs with no arc in functional mode: the test inputs are held by case
# analysis, and the slave reads neither the burst type, the protection nor
# HTRANS[0].
NO_ARCS = re.compile(r"^(test_mode|scan_en|ahb_hburst\[\d+\]|ahb_hprot\[\d+\]|ahb_htrans\[0\])$")
CLOCKS = ("clk", "hclk")

# Pins that each port's arcs may be related to. The fabric reset also has
# arcs to clk, because the model leaves out the exceptions that end at a
# clock, and the core reset gates two header outputs.
RELATED = [
    (re.compile(r"^ahb_hresetn$"), {"hclk", "clk"}),
    (re.compile(r"^ahb_"), {"hclk"}),
    (re.compile(r"^hdr_"), {"clk", "rst_n"}),
    (re.compile(r"^(rst_n|scan_)"), {"clk", "hclk"}),
]

GROUP = re.compile(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{|\}|(\w+)\s*:\s*"?([^";]*)"?\s*;')
TABLE = re.compile(r'(cell_rise|cell_fall)\s*\(\w*\)\s*\{\s*values\s*\(\s*"\s*([-0-9.eE+]+)')


def read_model(path):
    """Ports with their direction and arcs, each arc with the larger of its
    first rise and fall delays."""
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
    ports = {}
    stack = []
    arc = None
    for match in GROUP.finditer(text):
        if match.group(1):
            stack.append([match.group(1), match.group(2), {}])
            if match.group(1) == "timing":
                arc = {"start": match.end()}
        elif match.group(0) == "}":
            if not stack:
                raise ValueError(f"{path}: unbalanced braces")
            kind, name, attributes = stack.pop()
            if kind == "timing":
                pin = next(n for k, n, _ in reversed(stack) if k == "pin")
                body = text[arc["start"]:match.start()]
                delays = [float(value) for _, value in TABLE.findall(body)]
                ports.setdefault(pin, {"arcs": []})["arcs"].append((
                    attributes.get("related_pin", ""),
                    attributes.get("timing_type", "combinational"),
                    "early" if "sdf_cond" in attributes else "late",
                    max(delays) if delays else None))
            elif kind == "pin" and stack and stack[-1][0] in ("cell", "bus"):
                direction = attributes.get("direction") or stack[-1][2].get("direction", "")
                ports.setdefault(name, {"arcs": []})["direction"] = direction
        elif stack:
            stack[-1][2][match.group(3)] = match.group(4).strip()
            if stack[-1][0] == "pin" and stack[-1][1] not in ports:
                ports[stack[-1][1]] = {"arcs": []}
    if stack:
        raise ValueError(f"{path}: unbalanced braces")
    return ports


def group_of(port):
    return re.sub(r"\[\d+\]$", "", port)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slow", required=True)
    parser.add_argument("--fast", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    if os.path.exists(args.report):
        os.remove(args.report)

    try:
        slow = read_model(args.slow)
        fast = read_model(args.fast)
    except (OSError, ValueError, StopIteration) as error:
        print(f"liberty-check FAIL  {error}")
        return 1

    faults = []
    if not slow:
        faults.append(f"{args.slow} holds no pins")
    if sorted(slow) != sorted(fast):
        faults.append("the two views have different pins")

    # Every port that carries data has an arc, on the clock of its interface
    for port, data in sorted(slow.items()):
        related = {arc[0] for arc in data["arcs"]}
        allowed = next((pins for pattern, pins in RELATED if pattern.match(port)), set())
        if port in CLOCKS:
            if not any(arc[1] == "minimum_period" for arc in data["arcs"]):
                faults.append(f"{port} has no minimum period")
        elif NO_ARCS.match(port):
            if data["arcs"]:
                faults.append(f"{port} has arcs, expected none in functional mode")
        elif not data["arcs"]:
            faults.append(f"{port} ({data.get('direction', '?')}) has no arc")
        elif not related <= allowed:
            faults.append(f"{port} has arcs related to {sorted(related - allowed)}")

    # Arcs alike in both views, and the fast clock-to-output below the slow
    samples = []
    for port in sorted(set(slow) & set(fast)):
        if sorted(arc[:3] for arc in slow[port]["arcs"]) != sorted(arc[:3] for arc in fast[port]["arcs"]):
            faults.append(f"{port} has different arcs in the two views")
            continue
        pairs = zip(sorted(slow[port]["arcs"], key=lambda arc: arc[:3]),
                    sorted(fast[port]["arcs"], key=lambda arc: arc[:3]))
        for slow_arc, fast_arc in pairs:
            if slow_arc[1] != "rising_edge" or slow_arc[3] is None or fast_arc[3] is None:
                continue
            if fast_arc[3] >= slow_arc[3]:
                faults.append(f"{port} {slow_arc[2]} clock to output {fast_arc[3]} ps at the fast corner, "
                              f"{slow_arc[3]} ps at the slow one")
            samples.append((port, slow_arc[2], slow_arc[3], fast_arc[3]))

    lines = [f"views {args.slow} {args.fast}"]
    groups = {}
    for port, data in slow.items():
        for related, kind, _, _ in data["arcs"]:
            key = (group_of(port), related, kind)
            groups[key] = groups.get(key, 0) + 1
    for (port, related, kind), count in sorted(groups.items()):
        lines.append(f"arcs {port:<14} {related or '-':<6} {kind:<20} {count:4d}")
    lines.append(f"ports {len(slow)}, with no arc: "
                 + " ".join(sorted(p for p, d in slow.items() if not d["arcs"])))
    for port in ("hdr_out_valid", "hdr_out_data[0]", "hdr_in_ready", "ahb_hrdata[0]", "scan_out[0]"):
        for sample in samples:
            if sample[0] == port:
                lines.append(f"clock to output {sample[0]:<16} {sample[1]:<5} slow {sample[2]:7.1f} ps  "
                             f"fast {sample[3]:7.1f} ps")
    print("\n".join(lines))

    for fault in faults[:20]:
        print(f"FAULT {fault}")
    if faults:
        print(f"liberty-check FAIL  {len(faults)} faults")
        return 1

    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\nliberty-check PASS\n")
    print("liberty-check PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
