#!/usr/bin/env python3
"""Power of the MBIST run against the sustained workload, and static IR drop at the lighter load."""

import argparse
import os
import re
import subprocess
import sys
import tomllib
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
FLOW = PROJECT / "flow"
THREADS = "4"


def fail(message):
    print(f"FAIL power: {message}")
    sys.exit(1)


def run(command, log, cwd=PROJECT, env=None):
    with open(log, "w") as stream:
        result = subprocess.run(command, cwd=cwd, stdout=stream, stderr=subprocess.STDOUT, env=env)
    if result.returncode != 0:
        fail(f"{command[0]} stopped with code {result.returncode}, see {log}")


def orfs_run(script, stem, out, extra):
    # ORFS runs the script with the platform's variables and one corner's Liberty
    command = ["make", "--no-print-directory", "-C", os.environ["FLOW_HOME"],
               f"DESIGN_CONFIG={FLOW / 'config.mk'}", f"WORK_HOME={out / 'flow'}",
               "FLOW_VARIANT=figures", f"NUM_CORES={THREADS}", "run",
               f"RUN_SCRIPT={script}", f"RUN_LOG_NAME_STEM={stem}"]
    env = dict(os.environ, **extra)
    run(command, out / f"{stem}.log", env=env)


def parse_saif(path):
    """Returns the duration and {(scopes, net): (t0, t1, toggles)}."""
    tokens = re.findall(r"\(|\)|[^\s()]+", path.read_text())
    duration = 0
    nets = {}
    scopes = []
    kinds = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == ")":
            if kinds.pop() == "instance":
                scopes.pop()
            index += 1
        elif token != "(":
            index += 1
        elif tokens[index + 1] == "INSTANCE":
            scopes.append(tokens[index + 2])
            kinds.append("instance")
            index += 3
        elif tokens[index + 1] == "NET":
            kinds.append("net")
            index += 2
        elif kinds and kinds[-1] == "net":
            name = tokens[index + 1]
            index += 2
            values = {}
            while tokens[index] == "(":
                values[tokens[index + 1]] = int(tokens[index + 2])
                index += 4
            nets[(tuple(scopes), name)] = (values.get("T0", 0), values.get("T1", 0), values.get("TC", 0))
            index += 1
        else:
            if tokens[index + 1] == "DURATION":
                duration = int(tokens[index + 2])
            kinds.append("other")
            index += 1
    if duration <= 0 or not nets:
        fail(f"{path} has no duration or no nets")
    return duration, nets


def netlist_pins(path):
    """Connected pin names of each instance, and the ports of the top module."""
    text = path.read_text()
    header = re.search(r"module\s+\S+\s*\(([^;]*)\);", text)
    ports = {name.strip() for name in header.group(1).split(",")}
    pins = {}
    for match in re.finditer(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\S*)\s*\((.*?)\);", text, re.M | re.S):
        name = match.group(2).lstrip("\\")
        pins[name] = set(re.findall(r"\.(\w+)\s*\(", match.group(3)))
    return ports, pins


