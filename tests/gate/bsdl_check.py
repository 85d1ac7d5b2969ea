#!/usr/bin/env python3
"""BSDL of cat_chip against its netlist, through the TAP at the pads.

    tests/gate/bsdl_check.py NETLIST=... BSDL=... [BUILD=...] [THREADS=2] [SEED=1]
"""

import os
import random
import re
import subprocess
import sys
import time

GATE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, GATE)
import gatesim  # noqa: E402

# Pads of the player testbench, bit 0 first
INPUTS = ["clk_core", "rst_n", "test_mode", "scan_en", "link_clk", "link_rst_n", "link_valid"] + \
         [f"link_data[{bit}]" for bit in range(16)]
OUTPUTS = ["out_clk", "out_valid", "out_err"] + [f"out_data[{bit}]" for bit in range(16)]
TAP_ATTRIBUTES = ("TAP_SCAN_CLOCK", "TAP_SCAN_MODE", "TAP_SCAN_IN", "TAP_SCAN_OUT", "TAP_SCAN_RESET")
STANDARD_LENGTHS = {"BYPASS": 1, "DEVICE_ID": 32}


def fail(message):
    print(f"BSDL_CHECK FAIL: {message}")
    sys.exit(1)


# Syntax, by UrJTAG's BSDL reader
def urjtag_syntax(path):
    """UrJTAG prints its verdict and always exits 0, so its lines are read."""
    try:
        result = subprocess.run(["jtag", "-q"], input=f"bsdl test {os.path.abspath(path)}\n",
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=60)
    except FileNotFoundError:
        fail("UrJTAG (jtag) is not installed")
    lines = result.stdout.splitlines()
    errors = [line for line in lines if "-E-" in line or line.startswith("error:")]
    warnings = sorted({line.split("warning: ")[-1] for line in lines if "-W-" in line})
    passed = any("passed VHDL stage correctly" in line for line in lines) and \
        any("passed BSDL stage correctly" in line for line in lines)
    for line in errors:
        print(f"urjtag: {line}")
    for line in warnings:
        print(f"urjtag: {line}")
    return passed and not errors and result.returncode == 0


# BSDL reader
def tokens(text):
    pattern = re.compile(r'\s+|--[^\n]*|"[^"]*"|[A-Za-z_][\w]*|\d+(?:\.\d+)?(?:[eE][+-]?\d+)?|:=|[():;,&\[\]]|.')
    for match in pattern.finditer(text):
        token = match.group(0)
        if not token.strip() or token.startswith("--"):
            continue
        yield token


def split_top(text, separator=","):
    """Splits at separators outside parentheses."""
    parts, depth, current = [], 0, ""
    for character in text:
        depth += character == "("
        depth -= character == ")"
        if character == separator and depth == 0:
            parts.append(current.strip())
            current = ""
        else:
            current += character
    if current.strip():
        parts.append(current.strip())
    return parts


def read_bsdl(path):
    items = list(tokens(open(path).read()))
    statements, current = [], []
    depth = 0
    for token in items:
        depth += token == "("
        depth -= token == ")"
        if token == ";" and depth == 0:
            statements.append(current)
            current = []
        else:
            current.append(token)
    model = {"attributes": {}, "signals": {}, "ports": {}, "constants": {}}
    for statement in statements:
        words = [token.lower() for token in statement]
        if words[:1] == ["entity"]:
            model["entity"] = statement[1]
            defaults = [token[1:-1] for token in statement if token.startswith('"')]
            model["generic"] = defaults[0] if defaults else ""
        elif words[:1] == ["port"]:
            body = statement[2:-1]
            for declaration in " ".join(body).split(";"):
                if ":" not in declaration:
                    continue
                names, kind = declaration.split(":", 1)
                mode = kind.split()[0].lower()
                width = re.search(r"\(\s*(\d+)\s+(to|downto)\s+(\d+)\s*\)", kind)
                for name in names.replace(",", " ").split():
                    model["ports"][name] = (mode, (int(width.group(1)), int(width.group(3))) if width else None)
        elif words[:1] == ["attribute"] and "is" in words and "of" in words:
            name = statement[1].upper()
            target = statement[3]
            value_tokens = statement[words.index("is") + 1:]
            strings = [token[1:-1] for token in value_tokens if token.startswith('"')]
            value = "".join(strings) if strings else " ".join(value_tokens)
            if words[words.index(":") + 1] == "signal":
                model["signals"].setdefault(name, []).append((target, value))
            else:
                model["attributes"][name] = value
        elif words[:1] == ["constant"]:
            model["constants"][statement[1]] = "".join(token[1:-1] for token in statement if token.startswith('"'))
    return model


