#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# slack_classes.py : worst sign-off slack by path class
# ----------------------------------------------------------------------------
# Run as: slack_classes.py SIGNOFF_RUN [SIGNOFF_RUN ...]
# Reads timing/MODE/CORNER/sta.tsv of each sign-off run folder and prints the
# worst setup at SS and hold at FF of mode func for each class of path.
# Output ports are left out, since the slack rows name register endpoints
# only.

import sys
from pathlib import Path

CLASSES = [
    "register to register",
    "into a register file",
    "out of a register file",
    "into a clock gate enable",
    "from an input port",
]


def path_class(endpoint, startpoint):
    if "/" not in startpoint:
        return "from an input port"
    if ".u_ram/" in endpoint:
        return "into a register file"
    if ".u_ram/" in startpoint:
        return "out of a register file"
    if endpoint.endswith("/ENA"):
        return "into a clock gate enable"
    return "register to register"


def worst(run, corner, check):
    table = Path(run) / "timing" / "func" / corner / "sta.tsv"
    if not table.is_file():
        sys.exit(f"FAIL slack classes: no {table}")
    found = {}
    with open(table) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[2] != check:
                continue
            if len(fields) != 7:
                sys.exit(f"FAIL slack classes: {table} line {number} has {len(fields)} fields")
            try:
                slack = float(fields[4]) * 1000.0
            except ValueError:
                sys.exit(f"FAIL slack classes: {table} line {number}: slack {fields[4]!r}")
            name = path_class(fields[5], fields[6])
            if name not in found or slack < found[name][0]:
                found[name] = (slack, fields[5])
    if not found:
        sys.exit(f"FAIL slack classes: {table} holds no {check} slack")
    return found


runs = sys.argv[1:]
if not runs:
    sys.exit("FAIL slack classes: no sign-off run given")
for corner, check in (("SS", "setup"), ("FF", "hold")):
    tables = [worst(run, corner, check) for run in runs]
    print(f"Worst {check} slack at {corner}, mode func (ps)")
    print(f"{'class':28s}" + "".join(f"{Path(run).name:>14s}" for run in runs))
    for name in CLASSES:
        cells = "".join(f"{table[name][0]:14.1f}" if name in table else f"{'-':>14s}" for table in tables)
        print(f"{name:28s}{cells}")
    print()
