#!/usr/bin/env python3
"""Copy of a cat_chip netlist in which two neighbouring flops of a chain change places, to show that the scan shift check fails on it.

    python3 tests/cases/scan_swap_flops.py NETLIST CHAIN_MAP OUTPUT [CHAIN POSITION]

The flops at POSITION and POSITION + 1 are reconnected in the other order,
so the chain keeps its length and the netlist no longer matches the map.
Without CHAIN and POSITION, the first pair of chain 3 from position 500 on
whose three flops are wired Q to scan input without a buffer between them
is taken, since hold repair may put buffers on any scan link.
"""

import csv
import re
import sys


def statement_span(text, instance):
    pattern = re.compile(r"^\s*\w+\s+\\?" + re.escape(instance) + r"\s*\(.*?\);", re.S | re.M)
    match = pattern.search(text)
    if match is None:
        raise SystemExit(f"scan_swap_flops: instance {instance} not found")
    return match.span()


def pin_net(text, instance, pin):
    start, end = statement_span(text, instance)
    match = re.search(r"\." + pin + r"\(\s*(\\\S+ |[\w\[\]']+)\s*\)", text[start:end])
    if match is None:
        raise SystemExit(f"scan_swap_flops: {instance} has no {pin} connection")
    return match.group(1).strip()


def connect(text, instance, pin, net):
    start, end = statement_span(text, instance)
    net_text = net + " " if net.startswith("\\") else net
    body = re.sub(r"\." + pin + r"\(\s*(\\\S+ |[\w\[\]']+)\s*\)", lambda _: f".{pin}({net_text})", text[start:end])
    return text[:start] + body + text[end:]


def main():
    if len(sys.argv) not in (4, 6):
        print(__doc__.strip())
        return 2
    netlist, chain_map, target = sys.argv[1:4]
    explicit = len(sys.argv) == 6
    chain, position = (sys.argv[4], int(sys.argv[5])) if explicit else ("3", 500)
    with open(chain_map, newline="") as stream:
        rows = {int(row["order"]): row for row in csv.DictReader(stream) if row["chain"] == chain}
    text = open(netlist).read()

    # Chain before: source -> first -> second -> third. After: source -> second -> first -> third.
    while True:
        if position + 2 not in rows:
            print(f"scan_swap_flops: chain {chain} has no position from which to swap")
            return 1
        first, second, third = (rows[position + offset] for offset in range(3))
        first_name, second_name, third_name = (row["instance"].replace("\\", "") for row in (first, second, third))
        problem = None
        if len({first["clock_branch"], second["clock_branch"], third["clock_branch"]}) != 1:
            problem = "cross a clock branch"
        else:
            source_net = pin_net(text, first_name, "SCD")
            first_q = pin_net(text, first_name, "Q")
            second_q = pin_net(text, second_name, "Q")
            if pin_net(text, second_name, "SCD") != first_q or pin_net(text, third_name, "SCD") != second_q:
                problem = "are not directly connected"
        if problem is None:
            break
        if explicit:
            print(f"scan_swap_flops: positions {position} to {position + 2} of chain {chain} {problem}")
            return 1
        position += 1
    text = connect(text, second_name, "SCD", source_net)
    text = connect(text, first_name, "SCD", second_q)
    text = connect(text, third_name, "SCD", first_q)
    open(target, "w").write(text)
    print(f"scan_swap_flops: {first_name} and {second_name} (chain {chain}, positions {position} and "
          f"{position + 1}) swapped in {target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
