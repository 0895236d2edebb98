#!/usr/bin/env python3
# ==============================================================================
# scan_shift_chains.py : trace scan chains for the shift testbench
# ==============================================================================

import argparse
import re
import sys
from collections import defaultdict

CHAINS = 16
CHAINS_PER_GROUP = 4

SCAN_FLOP = re.compile(r"^SDFH")
SPARE = re.compile(r"^spare_")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINVDC)")
SCAN_OUT_PORT = re.compile(r"^scan_out\[\d+\]$")

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-FxXzZ]+|[()\[\].,;=:{}]|\S")


def plain(name):
    return name[1:] if name.startswith("\\") else name


def fail(message):
    print(f"scan-chains FAIL  {message}")
    sys.exit(1)


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

def read_netlist(path):
    """Cells as {instance: (master, {pin: net})}, with assigns as aliases."""
    with open(path) as file:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", file.read(), flags=re.S)
    modules = len(re.findall(r"^\s*module\s", text, re.M))
    if modules != 1:
        fail(f"{path} holds {modules} modules, a flat netlist was expected")
    cells = {}
    aliases = []
    for statement in text.split(";"):
        words = statement.split(None, 2)
        if not words:
            continue
        if words[0] in ("module", "input", "output", "inout", "wire", "endmodule"):
            continue
        if words[0] == "assign":
            left, _, right = statement.partition("assign")[2].partition("=")
            aliases.append((left.strip(), right.strip()))
            continue
        if len(words) < 3:
            continue
        master = words[0]
        tokens = TOKEN.findall(words[1] + " " + words[2])
        instance = plain(tokens[0])
        pins = {}
        i = 1
        while i < len(tokens):
            if tokens[i] == "." and i + 2 < len(tokens) and tokens[i + 2] == "(":
                pin = tokens[i + 1]
                depth = 0
                j = i + 2
                net_tokens = []
                while j < len(tokens):
                    if tokens[j] == "(":
                        depth += 1
                        if depth == 1:
                            j += 1
                            continue
                    elif tokens[j] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    net_tokens.append(tokens[j])
                    j += 1
                pins[pin] = plain("".join(net_tokens))
                i = j + 1
            else:
                i += 1
        cells[instance] = (master, pins)
    return cells, aliases


def load_index(cells, aliases):
    loads = defaultdict(list)
    for instance, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in ("A", "SI"):
                loads[net].append((instance, pin))
    for left, right in aliases:
        loads[plain(right)].append((None, plain(left)))
    return loads


# ------------------------------------------------------------------------------
# Trace
# ------------------------------------------------------------------------------

def next_stage(net, cells, loads):
    """Follow buffers and inverters from a net to the chain's next scan input
    or scan output port. Returns (kind, name, inversions) entries."""
    found = []
    pending = [(net, 0, 0)]
    seen = set()
    while pending:
        net, inversions, depth = pending.pop()
        if net in seen or depth > 32:
            continue
        seen.add(net)
        # A port buffer can drive the scan output port's own net
        if depth > 0 and SCAN_OUT_PORT.match(net):
            found.append(("port", net, inversions))
            continue
        for instance, pin in loads.get(net, []):
            if instance is None:
                if pin.startswith("scan_out["):
                    found.append(("port", pin, inversions))
                else:
                    pending.append((pin, inversions, depth + 1))
                continue
            master, pins = cells[instance]
            if pin == "SI" and SCAN_FLOP.match(master):
                found.append(("flop", instance, inversions))
            elif pin == "A" and BUFFER.match(master) and "Y" in pins:
                pending.append((pins["Y"], inversions, depth + 1))
            elif pin == "A" and INVERTER.match(master) and "Y" in pins:
                pending.append((pins["Y"], inversions + 1, depth + 1))
    return found


def trace(chain, cells, loads):
    flops = []
    inversions = 0
    net = f"scan_in[{chain}]"
    while True:
        found = next_stage(net, cells, loads)
        if len(found) != 1:
            where = flops[-1] if flops else f"scan_in[{chain}]"
            return flops, inversions, f"{len(found)} chain successors after {where}"
        kind, name, count = found[0]
        inversions += count
        if kind == "port":
            if name != f"scan_out[{chain}]":
                return flops, inversions, f"ends on {name}"
            return flops, inversions, None
        if name in flops or len(flops) > 100000:
            return flops, inversions, f"loops at {name}"
        flops.append(name)
        inversions += 1
        net = cells[name][1].get("QN")
        if net is None:
            return flops, inversions, f"{name} has no QN"


# ------------------------------------------------------------------------------
# Stitch report
# ------------------------------------------------------------------------------

