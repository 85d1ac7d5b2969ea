#!/usr/bin/env python3
"""BSDL of cat_chip from the elaborated RTL.

    flow/bsdl.py BUILD_DIR OUTPUT.bsd [--copy FILE]
"""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PDK = os.environ.get("PDK_ROOT", "/opt/pdk")
LIBERTIES = [
    f"{PDK}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib",
    f"{PDK}/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib",
    f"{PDK}/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib",
]

TAP = "u_core.u_jtag_tap"
TAP_PORTS = {"tck": "TAP_SCAN_CLOCK", "tms": "TAP_SCAN_MODE", "tdi": "TAP_SCAN_IN",
             "tdo": "TAP_SCAN_OUT", "trst_n": "TAP_SCAN_RESET"}
TCK_MAX_HZ = 25.0e6

# test_mode switches the output pads to the scan chains and tck to clk_core,
# so boundary scan needs it low.
COMPLIANCE = {"test_mode": "0"}

# Instructions in BSDL order: name, TAP parameter, data register
INSTRUCTIONS = [
    ("EXTEST", "IR_EXTEST", "BOUNDARY"),
    ("SAMPLE", "IR_SAMPLE", "BOUNDARY"),
    ("PRELOAD", "IR_SAMPLE", "BOUNDARY"),
    ("IDCODE", "IR_IDCODE", "DEVICE_ID"),
    ("MBIST_RUN", "IR_MBIST_RUN", "BYPASS"),
    ("MBIST_STATUS", "IR_MBIST_STATUS", "MBIST_STATUS"),
]

SUPPLY_CELLS = {"sg13g2_IOPadVdd": ("vdd", "core supply"), "sg13g2_IOPadVss": ("vss", "core ground"),
                "sg13g2_IOPadIOVdd": ("iovdd", "IO supply"), "sg13g2_IOPadIOVss": ("iovss", "IO ground")}

FLOPS = ("$dff", "$adff", "$dffe", "$adffe", "$sdff", "$sdffe", "$sdffce", "$aldff", "$aldffe",
         "$dffsr", "$dffsre", "$dlatch", "$adlatch", "$dlatchsr", "$memrd", "$memrd_v2", "$mem_v2")
SEQUENTIAL_CELLS = ("sg13g2_slgcp", "RM_IHPSG13")
BITWISE = ("$and", "$or", "$xor", "$xnor")


def fail(message):
    print(f"BSDL FAIL: {message}")
    sys.exit(1)