def bsdl_to_pad(port):
    match = re.fullmatch(r"(\w+)\((\d+)\)", port.replace(" ", ""))
    return f"{match.group(1)}[{match.group(2)}]" if match else port.strip()


def interpret(model):
    """Instructions, registers and cells of a BSDL, with its own consistency checks."""
    attributes = model["attributes"]
    problems = []
    for key in ("INSTRUCTION_LENGTH", "INSTRUCTION_OPCODE", "INSTRUCTION_CAPTURE", "IDCODE_REGISTER",
                "REGISTER_ACCESS", "BOUNDARY_LENGTH", "BOUNDARY_REGISTER"):
        if key not in attributes:
            fail(f"the BSDL has no {key}")
    ir_length = int(attributes["INSTRUCTION_LENGTH"])
    opcodes = {}
    for name, codes in re.findall(r"(\w+)\s*\(([^)]*)\)", attributes["INSTRUCTION_OPCODE"]):
        opcodes[name.upper()] = [code.strip() for code in codes.split(",")]
        for code in opcodes[name.upper()]:
            if not re.fullmatch(f"[01]{{{ir_length}}}", code):
                problems.append(f"opcode {code} of {name} is not {ir_length} bits")
    for required in ("BYPASS", "EXTEST", "SAMPLE", "IDCODE"):
        if required not in opcodes:
            problems.append(f"no {required} instruction")

    boundary_length = int(attributes["BOUNDARY_LENGTH"])
    lengths = dict(STANDARD_LENGTHS, BOUNDARY=boundary_length)
    register_of = {}
    for register, length, names in re.findall(r"(\w+)\s*(?:\[\s*(\d+)\s*\])?\s*\(([^)]*)\)",
                                               attributes["REGISTER_ACCESS"]):
        register = register.upper()
        if length:
            lengths[register] = int(length)
        for name in names.split(","):
            register_of[name.strip().upper()] = register
    for name in opcodes:
        if name not in register_of:
            if name in ("BYPASS", "EXTEST", "SAMPLE", "PRELOAD", "IDCODE"):
                register_of[name] = {"BYPASS": "BYPASS", "IDCODE": "DEVICE_ID"}.get(name, "BOUNDARY")
            else:
                problems.append(f"instruction {name} has no register in REGISTER_ACCESS")
        elif register_of[name] not in lengths:
            problems.append(f"register {register_of[name]} of {name} has no length")

    cells = []
    for entry in split_top(attributes["BOUNDARY_REGISTER"]):
        match = re.fullmatch(r"(\d+)\s*\((.*)\)", entry, re.S)
        if not match:
            fail(f"unreadable boundary register entry '{entry}'")
        fields = [field.strip() for field in split_top(match.group(2))]
        if len(fields) not in (4, 7):
            fail(f"boundary cell {match.group(1)} has {len(fields)} fields")
        cells.append({"cell": int(match.group(1)), "type": fields[0].upper(), "port": bsdl_to_pad(fields[1]),
                      "function": fields[2].upper(), "safe": fields[3].upper(),
                      "control": int(fields[4]) if len(fields) == 7 else None})
    cells.sort(key=lambda cell: cell["cell"])
    if [cell["cell"] for cell in cells] != list(range(boundary_length)):
        problems.append(f"the boundary cells are not numbered 0 to {boundary_length - 1}")

    idcode = attributes["IDCODE_REGISTER"].replace(" ", "")
    if len(idcode) != 32 or idcode[-1] != "1":
        problems.append(f"IDCODE_REGISTER {idcode} is not 32 bits ending in 1")
    capture = attributes["INSTRUCTION_CAPTURE"].replace(" ", "")
    if len(capture) != ir_length or not capture.endswith("01"):
        problems.append(f"INSTRUCTION_CAPTURE {capture} is not {ir_length} bits ending in 01")

    tap = {}
    for attribute in TAP_ATTRIBUTES:
        targets = model["signals"].get(attribute, [])
        if attribute != "TAP_SCAN_RESET" and len(targets) != 1:
            problems.append(f"{attribute} is given {len(targets)} times")
        if targets:
            tap[attribute] = targets[0][0]
    compliance = {}
    if "COMPLIANCE_PATTERNS" in attributes:
        match = re.fullmatch(r"\s*\(([^)]*)\)\s*\(([^)]*)\)\s*", attributes["COMPLIANCE_PATTERNS"])
        if not match:
            problems.append("unreadable COMPLIANCE_PATTERNS")
        else:
            names = [bsdl_to_pad(name) for name in split_top(match.group(1))]
            values = match.group(2).strip().split()[0]
            if len(values) != len(names):
                problems.append("COMPLIANCE_PATTERNS has as many values as ports")
            compliance = dict(zip(names, values))

    # Ports: every bit is declared, mapped to a pin and used once
    declared = {}
    for name, (mode, bounds) in model["ports"].items():
        if bounds is None:
            declared[name] = mode
        else:
            low, high = min(bounds), max(bounds)
            for bit in range(low, high + 1):
                declared[f"{name}[{bit}]"] = mode
    pin_map = model["constants"].get(model.get("generic", ""), "")
    if not pin_map:
        problems.append(f"no pin map constant {model.get('generic', '')}")
    pins = {}
    for entry in split_top(pin_map):
        name, _, numbers = entry.partition(":")
        numbers = [number.strip() for number in numbers.strip().strip("()").split(",")]
        mode, bounds = model["ports"].get(name.strip(), (None, None))
        if mode is None:
            problems.append(f"pin map names an undeclared port {name.strip()}")
            continue
        if bounds is None:
            pins[name.strip()] = numbers[0]
        else:
            step = 1 if bounds[1] >= bounds[0] else -1
            for bit, number in zip(range(bounds[0], bounds[1] + step, step), numbers):
                pins[f"{name.strip()}[{bit}]"] = number
    if set(pins) != set(declared):
        problems.append(f"ports without a pin: {sorted(set(declared) - set(pins))[:5]}")
    if len(set(pins.values())) != len(pins):
        problems.append("two ports share a pin")
    for cell in cells:
        if cell["port"] != "*" and cell["port"] not in declared:
            problems.append(f"cell {cell['cell']} names an undeclared port {cell['port']}")
    named = [cell["port"] for cell in cells if cell["port"] != "*"]
    if len(set(named)) != len(named):
        problems.append("a port has two boundary cells")
    for port, mode in declared.items():
        if mode != "linkage" and port not in named and port not in tap.values() and port not in compliance:
            problems.append(f"port {port} has no cell, TAP function or compliance value")
    return {"ir_length": ir_length, "opcodes": opcodes, "register_of": register_of, "lengths": lengths,
            "cells": cells, "idcode": idcode, "capture": capture, "tap": tap, "compliance": compliance,
            "pins": pins}, problems


