#!/usr/bin/env python3
"""The testbench's mbist and tap runs on a netlist of cat_chip.

    tests/gate/mbist_tap.py NETLIST=... [BUILD=...] [RUNS=mbist,tap] [SEED=1] [THREADS=4]
"""

import os
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gatesim  # noqa: E402

ROOT = gatesim.ROOT
TB = os.path.join(ROOT, "tb")
PACKAGE = os.path.join(TB, "bank_fault_pkg.sv")
BANK_MODEL = os.path.join(TB, "sram_256x64.sv")
BENCH = os.path.join(TB, "cat_tb.sv")
RUN_SECONDS = 900


def fail(message):
    print(f"MBIST_TAP FAIL: {message}")
    sys.exit(1)


def build(values):
    """Verilator build of the bench around the netlist, redone when an input changes."""
    work = os.path.join(values["BUILD"], "mbist_tap_verilator")
    os.makedirs(work, exist_ok=True)
    for path in (PACKAGE, BANK_MODEL, BENCH):
        if not os.path.isfile(path):
            fail(f"{path} is missing")

    # The kit's bank model has no fault hook, so our own model replaces it
    cells = gatesim.cell_models(values["BUILD"])[0]
    pads = gatesim.io_models_for_verilator(values["BUILD"])
    netlist = os.path.abspath(values["NETLIST"])
    sources = [PACKAGE, cells, pads, BANK_MODEL, netlist, BENCH]
    included = sorted(os.path.join(TB, name) for name in os.listdir(TB) if name.endswith(".svh"))
    binary = os.path.join(work, "obj", "Vcat_tb")
    current, stamp = gatesim.stamp_matches(os.path.join(work, "inputs.stamp"), sources + included)
    if current and os.path.isfile(binary):
        return binary

    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-j", values["THREADS"],
               "--top-module", "cat_tb", "-DFUNCTIONAL", "--x-assign", "unique", "--x-initial", "unique",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-TIMESCALEMOD", "-Wno-UNOPTFLAT",
               f"-I{TB}", "-Mdir", os.path.join(work, "obj"), "-o", "Vcat_tb"] + sources
    started = time.time()
    gatesim.run_logged(command, os.path.join(work, "build.log"), "MBIST_TAP")
    open(os.path.join(work, "inputs.stamp"), "w").write(stamp)
    print(f"MBIST_TAP: built with verilator in {time.time() - started:.0f} s")
    return binary


def run(binary, name, values):
    """One bench run; returns (passed, summary, error lines)."""
    seed = values["SEED"]
    log_path = os.path.join(os.path.dirname(os.path.dirname(binary)), f"run_{name}.log")
    command = [binary, f"+test={name}", "+period_ns=7.5", "+verilator+rand+reset+2", f"+verilator+seed+{seed}"]
    started = time.time()
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=RUN_SECONDS)
        output, code = result.stdout, result.returncode
    except subprocess.TimeoutExpired as expired:
        output, code = (expired.stdout or b"").decode(errors="replace"), None
    seconds = time.time() - started
    open(log_path, "w").write(" ".join(command) + "\n" + output)
    lines = output.splitlines()
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    errors = [line for line in lines if line.startswith("ERROR")]
    finish = re.search(r"\$finish at ([0-9.]+[munp]?s)", output)
    if code is None:
        return False, f"{name}: no verdict within {RUN_SECONDS} s, see {log_path}", errors
    if code != 0 or not verdicts:
        return False, f"{name}: ended without a verdict (exit {code}), see {log_path}", errors
    passed = verdicts[-1] == "BENCH PASS" and not any(line.startswith("BENCH FAIL") for line in verdicts)
    summary = (f"{name}: {verdicts[-1]}, {finish.group(1) if finish else '?'} simulated in {seconds:.1f} s"
               + ("" if passed else f", see {log_path}"))
    return passed, summary, errors


def main():
    values = {"BUILD": os.path.join(ROOT, "build", "mbist", "netsim"), "THREADS": "4", "SEED": "1",
              "RUNS": "mbist,tap"}
    for argument in sys.argv[1:]:
        key, separator, value = argument.partition("=")
        if not separator or key not in ("NETLIST", "BUILD", "THREADS", "SEED", "RUNS"):
            print(__doc__.strip())
            return 2
        values[key] = value
    if not values.get("NETLIST") or not os.path.isfile(values["NETLIST"]):
        fail(f"netlist {values.get('NETLIST')} does not exist")
    names = [name for name in values["RUNS"].split(",") if name]
    if not names or any(name not in ("mbist", "tap") for name in names):
        fail(f"RUNS={values['RUNS']}: the runs are mbist and tap")

    binary = build(values)
    failed = 0
    for name in names:
        passed, summary, errors = run(binary, name, values)
        print(summary)
        for line in errors[:12]:
            print(f"  {line}")
        failed += not passed
    verdict = "PASS" if failed == 0 else "FAIL"
    print(f"MBIST_TAP {verdict}: {len(names) - failed} of {len(names)} runs pass on "
          f"{os.path.basename(values['NETLIST'])}, seed {values['SEED']}")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
