#!/usr/bin/env python3
"""Manifest of the hand-off folder: every view with its sha256 and size, the commit, and the views that could not be made."""

import argparse
import hashlib
import re
import subprocess
import sys
from pathlib import Path

PROJECT = Path(__file__).resolve().parents[2]

CONTENTS = [
    (r"cat_chip\.gds", "GDS with seal ring and fill (the sign-off GDS)"),
    (r"cat_chip\.v", "final netlist, physical-only cells left out"),
    (r"cat_chip\.lef", "LEF abstract of the die: outline, bond-pad pins, blocked layers"),
    (r"cat_chip_(\w+)\.spef", "parasitics at {0}"),
    (r"cat_chip_(\w+)\.sdc", "constraints of mode {0}, written out flat"),
    (r"cat_chip_(\w+)\.lib", "timing model at {0}, func mode"),
]


def fail(message):
    print(f"FAIL manifest: {message}")
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def git(*arguments):
    result = subprocess.run(["git", "-C", str(PROJECT), *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"git {' '.join(arguments)}: {result.stderr.strip()}")
    return result.stdout


def contents(name):
    for pattern, text in CONTENTS:
        match = re.fullmatch(pattern, name)
        if match:
            return text.format(*match.groups())
    fail(f"{name} is no view of the hand-off")


def reason(log):
    """The first error line of a view's log."""
    if not log.is_file():
        return f"no log at {log}"
    lines = log.read_text(errors="replace").splitlines()
    for pattern in (r"\[ERROR \w+-\d+\].*", r"FAIL \w+: .*", r"make(\[\d+\])?: \*\*\* .*"):
        for line in lines:
            match = re.search(pattern, line)
            if match:
                return match[0].strip()
    return f"see {log}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="hand-off folder")
    parser.add_argument("logs", help="folder of the views' logs")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--parasitics", required=True, help="where the SPEF came from")
    parser.add_argument("--views", nargs="+", required=True, help="every view that was asked for")
    arguments = parser.parse_args()

    folder = Path(arguments.folder)
    logs = Path(arguments.logs)
    made = [name for name in arguments.views if (folder / name).is_file()]
    missing = [name for name in arguments.views if name not in made]
    # A view made on the way to another one is listed too
    made += sorted(path.name for path in folder.iterdir() if path.name not in made and path.name != "MANIFEST"
                   and any(re.fullmatch(pattern, path.name) for pattern, _ in CONTENTS))

    head = git("rev-parse", "HEAD").strip()
    status = [line for line in git("status", "--porcelain").splitlines() if line.strip()]
    changed = sum(1 for line in status if not line.startswith("??"))
    untracked = len(status) - changed
    tree = "clean" if not status else f"not clean: {changed} changed and {untracked} untracked files"
    odb = Path(arguments.odb)
    if not odb.is_file():
        fail(f"database {odb} does not exist")

    lines = [
        "cat_chip hand-off, listed by flow/handoff/manifest.py (make handoff)",
        "",
        f"commit      {head}, tree {tree}",
        f"database    {odb} (sha256 {sha256(odb)})",
        f"netlist     {arguments.netlist}",
        f"gds         {arguments.gds}",
        f"parasitics  {arguments.parasitics}",
        "",
        f"{'sha256':64}  {'bytes':>11}  {'file':28}  contents",
    ]
    for name in made:
        path = folder / name
        lines.append(f"{sha256(path)}  {path.stat().st_size:>11}  {name:28}  {contents(name)}")
    if missing:
        lines += ["", "Not made"]
        for name in missing:
            contents(name)
            lines.append(f"{name:28}  {reason(logs / (name + '.log'))}")
    (folder / "MANIFEST").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
