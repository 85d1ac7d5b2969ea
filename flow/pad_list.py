#!/usr/bin/env python3
"""Pad list of cat_chip from a final DEF and the BSDL's boundary data.

    flow/pad_list.py BOUNDARY_JSON DEF OUTPUT.csv OUTPUT.rst
"""

import argparse
import csv
import json
import os
import re
import sys
import textwrap

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
BONDPAD_LEF_DIR = f"{FLOW_HOME}/platforms/ihp-sg13g2/lef"
MODES = ("func", "scan_shift", "scan_capture", "bist", "jtag")
SUPPLY_TYPES = ("core supply", "core ground", "IO supply", "IO ground")
SIDE_ORDER = ("south", "east", "north", "west")


def fail(message):
    print(f"PADLIST FAIL: {message}")
    sys.exit(1)


# Functions in the modes other than jtag, which follows from the boundary
# register. Scan modes run every domain from clk_core with the reset
# synchronizers bypassed.
def functions(port):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", port)
    name, bit = (match.group(1), int(match.group(2))) if match else (port, None)
    table = {
        "clk_core": ("core clock, 133.33 MHz", "scan clock, 25 MHz", "scan clock, 25 MHz",
                     "core clock, runs the March"),
        "rst_n": ("core reset", "core reset, held high", "core reset, held high", "core reset, aborts a run"),
        "test_mode": ("0", "1", "1", "0"),
        "scan_en": ("0", "1", "0", "0"),
        "tck": ("TAP clock", "unused", "unused", "TAP clock"),
        "tms": ("TAP mode select", "held", "captured by the TAP", "TAP mode select"),
        "tdi": ("TAP data in", "held", "captured by the TAP", "TAP data in"),
        "tdo": ("TAP data out", "from a scan flop", "from a scan flop", "TAP data out, MBIST status"),
        "trst_n": ("TAP reset", "TAP reset, held high", "TAP reset, held high", "TAP reset, aborts a run"),
        "link_clk": ("link clock, 100 MHz", "unused", "unused", "link clock"),
        "link_rst_n": ("link reset", "link reset, held high", "link reset, held high", "link reset"),
        "link_valid": ("link word valid", "held", "captured by the link receiver",
                       "link word valid, events dropped"),
        "out_clk": ("output clock, 66.67 MHz", "clk_core", "clk_core", "output clock"),
        "out_valid": ("output word valid", "from a scan flop", "from a scan flop", "output word valid"),
        "out_err": ("error flag", "from a scan flop", "from a scan flop", "error flag"),
    }
    if name == "link_data":
        shift = f"scan in, chain {bit}" if bit < 8 else "held"
        return (f"link word bit {bit}", shift, "captured by the link receiver",
                f"link word bit {bit}, events dropped")
    if name == "out_data":
        scan = f"scan out, chain {bit}" if bit < 8 else "from a scan flop"
        return (f"output word bit {bit}", scan, scan, f"output word bit {bit}")
    if name not in table:
        fail(f"no functions are listed for pad {port}")
    return table[name]


def jtag_function(port, cell, boundary):
    if cell is not None:
        return f"observed by cell {cell['cell']}" if cell["type"] == "BC_4" else f"driven by cell {cell['cell']}"
    if port in boundary["tap"]:
        return functions(port)[0]
    if port in boundary["compliance"]:
        return boundary["compliance"][port]
    fail(f"pad {port} has no function under EXTEST")