# TAP sequences at the pads
NEXT = {
    "RESET": ("IDLE", "RESET"), "IDLE": ("IDLE", "SELECT_DR"), "SELECT_DR": ("CAPTURE_DR", "SELECT_IR"),
    "CAPTURE_DR": ("SHIFT_DR", "EXIT1_DR"), "SHIFT_DR": ("SHIFT_DR", "EXIT1_DR"),
    "EXIT1_DR": ("PAUSE_DR", "UPDATE_DR"), "PAUSE_DR": ("PAUSE_DR", "EXIT2_DR"),
    "EXIT2_DR": ("SHIFT_DR", "UPDATE_DR"), "UPDATE_DR": ("IDLE", "SELECT_DR"),
    "SELECT_IR": ("CAPTURE_IR", "RESET"), "CAPTURE_IR": ("SHIFT_IR", "EXIT1_IR"),
    "SHIFT_IR": ("SHIFT_IR", "EXIT1_IR"), "EXIT1_IR": ("PAUSE_IR", "UPDATE_IR"),
    "PAUSE_IR": ("PAUSE_IR", "EXIT2_IR"), "EXIT2_IR": ("SHIFT_IR", "UPDATE_IR"),
    "UPDATE_IR": ("IDLE", "SELECT_DR"),
}


