#!/usr/bin/env python3
"""Damaged copies of a BSDL file for the check's bad cases.

    tests/cases/bsdl_damage.py swap CELL CELL INPUT.bsd OUTPUT.bsd
    tests/cases/bsdl_damage.py syntax INPUT.bsd OUTPUT.bsd

swap exchanges everything but the numbers of two boundary cells, so that
the file still reads cleanly. syntax drops the semicolon that ends the
BOUNDARY_LENGTH attribute.
"""

import re
import sys


def swap(text, first, second):
    entries = {}
    for number in (first, second):
        match = re.search(r'"\s*' + str(number) + r'\s*(\(.*\))\s*,?\s*"', text)
        if not match:
            sys.exit(f"cell {number} is not in the boundary register")
        entries[number] = match
    one, two = entries[first], entries[second]
    spans = sorted([(one.span(1), two.group(1)), (two.span(1), one.group(1))], reverse=True)
    for (start, end), replacement in spans:
        text = text[:start] + replacement + text[end:]
    return text


def main():
    if len(sys.argv) == 6 and sys.argv[1] == "swap":
        first, second = int(sys.argv[2]), int(sys.argv[3])
        text = swap(open(sys.argv[4]).read(), first, second)
        print(f"{sys.argv[5]}: cells {first} and {second} swapped")
    elif len(sys.argv) == 4 and sys.argv[1] == "syntax":
        text, count = re.subn(r"(attribute\s+BOUNDARY_LENGTH\s+of\s+\w+\s*:\s*entity\s+is\s+\d+)\s*;", r"\1",
                              open(sys.argv[2]).read())
        if count != 1:
            sys.exit("no BOUNDARY_LENGTH attribute to damage")
        print(f"{sys.argv[3]}: semicolon after BOUNDARY_LENGTH dropped")
    else:
        print(__doc__.strip())
        return 2
    open(sys.argv[-1], "w").write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
