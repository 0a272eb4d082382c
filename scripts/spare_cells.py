#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spare_cells.py : spare cells by type and place, nearest unused
# ----------------------------------------------------------------------------
"""Run as: spare_cells.py DEF [X_UM Y_UM] --lef LEF...

Lists the cells named spare_* by type and cluster, the spares that an ECO
has used, and with a point the nearest unused spare of each type to it. A
spare is unused while every input but a flop's clock is on a tie net and its
output is unloaded, and used while no input is tied and an output has a
load. Exits 1 when the layout holds no spare, a spare input is open, a spare
is half connected or a point lies off the die, and 2 when the DEF or a LEF
cannot be read."""

import re
import sys
from collections import defaultdict

PREFIX = "spare_"
CLOCK_PIN = "CLK"


def open_input(path):
    try:
        return open(path)
    except OSError as error:
        print(f"FAIL spare cells: {error}")
        sys.exit(2)


def read_lefs(paths):
    pins = {}
    for path in paths:
        macro = None
        pin = None
        with open_input(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    pins[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    pins[macro][pin] = words[1]
                elif words[0] == "USE" and macro and pin and words[1] in ("POWER", "GROUND"):
                    pins[macro].pop(pin, None)
                    pin = None
    if not pins:
        print("FAIL spare cells: no cell read from the LEF files")
        sys.exit(2)
    return pins


def read_def(path):
    units = None
    die = None
    cells = {}
    nets = {}
    section = None
    text = ""
    with open_input(path) as handle:
        for line in handle:
            if units is None:
                match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
            match = re.match(r"\s*DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                die = tuple(int(value) for value in match.groups())
            word = line.split()[0] if line.split() else ""
            if word in ("COMPONENTS", "NETS"):
                section = word
                text = ""
                continue
            if word == "END" and section and line.split()[1:2] == [section]:
                section = None
                continue
            if section is None:
                continue
            text += line
            if not line.rstrip().endswith(";"):
                continue
            if section == "COMPONENTS":
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s*(PLACED|FIXED|FIRM)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                 text, re.S)
                if match and match.group(1).startswith(PREFIX):
                    name, master, status, x, y = match.groups()
                    cells[name] = {"master": master, "status": status, "x": int(x), "y": int(y)}
            else:
                match = re.match(r"\s*-\s+(\S+)", text)
                if match:
                    nets[match.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text)
            text = ""
    if units is None or die is None:
        print(f"FAIL spare cells: {path} has no units or die area")
        sys.exit(2)
    return units, die, cells, nets


def main():
    arguments = sys.argv[1:]
    lefs = []
    if "--lef" in arguments:
        lefs = arguments[arguments.index("--lef") + 1:]
        arguments = arguments[:arguments.index("--lef")]
    if len(arguments) not in (1, 3) or not lefs:
        print(__doc__)
        sys.exit(2)
    directions = read_lefs(lefs)
    units, die, cells, nets = read_def(arguments[0])
    if not cells:
        print(f"FAIL spare cells: no cell named {PREFIX}* in {arguments[0]}")
        sys.exit(1)
    for name, cell in cells.items():
        if cell["master"] not in directions:
            print(f"FAIL spare cells: {name} is a {cell['master']}, which no LEF holds")
            sys.exit(2)

    # Pins of every spare, and which nets its tie cells drive
    pins = defaultdict(dict)
    loads = defaultdict(int)
    for net, connections in nets.items():
        for inst, pin in connections:
            if inst in cells:
                pins[inst][pin] = net
            if inst == "PIN" or inst not in cells or directions[cells[inst]["master"]].get(pin) == "INPUT":
                loads[net] += 1
    tie_nets = {net for name, cell in cells.items() if cell["master"].startswith("TIE")
                for pin, net in pins[name].items()}

    failures = []
    state = {}
    for name, cell in sorted(cells.items()):
        if cell["master"].startswith("TIE"):
            continue
        kinds = directions[cell["master"]]
        open_pins = [pin for pin, kind in kinds.items() if kind == "INPUT" and pin not in pins[name]]
        if open_pins:
            failures.append(f"{name} has its input {' '.join(sorted(open_pins))} open")
        inputs = {pin: net for pin, net in pins[name].items() if kinds.get(pin) == "INPUT" and pin != CLOCK_PIN}
        outputs = {pin: net for pin, net in pins[name].items() if kinds.get(pin) == "OUTPUT"}
        tied = all(net in tie_nets for net in inputs.values())
        untied = not any(net in tie_nets for net in inputs.values())
        loaded = any(loads[net] > 0 for net in outputs.values())
        state[name] = "unused" if tied and not loaded else "used"
        if state[name] == "used" and not (untied and loaded):
            failures.append(f"{name} is half connected: an input tied or no output loaded")
        if cell["status"] != "FIXED":
            failures.append(f"{name} is {cell['status']}, not FIXED")

    # Types and clusters
    by_type = defaultdict(lambda: [0, 0])
    clusters = defaultdict(list)
    for name, status in state.items():
        master = cells[name]["master"]
        by_type[master][0] += 1
        by_type[master][1] += status == "unused"
        clusters[name.split("_")[1]].append(name)
    print(f"Spare cells of {arguments[0]} by type")
    print(f"{'type':24s} {'cells':>6s} {'unused':>7s}")
    for master in sorted(by_type):
        print(f"{master:24s} {by_type[master][0]:6d} {by_type[master][1]:7d}")
    print(f"{'all':24s} {sum(v[0] for v in by_type.values()):6d} {sum(v[1] for v in by_type.values()):7d}")
    print()
    print(f"{'cluster':8s} {'x um':>8s} {'y um':>8s} {'cells':>6s} {'unused':>7s}")
    for cluster in sorted(clusters):
        members = clusters[cluster]
        x = min(cells[name]["x"] for name in members) / units
        y = min(cells[name]["y"] for name in members) / units
        unused = sum(state[name] == "unused" for name in members)
        print(f"{cluster:8s} {x:8.2f} {y:8.2f} {len(members):6d} {unused:7d}")

    used = sorted(name for name in state if state[name] == "used")
    if used:
        print()
        print("Used spares")
        for name in used:
            print(f"{name:24s} {cells[name]['master']:24s} {cells[name]['x'] / units:8.2f} {cells[name]['y'] / units:8.2f}")

    # Nearest unused spare of each type
    if len(arguments) == 3:
        try:
            px, py = (float(value) for value in arguments[1:3])
        except ValueError:
            failures.append(f"the point {arguments[1]} {arguments[2]} is not a pair of numbers")
        else:
            if not (die[0] <= px * units <= die[2] and die[1] <= py * units <= die[3]):
                failures.append(f"the point ({px}, {py}) um lies off the die")
            else:
                print()
                print(f"Nearest unused spare of each type to ({px:.2f}, {py:.2f}) um, x plus y")
                for master in sorted(by_type):
                    choices = [(abs(cells[name]["x"] / units - px) + abs(cells[name]["y"] / units - py), name)
                               for name in state if state[name] == "unused" and cells[name]["master"] == master]
                    if choices:
                        distance, name = min(choices)
                        print(f"{master:24s} {name:24s} {cells[name]['x'] / units:8.2f} "
                              f"{cells[name]['y'] / units:8.2f} {distance:7.2f} um")
                    else:
                        print(f"{master:24s} none unused")

    for failure in failures:
        print(f"FAIL spare cells: {failure}")
    print(f"{'FAIL' if failures else 'PASS'} spare cells: {len(state)} spares, "
          f"{sum(s == 'unused' for s in state.values())} unused, {len(failures)} faults")
    sys.exit(1 if failures else 0)


main()