class Tap:
    """Builds the stimulus cycle by cycle and remembers the TAP state of each."""

    def __init__(self, held):
        self.state = "RESET"
        self.pads = {name: 0 for name in INPUTS}
        self.pads.update(held)
        self.held = held
        self.cycles = []
        self.states = []

    def set_pads(self, values):
        for name, value in values.items():
            if name in self.held:
                raise ValueError(f"{name} is held by the compliance pattern")
            self.pads[name] = value

    def step(self, mode, data=0, reset_n=1):
        self.cycles.append((mode, data, reset_n, dict(self.pads)))
        self.states.append(self.state)
        self.state = "RESET" if not reset_n else NEXT[self.state][mode]
        return len(self.cycles) - 1

    def reset(self):
        for _ in range(3):
            self.step(1, reset_n=0)
        for _ in range(6):
            self.step(1)
        self.step(0)

    def scan(self, kind, bits_in, end_in_idle=True):
        """An IR or DR scan from Run-Test/Idle or Update-xR. Returns the
        capture cycle, the shift cycles and the update cycle."""
        if self.state not in ("IDLE", "UPDATE_DR", "UPDATE_IR"):
            raise ValueError(f"scan from {self.state}")
        self.step(1)
        if kind == "IR":
            self.step(1)
        self.step(0)
        capture = self.step(0)
        shifts = [self.step(int(index == len(bits_in) - 1), bit) for index, bit in enumerate(bits_in)]
        update = self.step(1)
        if end_in_idle:
            self.step(0)
        return capture, shifts, update

    def write(self, path):
        with open(path, "w") as handle:
            for mode, data, reset_n, pads in self.cycles:
                vector = "".join(str(pads[name]) for name in reversed(INPUTS))
                handle.write(f"{mode} {data} {reset_n} {vector}\n")


def bits_of(text):
    """A BSDL bit string, rightmost bit (next to tdo) first."""
    return [int(character) for character in reversed(text)]