def activity_file(saif_end, saif_start, scope, netlist, output):
    """Writes 'port NAME DENSITY DUTY' or 'pin INSTANCE PIN DENSITY DUTY' for the window between two SAIF files."""
    duration, end = parse_saif(saif_end)
    start_duration, start = (0, {}) if saif_start is None else parse_saif(saif_start)
    window = duration - start_duration
    if window <= 0:
        fail(f"empty window between {saif_start} and {saif_end}")
    ports, pins = netlist_pins(netlist)
    scope = tuple(scope.split("/"))
    lines = []
    for (scopes, net), (t0, t1, toggles) in end.items():
        if scopes[:len(scope)] != scope:
            continue
        if (scopes, net) in start:
            before = start[(scopes, net)]
            t0, t1, toggles = t0 - before[0], t1 - before[1], toggles - before[2]
        name = net.replace("\\", "")
        base = name.split("[")[0]
        density = toggles / (window * 1e-3)
        duty = t1 / max(t0 + t1, 1)
        inside = scopes[len(scope):]
        if not inside and base in ports:
            lines.append(f"port {name} {density:.6g} {duty:.6g}")
        elif len(inside) == 1 and base in pins.get(inside[0], ()):
            lines.append(f"pin {inside[0]} {name} {density:.6g} {duty:.6g}")
    if not lines:
        fail(f"no pin of the netlist found under {'/'.join(scope)} in {saif_end}")
    output.write_text("\n".join(lines) + "\n")
    return len(lines), window * 1e-3


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("odb", help="placed or routed database")
    parser.add_argument("out", help="report and build folder")
    parser.add_argument("--spef", default="", help="routed parasitics; estimated from placement otherwise")
    parser.add_argument("--mbist-cycles", default="2570", help="length of an MBIST run in core cycles")
    parser.add_argument("--search-markers", nargs=2, type=int, default=[1, 5],
                        help="frame markers of the workload run that bound the search window")
    parser.add_argument("--reuse", action="store_true",
                        help="take the netlist and activity of an earlier run in the same folder")
    arguments = parser.parse_args()

    odb = Path(arguments.odb).resolve()
    out = Path(arguments.out).resolve()
    if not odb.is_file():
        fail(f"database {odb} does not exist")
    out.mkdir(parents=True, exist_ok=True)
    for name in ("FLOW_HOME", "PDK_ROOT"):
        if name not in os.environ:
            fail(f"{name} is not set")

    netlist = out / "netlist.v"
    if not arguments.reuse:
        simulate(odb, out, netlist, arguments.mbist_cycles, arguments.search_markers)
    elif not netlist.is_file():
        fail(f"no earlier netlist in {out} to reuse")
    report(odb, out, netlist, arguments.spef)


def simulate(odb, out, netlist, mbist_cycles, search_markers):
    # Netlist of the database, with empty modules for cells without signals
    stubs = out / "stubs.v"
    for stale in (netlist, stubs):
        stale.unlink(missing_ok=True)
    orfs_run(FLOW / "power" / "netlist.tcl", "power_netlist", out,
             {"FIGURES_ODB": str(odb), "POWER_NETLIST": str(netlist), "POWER_STUBS": str(stubs)})

    # Cell models from the typical Liberty
    platform = Path(os.environ["FLOW_HOME"]) / "platforms" / "ihp-sg13g2"
    cells = out / "cells.v"
    run(["yosys", "-q", "-p",
         f"read_liberty -ignore_miss_func -ignore_miss_dir {platform / 'lib' / 'sg13g2_stdcell_typ_1p20V_25C.lib'};"
         f" write_verilog -noattr {cells}"], out / "cells.log")

    # Testbench on the netlist
    simulator = out / "obj" / "power_sim"
    run(["verilator", "--binary", "--timing", "--trace-saif", "--timescale", "1ns/1ps",
         "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN", "-DFUNCTIONAL",
         "--Mdir", str(out / "obj"), "--top-module", "power_trace", "-o", "power_sim", "-j", THREADS,
         "--output-split", "20000", "-O1", f"-I{PROJECT / 'tb'}",
         str(cells), str(stubs), str(FLOW / "power" / "cells.v"),
         str(PROJECT / "tb" / "bank_fault_pkg.sv"), str(PROJECT / "tb" / "sram_256x64.sv"),
         str(netlist), str(PROJECT / "tb" / "cat_tb.sv"), str(FLOW / "power" / "trace.sv")],
        out / "verilator.log")

    # The workload run whole, as signoff takes it, and stopped on two frame
    # markers for the search window, and the MBIST run at the ends of its
    # first run on all banks
    first, last = search_markers
    runs = {"workload": ["+test=workload", "+window=run"],
            "search_start": ["+test=workload", "+window=marker", f"+stop_marker={first}"],
            "search_end": ["+test=workload", "+window=marker", f"+stop_marker={last}"],
            "mbist_start": ["+test=mbist", "+window=mbist_start", f"+mbist_cycles={mbist_cycles}"],
            "mbist_end": ["+test=mbist", "+window=mbist_end", f"+mbist_cycles={mbist_cycles}"]}
    for name, plusargs in runs.items():
        saif = out / f"{name}.saif"
        saif.unlink(missing_ok=True)
        log = out / f"run_{name}.log"
        run([str(simulator), *plusargs, "+period_ns=7.5", f"+saif={saif}"], log)
        text = log.read_text()
        if name == "workload" and "BENCH PASS" not in text:
            fail(f"the workload run does not pass on the netlist, see {log}")
        if name != "workload" and not re.search(r"^TRACE \w+ .*at", text, re.M):
            fail(f"the run never reached the end of its window, see {log}")
        if not saif.is_file():
            fail(f"{saif} was not written")


