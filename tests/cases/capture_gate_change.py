#!/usr/bin/env python3
"""Copy of a cat_chip netlist in which the gate in front of one flop's D input computes the complement, to show that the scan capture check fails on it.

    python3 tests/cases/capture_gate_change.py NETLIST CHAIN_MAP OUTPUT [CHAIN POSITION]

The gate becomes its inverted twin (a NAND an AND, an inverter a buffer),
so the flop behind it captures the opposite of the design's value for
every pattern. By default the first flop from position 500 of chain 3 on
is taken (then the other chains from their start) that runs on clk_core
without a clock gate, is not excluded from the capture check, and has such
a logic gate in front of it.
"""

import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "gate"))
import gatesim  # noqa: E402

# Inverting cells drive Y, their twins X
TWINS = {"sg13g2_nand2_1": "sg13g2_and2_1", "sg13g2_nand2_2": "sg13g2_and2_2",
         "sg13g2_nand3_1": "sg13g2_and3_1", "sg13g2_nand4_1": "sg13g2_and4_1",
         "sg13g2_nor2_1": "sg13g2_or2_1", "sg13g2_nor2_2": "sg13g2_or2_2",
         "sg13g2_nor3_1": "sg13g2_or3_1", "sg13g2_nor3_2": "sg13g2_or3_2",
         "sg13g2_nor4_1": "sg13g2_or4_1", "sg13g2_nor4_2": "sg13g2_or4_2",
         "sg13g2_inv_1": "sg13g2_buf_1", "sg13g2_inv_2": "sg13g2_buf_2", "sg13g2_inv_4": "sg13g2_buf_4",
         "sg13g2_xnor2_1": "sg13g2_xor2_1"}
INVERTING = set(TWINS)
TWINS.update({twin: cell for cell, twin in list(TWINS.items())})


def statements(text):
    pattern = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    connection = re.compile(r"\.(\w+)\(\s*(\\\S+|[\w\[\]']+)\s*\)")
    found = {}
    for match in pattern.finditer(text):
        pins = {pin: net.lstrip("\\") for pin, net in connection.findall(match.group(3))}
        found[match.group(2).lstrip("\\")] = (match.group(1), pins, match.span())
    return found


def main():
    if len(sys.argv) not in (4, 6):
        print(__doc__.strip())
        return 2
    netlist, chain_map, target = sys.argv[1:4]
    explicit = len(sys.argv) == 6
    chain, position = (sys.argv[4], int(sys.argv[5])) if explicit else ("3", 500)
    chains = gatesim.read_chain_map(chain_map)
    excluded = gatesim.capture_exclusions(chains, gatesim.read_netlist(netlist), gatesim.macro_outputs(netlist))
    text = open(netlist).read()
    cells = statements(text)
    drivers = {}
    for name, (cell, pins, _) in cells.items():
        for pin in ("X", "Y"):
            if pin in pins:
                drivers[pins[pin]] = name

    # The flop and its gate
    candidates = [(int(chain), row) for row in chains[int(chain)] if row[0] >= position]
    if not explicit:
        candidates += [(other, row) for other in sorted(chains) for row in chains[other]
                       if other != int(chain) or row[0] < position]
    chosen = None
    for chain_number, (order, flop, branch) in candidates:
        gate = drivers.get(cells[flop][1].get("D")) if flop in cells else None
        cell = cells[gate][0] if gate else None
        if branch == "clk_core" and flop not in excluded and cell in TWINS and not cell.startswith("sg13g2_buf"):
            chosen = (chain_number, order, flop, gate, cell)
            break
        if explicit:
            break
    if chosen is None:
        print(f"capture_gate_change: no flop from position {position} of chain {chain} on has a gate to change")
        return 1
    chain, order, flop, gate, cell = chosen

    # Its twin, with the output pin renamed
    twin = TWINS[cell]
    old_pin, new_pin = ("Y", "X") if cell in INVERTING else ("X", "Y")
    start, end = cells[gate][2]
    body = text[start:end]
    body = body.replace(cell, twin, 1)
    body = re.sub(r"\." + old_pin + r"\(", "." + new_pin + "(", body, count=1)
    open(target, "w").write(text[:start] + body + text[end:])
    print(f"capture_gate_change: {gate} changed from {cell} to {twin} in {target}; flop {flop} "
          f"(chain {chain}, position {order})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