def plan(bsdl, generator):
    """Stimulus and the checks that its response must pass."""
    held = {name: int(value) for name, value in bsdl["compliance"].items()}
    tap = Tap(held)
    checks = []
    cells = bsdl["cells"]
    length = len(cells)
    observe = [cell for cell in cells if cell["function"] in ("INPUT", "CLOCK", "OBSERVE_ONLY", "BIDIR")]
    drive = [cell for cell in cells if cell["function"] in ("OUTPUT2", "OUTPUT3", "BIDIR")]
    free_inputs = [name for name in INPUTS if name not in held]

    def ir(name, end_in_idle=True):
        code = bsdl["opcodes"][name][0]
        capture, shifts, update = tap.scan("IR", bits_of(code), end_in_idle)
        checks.append(("capture_ir", shifts, bits_of(bsdl["capture"]), name))
        return update

    def random_pads():
        return {name: generator.randint(0, 1) for name in free_inputs}

    # IDCODE from Test-Logic-Reset, then the safe values under EXTEST
    tap.reset()
    marker = [generator.randint(0, 1) for _ in range(16)]
    _, shifts, _ = tap.scan("DR", marker + [0] * 32)
    checks.append(("idcode_reset", shifts, bits_of(bsdl["idcode"]) + marker, "IDCODE after trst_n"))
    update = ir("EXTEST")
    checks.append(("safe", update + 1, {cell["port"]: cell["safe"] for cell in drive}, "after trst_n"))

    # Every opcode selects a register of its stated length
    tap.reset()
    for name, codes in bsdl["opcodes"].items():
        register = bsdl["register_of"].get(name)
        if register not in bsdl["lengths"]:
            continue
        for code in codes:
            _, shifts, update = tap.scan("IR", bits_of(code), end_in_idle=False)
            checks.append(("capture_ir", shifts, bits_of(bsdl["capture"]), f"{name} {code}"))
            marker = [generator.randint(0, 1) for _ in range(16)]
            size = bsdl["lengths"][register]
            _, shifts, update = tap.scan("DR", marker + [generator.randint(0, 1) for _ in range(size)],
                                         end_in_idle=False)
            checks.append(("length", shifts[size:], marker, f"{name} ({code}) selects {register} of {size} bits"))
            if register == "DEVICE_ID":
                checks.append(("value", shifts[:32], bits_of(bsdl["idcode"]), f"IDCODE under {name} {code}"))
            # Leave through Test-Logic-Reset, so that MBIST_RUN never
            # reaches Run-Test/Idle and starts a run
            for mode in (1, 1, 1, 1, 0):
                tap.step(mode)

    # SAMPLE: walking one, walking zero and random values on the input pads
    tap.reset()
    ir("SAMPLE")
    patterns = []
    for cell in observe:
        for level in (1, 0):
            pads = {name: 1 - level for name in free_inputs}
            pads[cell["port"]] = level
            patterns.append(pads)
    patterns += [random_pads() for _ in range(6)]
    for pads in patterns:
        tap.set_pads(pads)
        capture, shifts, _ = tap.scan("DR", [generator.randint(0, 1) for _ in range(length)])
        checks.append(("sample", capture, shifts, dict(tap.pads)))

    # PRELOAD, then EXTEST must put the preloaded values on the pads
    preload = [generator.randint(0, 1) for _ in range(length)]
    tap.scan("DR", preload)
    update = ir("EXTEST")
    checks.append(("drive", update + 1, {cell["port"]: preload[cell["cell"]] for cell in drive}, "PRELOAD"))

    # EXTEST: walking one, walking zero and random values on the output
    # cells, with random input pads captured on the way
    loads = []
    for cell in drive:
        for level in (1, 0):
            bits = [1 - level] * length
            bits[cell["cell"]] = level
            loads.append(bits)
    loads += [[generator.randint(0, 1) for _ in range(length)] for _ in range(6)]
    for bits in loads:
        tap.set_pads(random_pads())
        capture, shifts, update = tap.scan("DR", bits)
        checks.append(("extest_capture", capture, shifts, dict(tap.pads)))
        checks.append(("drive", update + 1, {cell["port"]: bits[cell["cell"]] for cell in drive}, "EXTEST"))
    tap.reset()
    return tap, checks


def run_simulation(values, stimulus_path, response_path):
    build = values["BUILD"]
    sources = [os.path.join(GATE, "bsdl_check.sv")] + gatesim.cell_models(build) + \
        [os.path.abspath(values["NETLIST"])]
    run = gatesim.build_simulator("verilator", "bsdl_check_tb", sources, os.path.join(build, "sim_verilator"),
                                  values["THREADS"], "BSDL_CHECK")
    arguments = run + [f"+stimulus={stimulus_path}", f"+response={response_path}",
                       f"+verilator+seed+{values['SEED']}"]
    log_path = os.path.join(os.path.dirname(response_path), "player.log")
    with open(log_path, "w") as log:
        result = subprocess.run(arguments, stdout=log, stderr=subprocess.STDOUT, timeout=3600)
    lines = open(response_path).read().splitlines() if os.path.isfile(response_path) else []
    if result.returncode != 0 or not lines or not lines[-1].startswith("end "):
        print("\n".join(open(log_path).read().splitlines()[-10:]))
        fail(f"the simulation ended early (exit {result.returncode}), see {log_path}")
    header_inputs = lines[0].split()[1:]
    expected_inputs = "clk_core rst_n test_mode scan_en link_clk link_rst_n link_valid link_data[0:15]".split()
    if header_inputs != expected_inputs:
        fail(f"the player drives {header_inputs}, the driver expects {expected_inputs}")
    rows = []
    for line in lines[2:-1]:
        tdo, enable, outputs = line.split()
        rows.append({"tdo": tdo, "enable": enable,
                     "outputs": {name: outputs[len(outputs) - 1 - index] for index, name in enumerate(OUTPUTS)}})
    return rows