REPORT_LINE = re.compile(r"^\s*chain\s+(\d+)\s+group\s+(\d+)\s+(\d+)\s+flops\s+last\s+(\S+)\s*$")


def read_report(path):
    with open(path) as file:
        lines = file.read().splitlines()
    if "chains:" not in lines:
        fail(f"no chain table in {path}")
    start = lines.index("chains:") + 1
    table = {}
    for line in lines[start:start + CHAINS]:
        match = REPORT_LINE.match(line)
        if not match:
            fail(f"unparsed line in {path}: {line.strip()}")
        chain, group, length, last = match.groups()
        table[int(chain)] = (int(group), int(length), last)
    if sorted(table) != list(range(CHAINS)):
        fail(f"{path} lists chains {sorted(table)}")
    return table


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True, help="log of the stitch step")
    parser.add_argument("--include", required=True, help="chain table for the testbench")
    parser.add_argument("--table", required=True, help="scan report of this netlist")
    args = parser.parse_args()

    for path in (args.netlist, args.report):
        try:
            open(path).close()
        except OSError as error:
            fail(f"{path}: {error.strerror}")

    expected = read_report(args.report)
    cells, aliases = read_netlist(args.netlist)
    loads = load_index(cells, aliases)
    # Spare flops are placed after stitching and belong on no chain
    scan_flops = {name for name, (master, _) in cells.items() if SCAN_FLOP.match(master)}
    spares = {name for name in scan_flops if SPARE.match(name)}
    scan_flops -= spares

    faults = []
    chains = {}
    on_chain = set()
    for chain in range(CHAINS):
        flops, inversions, fault = trace(chain, cells, loads)
        group, length, last = expected[chain]
        if fault:
            faults.append(f"chain {chain}: {fault}")
        elif len(flops) != length:
            faults.append(f"chain {chain}: {len(flops)} flops, stitch report {length}")
        elif flops[-1] != last:
            faults.append(f"chain {chain}: last {flops[-1]}, stitch report {last}")
        if group != chain // CHAINS_PER_GROUP:
            faults.append(f"chain {chain}: group {group} in the stitch report")
        chains[chain] = (group, length, inversions % 2, flops)
        on_chain.update(flops)
    for name in sorted(on_chain & spares):
        faults.append(f"spare flop {name} on a chain")
    off_chain = scan_flops - on_chain
    if off_chain and not faults:
        faults.append(f"{len(off_chain)} scan flops on no chain, first {sorted(off_chain)[0]}")

    # The testbench takes the lengths of the stitch report, so that it also
    # sees a netlist whose chains differ from the report.
    with open(args.include, "w") as file:
        file.write(f"// Generated by scripts/scan_shift_chains.py from {args.netlist}\n")
        file.write(f"localparam int CHAIN_LENGTH [{CHAINS}] = '{{"
                   + ", ".join(str(chains[c][1]) for c in range(CHAINS)) + "};\n")
        file.write(f"localparam bit CHAIN_INVERT [{CHAINS}] = '{{"
                   + ", ".join(str(chains[c][2]) for c in range(CHAINS)) + "};\n")
        file.write(f"wire [{CHAINS - 1}:0] chain_scan_enable;\n")
        for chain in range(CHAINS):
            flops = chains[chain][3]
            first = f"dut.\\{flops[0]} .SE" if flops else "1'bx"
            file.write(f"assign chain_scan_enable[{chain}] = {first};\n")

    with open(args.table, "w") as file:
        file.write(f"# scan chains of {args.netlist}\n")
        file.write(f"{'chain':>5}  {'group':>5}  {'flops':>6}  {'inverts':>7}  last\n")
        for chain in range(CHAINS):
            group, length, invert, flops = chains[chain]
            last = flops[-1] if flops else "-"
            file.write(f"{chain:>5}  {group:>5}  {len(flops):>6}  {'odd' if invert else 'even':>7}  {last}\n")
        file.write("# flops by chain, from scan_in (position 0) to scan_out\n")
        for chain in range(CHAINS):
            for position, name in enumerate(chains[chain][3]):
                file.write(f"{chain:>5}  {position:>5}  {name}\n")

    lengths = [len(chains[c][3]) for c in range(CHAINS)]
    summary = f"{len(on_chain - spares)} of {len(scan_flops)} scan flops on {CHAINS} chains, {min(lengths)} to {max(lengths)} long"
    if spares:
        summary += f", {len(spares - on_chain)} of {len(spares)} spare flops off the chains"
    if faults:
        for fault in faults:
            print(f"  {fault}")
        fail(summary)
    print(f"scan-chains PASS  {summary}")


if __name__ == "__main__":
    main()
