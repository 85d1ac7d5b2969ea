#!/usr/bin/env python3
"""Pad ring of a final DEF with two signal pads placed at each other's sites.

    tests/cases/pads_def_damage.py INPUT.def OUTPUT.def PORT PORT

Only the die, the pads, their bond pads and the pins are written, which is
all that the pad list reads. The ports move with their pads, so the layout
stays consistent and only the order along the edge is wrong.
"""

import re
import sys


def instance_of(port):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", port)
    return f"u_pad_{match.group(1)}_{match.group(2)}" if match else f"u_pad_{port}"


def main():
    if len(sys.argv) != 5:
        print(__doc__.strip())
        return 2
    source, target, first, second = sys.argv[1:]
    swaps = {instance_of(first): instance_of(second), instance_of(second): instance_of(first),
             f"IO_BOND_{instance_of(first)}": f"IO_BOND_{instance_of(second)}",
             f"IO_BOND_{instance_of(second)}": f"IO_BOND_{instance_of(first)}",
             first: second, second: first}

    header, components, pins = [], {}, []
    section = None
    with open(source) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA"):
                header.append(line)
            elif words[0] in ("COMPONENTS", "PINS"):
                section = words[0]
            elif words[0] == "END" and words[1:2] == [section]:
                if section == "PINS":
                    break
                section = None
            elif section == "COMPONENTS" and words[0] == "-" and words[1].startswith(("u_pad_", "IO_BOND_")):
                components[words[1]] = line
            elif section == "PINS":
                pins.append(line)

    # Each pad, bond pad and port takes the placement of its partner
    placement = re.compile(r"\+ (FIXED|PLACED) \( [-\d]+ [-\d]+ \) \w+")
    moved = {}
    for name, line in components.items():
        if name in swaps:
            partner = components[swaps[name]]
            moved[name] = placement.sub(placement.search(partner).group(0), line)
    components.update(moved)

    blocks, current = {}, None
    for line in pins:
        if line.split()[0] == "-":
            current = line.split()[1]
            blocks[current] = []
        blocks[current].append(line)
    for port in (first, second):
        if port not in blocks:
            sys.exit(f"port {port} is not in the DEF's pins")
    where = {}
    for port in (first, second):
        fixed = [index for index, line in enumerate(blocks[port]) if "FIXED" in line]
        if len(fixed) != 1:
            sys.exit(f"port {port} has {len(fixed)} placed shapes, not one")
        where[port] = fixed[0]
    blocks[first][where[first]], blocks[second][where[second]] = \
        blocks[second][where[second]], blocks[first][where[first]]

    with open(target, "w") as handle:
        handle.writelines(header)
        handle.write(f"COMPONENTS {len(components)} ;\n")
        handle.writelines(components.values())
        handle.write("END COMPONENTS\n")
        handle.write(f"PINS {len(blocks)} ;\n")
        for lines in blocks.values():
            handle.writelines(lines)
        handle.write("END PINS\nEND DESIGN\n")
    print(f"{target}: pads {first} and {second} swapped")
    return 0


if __name__ == "__main__":
    sys.exit(main())