def judge(bsdl, tap, checks, rows):
    if len(rows) != len(tap.cycles):
        fail(f"{len(rows)} response cycles for {len(tap.cycles)} stimulus cycles")
    cells = {cell["cell"]: cell for cell in bsdl["cells"]}
    errors = []
    tally = {"tap_bits": 0, "observed": 0, "driven": 0, "enable": 0}
    seen_levels = {cell: set() for cell in cells}
    observations = []  # (pads, captured bits, output pads) of every capture
    drives = []        # (loaded values by pad, output pads seen)

    # tdo enable in every cycle
    for index, state in enumerate(tap.states):
        expected = "1" if state in ("SHIFT_DR", "SHIFT_IR") else "0"
        tally["enable"] += 1
        if rows[index]["enable"] != expected:
            errors.append(f"cycle {index}: tdo enable {rows[index]['enable']} in TAP state {state}")
            break

    def shifted(shifts):
        return [rows[index]["tdo"] for index in shifts]

    for check in checks:
        kind = check[0]
        if kind in ("capture_ir", "idcode_reset", "value", "length"):
            _, shifts, expected, label = check
            got = shifted(shifts[:len(expected)])
            tally["tap_bits"] += len(expected)
            if got != [str(bit) for bit in expected]:
                what = "Capture-IR" if kind == "capture_ir" else "tdo"
                errors.append(f"{label}: {what} shows {''.join(reversed(got))}, "
                              f"expected {''.join(str(bit) for bit in reversed(expected))}")
        elif kind in ("sample", "extest_capture"):
            _, capture, shifts, pads = check
            got = shifted(shifts)
            observations.append((pads, got, rows[capture]["outputs"]))
            for number, cell in cells.items():
                if cell["function"] in ("INPUT", "CLOCK", "OBSERVE_ONLY"):
                    expected = str(pads[cell["port"]])
                elif kind == "sample" and cell["function"] in ("OUTPUT2", "OUTPUT3"):
                    expected = rows[capture]["outputs"].get(cell["port"])
                else:
                    continue
                tally["observed"] += 1
                seen_levels[number].add(got[number])
                if got[number] != expected:
                    errors.append(f"{kind.replace('_', ' ')}: cell {number} ({cell['port']}) captured "
                                  f"{got[number]} while the pad was {expected}")
        elif kind == "drive":
            _, cycle, expected, label = check
            seen = rows[cycle]["outputs"]
            drives.append((expected, seen))
            for port, value in expected.items():
                tally["driven"] += 1
                number = next(number for number, cell in cells.items() if cell["port"] == port)
                seen_levels[number].add(seen[port])
                if seen[port] != str(value):
                    errors.append(f"{label}: pad {port} shows {seen[port]}, its cell {number} holds {value}")
        elif kind == "safe":
            _, cycle, expected, label = check
            seen = rows[cycle]["outputs"]
            for port, value in expected.items():
                if value in ("0", "1"):
                    tally["driven"] += 1
                    if seen[port] != value:
                        errors.append(f"safe value {label}: pad {port} shows {seen[port]}, the BSDL gives {value}")

    # Where each pad really is, for the failures
    hints = []
    if errors:
        for number, cell in cells.items():
            port = cell["port"]
            if cell["function"] in ("INPUT", "CLOCK", "OBSERVE_ONLY") and port in INPUTS:
                matches = [bit for bit in range(len(cells))
                           if all(got[bit] == str(pads[port]) for pads, got, _ in observations)]
                if matches and number not in matches:
                    hints.append(f"pad {port} is captured at cell {matches[0]}, the BSDL names cell {number}")
            if cell["function"] in ("OUTPUT2", "OUTPUT3") and port in OUTPUTS:
                followed = [other for other, candidate in cells.items()
                            if candidate["port"] in OUTPUTS and candidate["function"] in ("OUTPUT2", "OUTPUT3")
                            and all(seen[port] == str(expected[candidate["port"]]) for expected, seen in drives)]
                if followed and number not in followed:
                    hints.append(f"pad {port} is driven by cell {followed[0]}, the BSDL names cell {number}")
    unexercised = [number for number, levels in seen_levels.items() if levels != {"0", "1"}]
    return errors, hints, tally, unexercised