# Elaboration
def elaborate(build):
    design = json.load(open(os.path.join(ROOT, "design.json")))
    sources = [os.path.join(ROOT, path) for path in design["files"]]
    for path in LIBERTIES + sources:
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    os.makedirs(build, exist_ok=True)
    netlist = os.path.join(build, "rtl_flat.json")
    script = os.path.join(build, "rtl_flat.ys")
    lines = [f"read_liberty -lib {path}" for path in LIBERTIES]
    lines += [f"read_slang --top {design['top']} " + " ".join(sources),
              f"hierarchy -top {design['top']}", "proc", "flatten", "opt_clean",
              f"write_json {netlist}"]
    open(script, "w").write("\n".join(lines) + "\n")
    log = os.path.join(build, "rtl_flat.log")
    result = subprocess.run(["yosys", "-q", "-l", log, script], stdout=subprocess.PIPE,
                            stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0:
        print(result.stdout[-3000:])
        fail(f"yosys exited with {result.returncode}, see {log}")
    return design, json.load(open(netlist))["modules"][design["top"]]


# Bit-level fan-in through the flattened RTL
class Graph:
    def __init__(self, module):
        self.module = module
        self.cells = module["cells"]
        self.drivers = {}
        for name, cell in self.cells.items():
            for pin, direction in cell.get("port_directions", {}).items():
                if direction == "output":
                    for index, bit in enumerate(cell["connections"][pin]):
                        self.drivers[bit] = (name, pin, index)
        self.port_of_bit = {}
        for port, info in module["ports"].items():
            for index, bit in enumerate(info["bits"]):
                if info["direction"] == "input":
                    self.port_of_bit[bit] = (port, index, len(info["bits"]))

    def net(self, name):
        if name not in self.module["netnames"]:
            fail(f"the RTL has no signal {name}")
        return self.module["netnames"][name]["bits"]

    def inputs_of(self, cell, pin, index):
        """Input bits on which output bit pin[index] of a combinational cell depends."""
        kind = cell["type"]
        connections = cell["connections"]
        width = len(connections[pin])
        if kind in ("$mux", "$bwmux"):
            selects = connections["S"] if kind == "$mux" else [connections["S"][index]]
            return [connections["A"][index], connections["B"][index]] + selects
        if kind == "$pmux":
            cases = len(connections["B"]) // width
            return ([connections["A"][index]] + [connections["B"][case * width + index] for case in range(cases)]
                    + connections["S"])
        if kind in BITWISE and len(connections["A"]) == width and len(connections["B"]) == width:
            return [connections["A"][index], connections["B"][index]]
        if kind in ("$not", "$pos", "$buf") and len(connections["A"]) == width:
            return [connections["A"][index]]
        directions = cell.get("port_directions", {})
        return [bit for name, bits in connections.items() if directions.get(name) == "input" for bit in bits]

    def fan_in(self, start):
        """Top input ports and flop bits that reach a net bit through logic."""
        ports, flops = set(), set()
        seen, stack = set(), [start]
        while stack:
            bit = stack.pop()
            if bit in seen or isinstance(bit, str):
                continue
            seen.add(bit)
            if bit in self.port_of_bit:
                ports.add(self.port_of_bit[bit])
                continue
            if bit not in self.drivers:
                continue
            name, pin, index = self.drivers[bit]
            cell = self.cells[name]
            if cell["type"] in FLOPS or cell["type"].startswith(SEQUENTIAL_CELLS):
                flops.add((name, index))
                continue
            stack.extend(self.inputs_of(cell, pin, index))
        return ports, flops


def port_name(port, index, width):
    return f"{port}[{index}]" if width > 1 else port


def reset_value(flop, index):
    """A flop's asynchronous reset value, or X."""
    if flop["type"] in ("$adff", "$adffe"):
        return flop["parameters"]["ARST_VALUE"][::-1][index]
    if flop["type"] in ("$aldff", "$aldffe"):
        value = flop["connections"]["AD"][index]
        return value if value in ("0", "1") else "X"
    return "X"


# Boundary register
def trace_boundary(graph, clocks):
    register = graph.net(f"{TAP}.boundary_q")
    update = graph.net(f"{TAP}.boundary_update_q")
    register_position = {}
    for position, bit in enumerate(register):
        name, _, index = graph.drivers.get(bit, (None, None, None))
        if name is None or graph.cells[name]["type"] not in FLOPS:
            fail(f"boundary bit {position} is not driven by a flop")
        register_position[(name, index)] = position

    # Update stages and their shift register bits
    stage_of_position = {}
    safe_of_position = {}
    update_stage = {}
    for stage, bit in enumerate(update):
        name, _, index = graph.drivers[bit]
        flop = graph.cells[name]
        _, sources = graph.fan_in(flop["connections"]["D"][index])
        positions = sorted(register_position[source] for source in sources if source in register_position)
        if len(positions) != 1:
            fail(f"update stage {stage} loads from boundary bits {positions}, not from one")
        stage_of_position[positions[0]] = stage
        update_stage[(name, index)] = stage
        safe_of_position[positions[0]] = reset_value(flop, index)

    # Pads and the cells that drive or observe them
    pads = {}
    for name, cell in graph.cells.items():
        if cell["type"].startswith("sg13g2_IOPad") and "pad" in cell["connections"]:
            bit = cell["connections"]["pad"][0]
            for port, info in graph.module["ports"].items():
                if bit in info["bits"]:
                    pads[port_name(port, info["bits"].index(bit), len(info["bits"]))] = (name, cell)

    driven_by = {}
    control_of = {}
    for port, (name, cell) in pads.items():
        if cell["port_directions"]["pad"] != "output":
            continue
        _, sources = graph.fan_in(cell["connections"]["c2p"][0])
        stages = sorted(update_stage[source] for source in sources if source in update_stage)
        if len(stages) > 1:
            fail(f"output pad {port} is driven from update stages {stages}")
        if stages:
            driven_by[stages[0]] = port
        if "c2p_en" in cell["connections"]:
            _, sources = graph.fan_in(cell["connections"]["c2p_en"][0])
            stages = sorted(update_stage[source] for source in sources if source in update_stage)
            if stages:
                control_of[port] = stages

    cells = []
    tap_inputs = {port for port in TAP_PORTS if port != "tdo"}
    for position in range(len(register)):
        name, _, index = graph.drivers[register[position]]
        ports, _ = graph.fan_in(graph.cells[name]["connections"]["D"][index])
        observed = sorted(port_name(*port) for port in ports if port[0] not in tap_inputs)
        if position in stage_of_position:
            stage = stage_of_position[position]
            if stage not in driven_by:
                fail(f"boundary bit {position} has an update stage ({stage}) that drives no pad")
            cells.append({"cell": position, "type": "BC_1", "port": driven_by[stage], "function": "output2",
                          "safe": safe_of_position[position], "update_stage": stage})
        else:
            if len(observed) != 1:
                fail(f"boundary bit {position} observes pads {observed}, not one")
            function = "clock" if observed[0] in clocks else "input"
            cells.append({"cell": position, "type": "BC_4", "port": observed[0], "function": function,
                          "safe": "X"})
    if control_of:
        fail(f"tri-state pads {sorted(control_of)} have control cells, which this generator does not write")
    ports = [cell["port"] for cell in cells]
    if len(set(ports)) != len(ports):
        fail("a pad has two boundary cells")
    return cells, pads


# TAP parameters
def tap_parameters():
    text = open(os.path.join(ROOT, "rtl", "jtag_tap.sv")).read()
    values = {}
    pattern = r"localparam\s+logic\s*\[(\d+):0\]\s+(\w+)\s*=\s*(\d+)'([bh])([0-9a-fA-F_]+)\s*;"
    for msb, name, width, base, digits in re.findall(pattern, text):
        value = int(digits.replace("_", ""), 2 if base == "b" else 16)
        values[name] = format(value, f"0{int(width)}b")
    for _, parameter, _ in INSTRUCTIONS:
        if parameter not in values:
            fail(f"rtl/jtag_tap.sv has no parameter {parameter}")
    for name in ("IDCODE", "IR_CAPTURE"):
        if name not in values:
            fail(f"rtl/jtag_tap.sv has no parameter {name}")
    return values


# Pad order and pin numbers
def pad_order():
    text = open(os.path.join(ROOT, "flow", "pad_ring.tcl")).read()
    sides = {}
    for side in ("south", "east", "north", "west"):
        match = re.search(r"^set\s+" + side + r"\s+\{([^}]*)\}", text, re.M)
        if not match:
            fail(f"flow/pad_ring.tcl has no list {side}")
        sides[side] = match.group(1).split()
    # Pins count counterclockwise seen from above, from the left end of the
    # south edge. The lists run left to right and bottom to top.
    ring = sides["south"] + sides["east"] + sides["north"][::-1] + sides["west"][::-1]
    return sides, {instance: number for number, instance in enumerate(ring, start=1)}


def build_model(build):
    design, module = elaborate(build)
    graph = Graph(module)
    clocks = {clock["port"] for clock in design["clocks"]}
    cells, pads = trace_boundary(graph, clocks)
    parameters = tap_parameters()
    sides, pins = pad_order()

    # Every signal pad has a cell, a TAP function or a compliance value
    covered = {cell["port"] for cell in cells} | set(TAP_PORTS) | set(COMPLIANCE)
    uncovered = sorted(set(pads) - covered)
    if uncovered:
        fail(f"signal pads {uncovered} have no boundary cell, TAP function or compliance value")

    instances = {}
    for name, cell in module["cells"].items():
        if cell["type"].startswith("sg13g2_IOPad"):
            instances[name] = cell["type"]
    listed = [name for side in sides.values() for name in side]
    if sorted(listed) != sorted(instances):
        fail("flow/pad_ring.tcl and the RTL list different pads: "
             f"{sorted(set(listed) ^ set(instances))}")

    pad_rows = []
    port_of_instance = {name: port for port, (name, _) in pads.items()}
    for side, names in sides.items():
        for order, name in enumerate(names, start=1):
            kind = instances[name]
            if kind in SUPPLY_CELLS:
                group, role = SUPPLY_CELLS[kind]
                port = f"{group}[{name.rsplit('_', 1)[1]}]"
            else:
                port = port_of_instance[name]
                direction = module["cells"][name]["port_directions"]["pad"]
                role = "tri-state out" if "Tri" in kind else ("signal out" if direction == "output" else "signal in")
            pad_rows.append({"instance": name, "port": port, "cell": kind, "type": role, "side": side,
                             "order": order, "pin": pins[name]})

    registers = {"BOUNDARY": len(graph.net(f"{TAP}.boundary_q")),
                 "DEVICE_ID": len(graph.net(f"{TAP}.idcode_q")),
                 "MBIST_STATUS": len(graph.net(f"{TAP}.status_q")),
                 "BYPASS": len(graph.net(f"{TAP}.bypass_q"))}
    ir_length = len(graph.net(f"{TAP}.ir_q"))
    instructions = [(name, parameters[parameter], register) for name, parameter, register in INSTRUCTIONS]
    used = {code for _, code, _ in instructions}
    bypass = ["1" * ir_length] + [format(code, f"0{ir_length}b") for code in range(2 ** ir_length - 1)
                                   if format(code, f"0{ir_length}b") not in used]
    return {"entity": design["top"], "ports": {name: info["direction"] for name, info in module["ports"].items()},
            "port_widths": {name: len(info["bits"]) for name, info in module["ports"].items()},
            "cells": cells, "pads": sorted(pad_rows, key=lambda row: row["pin"]),
            "instructions": instructions, "bypass_codes": bypass, "registers": registers,
            "ir_length": ir_length, "ir_capture": parameters["IR_CAPTURE"], "idcode": parameters["IDCODE"],
            "clocks": sorted(clocks)}


# BSDL text
def bsdl_port(port):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", port)
    return f"{match.group(1)}({match.group(2)})" if match else port


def string_lines(items, indent="    "):
    return [f'{indent}"{item}, " &' for item in items[:-1]] + [f'{indent}"{items[-1]}";']


def write_bsdl(model, path):
    entity = model["entity"]
    supplies = {}
    for row in model["pads"]:
        if row["type"] in ("core supply", "core ground", "IO supply", "IO ground"):
            group = row["port"].split("[")[0]
            supplies.setdefault(group, []).append(row)
    pins = {row["port"]: row["pin"] for row in model["pads"]}

    lines = ["-- Generated by flow/bsdl.py (make bsdl) from the RTL, design.json and flow/pad_ring.tcl. "
             "Do not edit.",
             "--",
             f"-- {entity}, the CAT chip, is a bare die with {len(model['pads'])} pads. Pins are numbered "
             "in ring order,",
             "-- counterclockwise as seen from above, from 1 at the left end of the south edge (clk_core).",
             "-- The manufacturer field of the IDCODE is still 0 and must be assigned before release.",
             "-- tdo departs from IEEE 1149.1 in its launch edge, as DESIGN_WARNING says (CAT chip",
             "-- interface, section TDO launch edge).",
             "",
             f"entity {entity} is",
             "",
             f'  generic (PHYSICAL_PIN_MAP : string := "DIE{len(model["pads"])}");',
             "",
             "  port ("]
    declarations = []
    for port, direction in model["ports"].items():
        width = model["port_widths"][port]
        mode = {"input": "in", "output": "out", "inout": "inout"}[direction]
        kind = f"bit_vector(0 to {width - 1})" if width > 1 else "bit"
        declarations.append((port, mode, kind))
    for group, rows in supplies.items():
        declarations.append((group, "linkage", f"bit_vector(0 to {len(rows) - 1})"))
    name_width = max(len(name) for name, _, _ in declarations)
    for index, (name, mode, kind) in enumerate(declarations):
        end = ";" if index < len(declarations) - 1 else ""
        lines.append(f"    {name.ljust(name_width)} : {mode.ljust(7)} {kind}{end}")
    lines += ["  );", "", "  use STD_1149_1_2001.all;", "",
              f'  attribute COMPONENT_CONFORMANCE of {entity} : entity is "STD_1149_1_2001";', "",
              f"  attribute PIN_MAP of {entity} : entity is PHYSICAL_PIN_MAP;", "",
              f"  constant DIE{len(model['pads'])} : PIN_MAP_STRING :="]
    entries = []
    for name, _, kind in declarations:
        width = model["port_widths"].get(name) or len(supplies[name])
        if width == 1:
            entries.append(f"{name.ljust(name_width)} : {pins[name]}")
        else:
            numbers = ", ".join(str(pins[f"{name}[{index}]"]) for index in range(width))
            entries.append(f"{name.ljust(name_width)} : ({numbers})")
    lines += string_lines(entries)

    lines += ["", "  -- Test access port"]
    tap_width = max(len(port) for port in TAP_PORTS)
    for port, attribute in TAP_PORTS.items():
        value = f"({TCK_MAX_HZ / 1e6:.1f}e6, BOTH)" if attribute == "TAP_SCAN_CLOCK" else "true"
        lines.append(f"  attribute {attribute.ljust(14)} of {port.ljust(tap_width)} : signal is {value};")
    names = ", ".join(COMPLIANCE)
    values = "".join(COMPLIANCE.values())
    lines += ["", f'  attribute COMPLIANCE_PATTERNS of {entity} : entity is "({names}) ({values})";']

    lines += ["", "  -- Instructions",
              f"  attribute INSTRUCTION_LENGTH of {entity} : entity is {model['ir_length']};",
              f"  attribute INSTRUCTION_OPCODE of {entity} : entity is"]
    opcodes = [f"{name.ljust(12)} ({code})" for name, code, _ in model["instructions"]]
    opcodes.append(f"{'BYPASS'.ljust(12)} ({', '.join(model['bypass_codes'])})")
    lines += string_lines(opcodes)
    lines.append(f'  attribute INSTRUCTION_CAPTURE of {entity} : entity is "{model["ir_capture"]}";')

    idcode = model["idcode"]
    lines += ["", f"  attribute IDCODE_REGISTER of {entity} : entity is",
              f'    "{idcode[0:4]}" &              -- version',
              f'    "{idcode[4:20]}" &  -- part number',
              f'    "{idcode[20:31]}" &       -- manufacturer, to be assigned',
              f'    "{idcode[31]}";                  -- required by IEEE 1149.1']

    access = {}
    for name, _, register in model["instructions"]:
        access.setdefault(register, []).append(name)
    access.setdefault("BYPASS", []).insert(0, "BYPASS")
    entries = []
    for register, names in access.items():
        label = register if register in ("BOUNDARY", "BYPASS", "DEVICE_ID") \
            else f"{register}[{model['registers'][register]}]"
        entries.append(f"{label} ({', '.join(names)})")
    lines += ["", f"  attribute REGISTER_ACCESS of {entity} : entity is"] + string_lines(entries)

    cells = model["cells"]
    port_width = max(len(bsdl_port(cell["port"])) for cell in cells) + 1
    lines += ["", "  -- Boundary register, cell 0 next to tdo. Input cells are observe-only, and",
              "  -- output cells take their pads over under EXTEST.",
              f"  attribute BOUNDARY_LENGTH of {entity} : entity is {len(cells)};",
              f"  attribute BOUNDARY_REGISTER of {entity} : entity is",
              f"    --{'num'.rjust(4)}  cell  {'port'.ljust(port_width)} function safe"]
    entries = [f"{str(cell['cell']).rjust(4)} ({cell['type']}, {(bsdl_port(cell['port']) + ',').ljust(port_width)} "
               f"{(cell['function'] + ',').ljust(8)} {cell['safe']})" for cell in cells]
    lines += string_lines(entries)

    lines += ["", f"  attribute DESIGN_WARNING of {entity} : entity is",
              '    "tdo and its enable are launched on the rising edge of tck, not on the falling edge " &',
              '    "as IEEE 1149.1 requires, because the tri-state pad cannot meet the board\'s tdo " &',
              '    "budget in half a tck period (CAT chip design review, R6). The board sees the usual " &',
              '    "bit sequence on its next rising edge, but tdo changes shortly after every rising " &',
              '    "edge, so the hold time that the board sees is only the chip\'s clock to output. " &',
              '    "test_mode must be held at 0 for boundary scan. Under EXTEST the core keeps running " &',
              '    "on its pad inputs.";',
              "", f"end {entity};", ""]
    open(path, "w").write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build")
    parser.add_argument("output")
    parser.add_argument("--copy")
    arguments = parser.parse_args()
    model = build_model(arguments.build)
    json.dump(model, open(os.path.join(arguments.build, "boundary.json"), "w"), indent=1)
    write_bsdl(model, arguments.output)
    if arguments.copy:
        shutil.copyfile(arguments.output, arguments.copy)
    inputs = sum(1 for cell in model["cells"] if cell["type"] == "BC_4")
    print(f"BSDL: {arguments.output}, {len(model['cells'])} boundary cells ({inputs} observe-only, "
          f"{len(model['cells']) - inputs} output), {len(model['instructions']) + 1} instructions, "
          f"{len(model['pads'])} pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
