#!/usr/bin/env python3
# ==============================================================================
# scan_shift_break.py : faulty netlist copies for the scan checks
# ==============================================================================

import argparse
import re
import sys

SCAN_FLOP = re.compile(r"\bSDFH\w+\s+(\\\S+|\S+)\s*\((.*?)\);", re.S)
SCAN_INPUT = re.compile(r"\.SI\((.*?)\)\s*[,)]", re.S)
ENABLE_COPY = re.compile(r"\bDFF\w+\s+\\u_clock_reset\.scan_en_2\S*\s*\((.*?)\);", re.S)
DATA_INPUT = re.compile(r"\.D\((.*?)\)\s*[,)]", re.S)
GROUP_GATE = re.compile(r"\bICG\w+\s+\\u_clock_reset\.u_group_gate_1\.\S*\s*\((.*?)\);", re.S)
GATE_ENABLE = re.compile(r"\.ENA\((.*?)\)\s*[,)]", re.S)
GATE_OUTPUT = re.compile(r"\.GCLK\((.*?)\)\s*[,)]", re.S)
PHASE_FLOP = re.compile(r"\bDFF\w+\s+\\u_clock_reset\.scan_phase\S*\s*\((.*?)\);", re.S)
CLOCK_INPUT = re.compile(r"\.CLK\((.*?)\)\s*[,)]", re.S)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--fault", choices=["cut", "swap", "enable", "gate", "phase"], required=True)
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    text = open(args.netlist).read()

    # enable: group 2's scan enable copy takes the port, as if the copy of
    # group 1 were left out; gate: group 1's clock gate always open; phase:
    # the scan_phase flop clocked by group 1's gate
    if args.fault in ("enable", "gate", "phase"):
        gate = GROUP_GATE.search(text)
        output = gate and GATE_OUTPUT.search(gate.group(1) + ")")
        if not output:
            sys.exit(f"no clock gate of group 1 in {args.netlist}")
        query, pin, net = {"enable": (ENABLE_COPY, DATA_INPUT, "scan_en"),
                           "gate": (GROUP_GATE, GATE_ENABLE, "1'b1"),
                           "phase": (PHASE_FLOP, CLOCK_INPUT, output.group(1))}[args.fault]
        cell = query.search(text)
        match = cell and pin.search(cell.group(1) + ")")
        if not match:
            sys.exit(f"no {args.fault} cell to change in {args.netlist}")
        text = text[:cell.start(1) + match.start(1)] + net + text[cell.start(1) + match.end(1):]
        open(args.output, "w").write(text)
        print(f"{args.fault}: {match.group(1)} -> {net}")
        return

    flops = [flop for flop in SCAN_FLOP.finditer(text) if not flop.group(1).lstrip("\\").startswith("spare_")]
    if len(flops) < 6000:
        sys.exit(f"only {len(flops)} scan flops in {args.netlist}")

    # cut: one scan input tied low; swap: the scan inputs of two flops far
    # apart in the netlist, so on different chains at different depths
    picks = [flops[3000]] if args.fault == "cut" else [flops[100], flops[5000]]
    inputs = []
    for flop in picks:
        match = SCAN_INPUT.search(flop.group(2) + ")")
        if not match:
            sys.exit(f"no SI pin on {flop.group(1)}")
        inputs.append((flop.start(2) + match.start(1), flop.start(2) + match.end(1), match.group(1)))
    if args.fault == "cut":
        replacements = [(inputs[0][0], inputs[0][1], "1'b0")]
    else:
        replacements = [(inputs[0][0], inputs[0][1], inputs[1][2]),
                        (inputs[1][0], inputs[1][1], inputs[0][2])]
    for start, end, net in sorted(replacements, reverse=True):
        text = text[:start] + net + text[end:]
    open(args.output, "w").write(text)
    print(f"{args.fault}: " + ", ".join(f"{flop.group(1).strip()} SI {net}"
                                         for flop, (_, _, net) in zip(picks, inputs)))


if __name__ == "__main__":
    main()