def report(odb, out, netlist, spef):
    # Activity of each load
    scope = "power_trace/bench/dut"
    windows = {"workload": ("workload", None), "search": ("search_end", "search_start"),
               "mbist": ("mbist_end", "mbist_start")}
    for name, (end, start) in windows.items():
        count, window_ns = activity_file(out / f"{end}.saif", None if start is None else out / f"{start}.saif",
                                         scope, netlist, out / f"{name}.activity")
        print(f"{name}: {count} pins and ports annotated over {window_ns:.1f} ns")

    # Power of each load, and IR drop at each
    figures = {}
    for name in windows:
        orfs_run(FLOW / "power" / "report.tcl", f"power_{name}", out,
                 {"FIGURES_ODB": str(odb), "FIGURES_SPEF": spef,
                  "POWER_ACTIVITY": str(out / f"{name}.activity"), "POWER_LOAD": name,
                  "FIGURES_DIR": str(out)})
        values = {}
        for line in (out / f"power_{name}.csv").read_text().splitlines()[1:]:
            key, value = line.split(",")
            values[key] = float(value)
        figures[name] = values
    with open(out / "power.csv", "w") as stream:
        keys = list(figures["workload"])
        stream.write("load," + ",".join(keys) + "\n")
        for name, values in figures.items():
            stream.write(name + "," + ",".join(f"{values[key]:g}" for key in keys) + "\n")
    for name, values in figures.items():
        print(f"{name}: core {values['core_mw']:.2f} mW (total {values['total_mw']:.2f}, pads {values['pad_mw']:.2f},"
              f" macros {values['macro_mw']:.2f}), IR drop VDD {values['ir_vdd_pct']:.3f}%,"
              f" VSS {values['ir_vss_pct']:.3f}%")

    # Verdict
    # The pads' power leaves the core grid, so the loads are compared by
    # their core power. The two loads of the specification are full-rate
    # accumulation during a search (the search window) and the MBIST run.
    # signoff judges the drop at the load that its [power] table names,
    # which must be the heavier of the two; every other load's drop is
    # judged here, the whole workload run's too.
    with open(PROJECT / "signoff" / "cat_chip.toml", "rb") as stream:
        power = tomllib.load(stream).get("power", {})
    signoff_load = {"test=mbist": "mbist", "test=workload": "workload"}.get(power.get("workload", "test=workload"))
    if signoff_load is None:
        fail(f"signoff's power workload {power.get('workload')!r} is neither run")
    other = "search" if signoff_load == "mbist" else "mbist"
    failures = []
    if figures[other]["core_mw"] > figures[signoff_load]["core_mw"]:
        failures.append(f"the {other} load draws {figures[other]['core_mw']:.2f} mW in the core, above the"
                        f" {figures[signoff_load]['core_mw']:.2f} mW of the {signoff_load} run that signoff takes")
    for name in figures:
        if name == signoff_load:
            continue
        for rail in ("vdd", "vss"):
            drop = figures[name][f"ir_{rail}_pct"]
            if drop > 1.6:
                failures.append(f"IR drop on {rail.upper()} at the {name} load is {drop:.3f}%, above 1.6%")
    unconnected = int(figures["workload"]["unconnected_supply_pins"])
    if unconnected:
        failures.append(f"{unconnected} supply pins of cells are unconnected in the database"
                        " (connected for these figures only)")
    if failures:
        fail("; ".join(failures))
    drops = ", ".join(f"{name} VDD {figures[name]['ir_vdd_pct']:.3f}% VSS {figures[name]['ir_vss_pct']:.3f}%"
                      for name in figures if name != signoff_load)
    print(f"PASS power: {signoff_load} {figures[signoff_load]['core_mw']:.2f} mW against {other}"
          f" {figures[other]['core_mw']:.2f} mW in the core; IR drop at the other loads: {drops}")


if __name__ == "__main__":
    main()
