#!/usr/bin/env python3
"""Copy of a cat_chip netlist in which one MBIST fail-status flop has its data tied off, to show that mbist_tap fails on it.

    python3 tests/cases/mbist_fail_tie_off.py NETLIST OUTPUT [BANK]

The flop is mbist_ctrl's result_fail_q of the bank (default 1). With its D
pin at 0 it never records a fail, so the mbist run's fault in that bank reads
as a pass through MBIST_STATUS.
"""

import re
import sys


def main():
    if len(sys.argv) not in (3, 4):
        print(__doc__.strip())
        return 2
    source, target = sys.argv[1], sys.argv[2]
    bank = int(sys.argv[3]) if len(sys.argv) == 4 else 1
    prefix = f"u_core/u_mbist_ctrl/result_fail_q[{bank}]"
    header = re.compile(r"^\s*(\w+)\s+\\?(" + re.escape(prefix) + r"\S*)\s*\(")
    lines = open(source).read().split("\n")
    starts = [(index, match) for index, line in enumerate(lines) if (match := header.match(line))]
    if len(starts) != 1:
        print(f"mbist_fail_tie_off: {len(starts)} instances named {prefix}* in {source}, expected one")
        return 1
    start, match = starts[0]
    for index in range(start, min(start + 50, len(lines))):
        if re.search(r"\.D\(", lines[index]):
            lines[index] = re.sub(r"\.D\([^()]*\)", ".D(1'b0)", lines[index])
            break
        if lines[index].rstrip().endswith(");"):
            index = None
            break
    else:
        index = None
    if index is None:
        print(f"mbist_fail_tie_off: {match.group(2)} ({match.group(1)}) has no D pin")
        return 1
    open(target, "w").write("\n".join(lines))
    print(f"mbist_fail_tie_off: D of {match.group(2)} ({match.group(1)}) tied to 0 in {target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