# Layout
def read_def(path):
    placements, pins = {}, {}
    die = None
    scale = 1000.0
    section = None
    current_pin = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                scale = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in words if re.fullmatch(r"-?\d+(\.\d+)?", word)]
                die = (numbers[2] - numbers[0]) / scale, (numbers[3] - numbers[1]) / scale
            elif words[0] in ("COMPONENTS", "PINS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                if section == "PINS":
                    break
                section = None
            elif section == "COMPONENTS" and words[0] == "-" and (words[1].startswith(("u_pad_", "IO_BOND_"))):
                if "(" not in words:
                    fail(f"{words[1]} is not placed in {path}")
                at = words.index("(")
                placements[words[1]] = (words[2], float(words[at + 1]) / scale, float(words[at + 2]) / scale,
                                        words[at + 4])
            elif section == "PINS":
                if words[0] == "-":
                    current_pin = words[1]
                    pins[current_pin] = []
                elif words[:2] == ["+", "FIXED"] or words[:2] == ["+", "PLACED"]:
                    pins[current_pin].append((float(words[3]) / scale, float(words[4]) / scale))
    if die is None:
        fail(f"{path} has no DIEAREA")
    return die, placements, pins


def macro_size(name):
    path = os.path.join(BONDPAD_LEF_DIR, f"{name}.lef")
    if not os.path.isfile(path):
        fail(f"LEF {path} of the bond pad is missing")
    match = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", open(path).read())
    return float(match.group(1)), float(match.group(2))


def layout_rows(boundary, def_path):
    die, placements, pins = read_def(def_path)
    rows = []
    for pad in boundary["pads"]:
        instance = pad["instance"]
        if instance not in placements:
            fail(f"pad {instance} is not in {def_path}")
        if placements[instance][0] != pad["cell"]:
            fail(f"{instance} is a {placements[instance][0]} in the layout and a {pad['cell']} in the RTL")
        bond = f"IO_BOND_{instance}"
        if bond not in placements:
            fail(f"pad {instance} has no bond pad {bond}")
        master, x, y, orientation = placements[bond]
        width, height = macro_size(master)
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        centre = (x + width / 2, y + height / 2)
        distances = {"south": centre[1], "north": die[1] - centre[1], "west": centre[0], "east": die[0] - centre[0]}
        side = min(distances, key=distances.get)
        rows.append(dict(pad, x=centre[0], y=centre[1], layout_side=side))

        # A signal port sits on its own bond pad
        if pad["type"] not in SUPPLY_TYPES:
            locations = pins.get(pad["port"], [])
            if not any(abs(px - centre[0]) < 0.01 and abs(py - centre[1]) < 0.01 for px, py in locations):
                fail(f"port {pad['port']} is not on the bond pad of {instance}")

    # Order along each edge and the ring numbering, from the layout
    ring = []
    for side in SIDE_ORDER:
        along = sorted((row for row in rows if row["layout_side"] == side),
                       key=lambda row: row["x"] if side in ("south", "north") else row["y"])
        for order, row in enumerate(along, start=1):
            row["layout_order"] = order
        ring += along if side in ("south", "east") else along[::-1]
    for number, row in enumerate(ring, start=1):
        row["layout_pin"] = number
    for row in rows:
        if (row["layout_side"], row["layout_order"], row["layout_pin"]) != (row["side"], row["order"], row["pin"]):
            fail(f"{row['instance']} is pad {row['layout_order']} of the {row['layout_side']} edge (pin "
                 f"{row['layout_pin']}) in the layout, but pad {row['order']} of the {row['side']} edge "
                 f"(pin {row['pin']}) in flow/pad_ring.tcl and the BSDL")
    return die, sorted(rows, key=lambda row: row["pin"])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("boundary")
    parser.add_argument("def_file")
    parser.add_argument("csv_file")
    parser.add_argument("rst_file")
    arguments = parser.parse_args()
    boundary = json.load(open(arguments.boundary))
    boundary["tap"] = ["tck", "tms", "tdi", "tdo", "trst_n"]
    boundary["compliance"] = {"test_mode": "0, held for boundary scan"}
    die, rows = layout_rows(boundary, arguments.def_file)
    cell_of = {cell["port"]: cell for cell in boundary["cells"]}

    # Table rows
    table = []
    for row in rows:
        port = row["port"]
        cell = cell_of.get(port)
        if row["type"] in SUPPLY_TYPES:
            modes = [port.split("[")[0].upper()] * len(MODES)
            cell_text = "none"
        else:
            modes = list(functions(port)) + [jtag_function(port, cell, boundary)]
            if cell is not None:
                cell_text = f"{cell['cell']} ({cell['type']}, {cell['function']})"
            elif port in boundary["tap"]:
                cell_text = "none (TAP)"
            else:
                cell_text = "none (compliance enable)"
        table.append({"pin": row["pin"], "pad": row["instance"], "port": port, "side": row["side"],
                      "order": row["order"], "x_um": f"{row['x']:.2f}", "y_um": f"{row['y']:.2f}",
                      "pad_cell": row["cell"], "type": row["type"], "boundary_cell": cell_text,
                      **dict(zip(MODES, modes))})

    with open(arguments.csv_file, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(table[0]))
        writer.writeheader()
        writer.writerows(table)

    # Document
    def simple_table(headers, lines):
        widths = [max(len(str(line[index])) for line in [headers] + lines) for index in range(len(headers))]
        rule = "  ".join("=" * width for width in widths)
        text = [rule, "  ".join(str(value).ljust(width) for value, width in zip(headers, widths)).rstrip(), rule]
        text += ["  ".join(str(value).ljust(width) for value, width in zip(line, widths)).rstrip()
                 for line in lines]
        return text + [rule]

    def paragraph(text):
        return textwrap.wrap(text, 78) + [""]

    signals = [entry for entry in table if entry["type"] not in SUPPLY_TYPES]
    lines = [".. Generated by flow/pad_list.py (make padlist) from the final DEF and the RTL's boundary "
             "register. Do not edit.", "", "CAT chip pad list", "=================", ""]
    lines += paragraph(
        f"``cat_chip`` is a bare die of {die[0]:,.2f} x {die[1]:,.2f} um with {len(table)} pads, "
        f"{len(signals)} of them signals. The pins are numbered in ring order, counterclockwise as seen "
        "from above, from 1 at the left end of the south edge (``clk_core``). The BSDL file uses the "
        "same numbers. The order along an edge runs from left to right on the south and north edges and "
        "from bottom to top on the east and west edges, as in the interface.")
    lines += paragraph(
        "The coordinates are bond pad centres in um from the lower-left corner of the die, read from the "
        f"final layout ({os.path.basename(arguments.def_file)}). They move with the die size, so this "
        "file is generated again from every final layout. Boundary cells are numbered as in the BSDL "
        "file, with cell 0 next to ``tdo``.")
    lines += ["Pads", "----", ""]
    lines += simple_table(["Pin", "Pad", "Edge", "Order", "x (um)", "y (um)", "Type", "Boundary cell"],
                          [[entry["pin"], f"``{entry['port']}``", entry["side"], entry["order"], entry["x_um"],
                            entry["y_um"], entry["type"], entry["boundary_cell"]] for entry in table])
    lines += ["", "Functions by mode", "-----------------", ""]
    lines += paragraph(
        "The modes are those of the specification. In the scan modes every domain runs from ``clk_core`` "
        "and the resets act without their synchronizers. In ``jtag`` (EXTEST) the output pads are driven "
        "by their boundary cells, and the core keeps running on its inputs. Supply pads are left out.")
    lines += simple_table(["Pin", "Pad"] + [f"``{mode}``" for mode in MODES],
                          [[entry["pin"], f"``{entry['port']}``"] + [entry[mode] for mode in MODES]
                           for entry in signals])
    open(arguments.rst_file, "w").write("\n".join(lines) + "\n")
    supplies = len(table) - len(signals)
    print(f"PADLIST: {len(table)} pads ({len(signals)} signals, {supplies} supplies) on a "
          f"{die[0]:.2f} x {die[1]:.2f} um die, order and pins as in the BSDL; "
          f"{arguments.csv_file}, {arguments.rst_file}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