def main():
    begun = time.time()
    defaults = [f"BUILD={os.path.join(gatesim.ROOT, 'build', 'bsdl')}", "THREADS=2", "BSDL="]
    values = gatesim.settings(defaults + sys.argv[1:], ["NETLIST"])
    if not os.path.isfile(values["BSDL"]):
        fail(f"BSDL {values['BSDL'] or '(none)'} does not exist")
    label = os.path.splitext(os.path.basename(values["BSDL"]))[0]
    work = os.path.join(values["BUILD"], "check", label)
    os.makedirs(work, exist_ok=True)

    syntax_ok = urjtag_syntax(values["BSDL"])
    print(f"syntax: UrJTAG's BSDL reader {'passes' if syntax_ok else 'FAILS'} {values['BSDL']}")

    bsdl, problems = interpret(read_bsdl(values["BSDL"]))
    for problem in problems:
        print(f"BSDL: {problem}")
    held = {name for name in bsdl["compliance"]}
    pads_named = [cell["port"] for cell in bsdl["cells"]]
    outside = [port for port in pads_named if port not in INPUTS + OUTPUTS]
    if outside:
        problems.append(f"cells name pads that the testbench does not have: {outside}")
    if not syntax_ok or problems:
        fail("the BSDL does not read cleanly")

    tap, checks = plan(bsdl, random.Random(int(values["SEED"])))
    stimulus_path = os.path.join(work, "stimulus.txt")
    response_path = os.path.join(work, "response.txt")
    tap.write(stimulus_path)
    started = time.time()
    rows = run_simulation(values, stimulus_path, response_path)
    seconds = time.time() - started
    errors, hints, tally, unexercised = judge(bsdl, tap, checks, rows)

    observe = sum(1 for cell in bsdl["cells"] if cell["function"] in ("INPUT", "CLOCK", "OBSERVE_ONLY"))
    drive = sum(1 for cell in bsdl["cells"] if cell["function"] in ("OUTPUT2", "OUTPUT3"))
    covered = len(bsdl["cells"]) - len(unexercised)
    for error in errors[:20]:
        print(f"mismatch: {error}")
    if len(errors) > 20:
        print(f"mismatch: {len(errors) - 20} more")
    for hint in hints:
        print(f"diagnosis: {hint}")
    for number in unexercised:
        print(f"unexercised: cell {number} was not seen at both levels")
    print(f"cells: {covered} of {len(bsdl['cells'])} exercised at 0 and 1 ({observe} observe-only, "
          f"{drive} output); held by the compliance pattern: {', '.join(sorted(held)) or 'none'}")
    print(f"bits: {tally['observed']} captured cell bits, {tally['driven']} driven pad bits, "
          f"{tally['tap_bits']} IR capture, IDCODE and register-length bits, "
          f"tdo enable in {tally['enable']} cycles; {len(tap.cycles)} tck cycles")
    figures = f"verilator, simulation {seconds:.0f} s, total {time.time() - begun:.0f} s"
    if errors or unexercised:
        print(f"BSDL_CHECK FAIL: {len(errors)} mismatches, {len(unexercised)} cells unexercised; {figures}")
        return 1
    opcodes = sum(len(codes) for codes in bsdl["opcodes"].values())
    print(f"BSDL_CHECK PASS: {len(bsdl['cells'])} cells, {len(bsdl['opcodes'])} instructions with {opcodes} "
          f"opcodes; {figures}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
