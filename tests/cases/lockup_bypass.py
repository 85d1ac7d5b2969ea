#!/usr/bin/env python3
"""Copy of a cat_chip netlist in which one lockup latch is bypassed, to show that the scan shift check fails on it.

    python3 tests/cases/lockup_bypass.py NETLIST CHAIN_MAP OUTPUT

The flop behind the first lockup latch between two rising-edge branches
takes the latch's input on its scan input. Shifting still works without
delays, so only the check of the latch positions can find it.
"""

import csv
import re
import sys


def main():
    if len(sys.argv) != 4:
        print(__doc__.strip())
        return 2
    netlist, chain_map, target = sys.argv[1:]
    with open(chain_map, newline="") as stream:
        branches = {(int(row["chain"]), int(row["order"])): row["clock_branch"] for row in csv.DictReader(stream)}
    text = open(netlist).read()
    latch = re.compile(r"^\s*sg13g2_dllrq_\d+\s+(scan_lockup_(\d+)_(\d+))\s*\((.*?)\);", re.S | re.M)
    for match in latch.finditer(text):
        name, chain, position, body = match.group(1), int(match.group(2)), int(match.group(3)), match.group(4)
        before, after = branches.get((chain, position - 1), ""), branches.get((chain, position), "")
        if not before or not after or before.endswith("_inverted") or after.endswith("_inverted"):
            continue
        data = re.search(r"\.D\(\s*(\\\S+ |[\w\[\]']+)\s*\)", body).group(1).strip()
        output = re.search(r"\.Q\(\s*(\\\S+ |[\w\[\]']+)\s*\)", body).group(1).strip()
        scan_input = re.compile(r"\.SCD\(\s*" + re.escape(output) + r"\s*\)")
        if len(scan_input.findall(text)) != 1:
            continue
        data_text = data + " " if data.startswith("\\") else data
        open(target, "w").write(scan_input.sub(lambda _: f".SCD({data_text})", text))
        print(f"lockup_bypass: {name} (chain {chain}, from {before} to {after}) bypassed in {target}")
        return 0
    print("lockup_bypass: no lockup latch between rising-edge branches drives a scan input directly")
    return 1


if __name__ == "__main__":
    sys.exit(main())
