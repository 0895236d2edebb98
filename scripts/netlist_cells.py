# ==============================================================================
# netlist_cells.py : instances of a flat routed netlist, for the power scripts
# ==============================================================================
"""Read the instances of a flat Verilog netlist.

Shared by power_by_unit.py and hold_paths.py. Each instance maps to its cell
and the (pin, net) pairs of its inputs and of its outputs; every pin that is
not a cell or macro output of OUTPUT_PINS counts as an input.
"""

import re

# Cell outputs of the kit and the macros; every other pin is an input
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out"}

STATEMENTS = ("input", "output", "wire", "inout", "assign", "module", "endmodule")


def plain(name):
    """An instance name without the escape of an escaped identifier."""
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    """Instances: name -> (cell, [(pin, net)] of inputs, [(pin, net)] of outputs)."""
    text = re.sub(r"//[^\n]*", "", open(path).read())
    body = text[text.index(";") + 1:]
    cells = {}
    pattern = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
    pin_pattern = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)
    for match in pattern.finditer(body):
        cell, name, pins = match.groups()
        if cell in STATEMENTS:
            continue
        inputs, outputs = [], []
        for pin, net in pin_pattern.findall(pins):
            for one in (n.strip() for n in net.strip("{}").split(",")):
                if one:
                    (outputs if pin in OUTPUT_PINS else inputs).append((pin, one))
        cells[plain(name)] = (cell, inputs, outputs)
    return cells
