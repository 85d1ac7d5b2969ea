#!/usr/bin/env python3
"""Sign-off's parasitics as the hand-off SPEF, taken only when that sign-off run read the same database."""

import argparse
import hashlib
import json
import shutil
import sys
from pathlib import Path


def fail(message):
    print(f"FAIL spef: {message}")
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("parasitics", help="a sign-off run's parasitics folder")
    parser.add_argument("odb", help="database of the hand-off")
    parser.add_argument("out", help="hand-off folder")
    parser.add_argument("work", help="folder for the copies while they are checked")
    parser.add_argument("corners", nargs="+")
    arguments = parser.parse_args()

    # The folder is emptied and written again by every sign-off run, so the
    # run's report must name this very database
    folder = Path(arguments.parasitics)
    report = folder.parent / "report.json"
    if not report.is_file():
        fail(f"no sign-off report beside {folder}, so nothing tells which database these parasitics are of")
    inputs = json.loads(report.read_text()).get("inputs", {})
    databases = {name: digest for name, digest in inputs.items() if name.endswith(".odb")}
    if not databases:
        fail(f"{report} names no database among its inputs")
    wanted = sha256(arguments.odb)
    if wanted not in databases.values():
        named = ", ".join(f"{name} ({digest[:12]})" for name, digest in databases.items())
        fail(f"the sign-off run read {named}, not {arguments.odb} ({wanted[:12]})")

    for corner in arguments.corners:
        spef = folder / f"{corner}.spef"
        if not spef.is_file():
            fail(f"{spef} does not exist")
        with open(spef) as stream:
            head = stream.read(4096)
        if '*DESIGN "cat_chip"' not in head or "*C_UNIT" not in head:
            fail(f"{spef} is not a SPEF of cat_chip")
        temporary = Path(arguments.work) / f"cat_chip_{corner}.spef"
        shutil.copyfile(spef, temporary)
        if "*D_NET" not in temporary.read_text():
            fail(f"{spef} holds no net")
        final = Path(arguments.out) / f"cat_chip_{corner}.spef"
        shutil.move(temporary, final)
        print(f"spef: {final} from {spef}")


if __name__ == "__main__":
    main()
