#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# lef_pins.py : compare a block LEF's outline and pins with a reference
# ----------------------------------------------------------------------------
"""Run as: lef_pins.py LEF REFERENCE_LEF [--new-outline]

Exits 1 when the outline, the origin, the pin names or any pin's direction,
layers and shapes differ, and 2 when a file holds no macro or no pin. With
--new-outline the size and the pin positions may differ, and each pin must
keep its direction, layers and edge, and each edge its order of pins."""

import sys


def read_macro(path):
    outline = {}
    pins = {}
    order = []
    pin = None
    layer = None
    with open(path) as stream:
        for line in stream:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                outline["name"] = words[1]
            elif words[0] in ("SIZE", "ORIGIN") and pin is None:
                outline[words[0]] = " ".join(words[1:])
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = {"direction": None, "shapes": set()}
                order.append(pin)
            elif pin is not None and words[0] == "DIRECTION":
                pins[pin]["direction"] = words[1]
            elif pin is not None and words[0] == "LAYER":
                layer = words[1]
            elif pin is not None and words[0] == "RECT":
                corners = tuple(round(float(value), 4) for value in words[1:5])
                pins[pin]["shapes"].add((layer, corners))
            elif pin is not None and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    if "name" not in outline or not pins:
        print(f"FAIL {path}: no macro or no pin read")
        sys.exit(2)
    return outline, pins, order


def edge_of(shapes, size):
    width, height = (float(value) for value in size.split()[:3:2])
    for _, (x0, y0, x1, y1) in shapes:
        if y0 <= 0.001:
            return "south", x0
        if y1 >= height - 0.001:
            return "north", x0
        if x0 <= 0.001:
            return "west", y0
        if x1 >= width - 0.001:
            return "east", y0
    return "inside", 0.0


def edge_orders(pins, size):
    edges = {}
    for name, pin in pins.items():
        edge, position = edge_of(pin["shapes"], size)
        edges.setdefault(edge, []).append((position, name))
    return {edge: [name for _, name in sorted(entries)] for edge, entries in edges.items()}


lef, reference = sys.argv[1:3]
new_outline = "--new-outline" in sys.argv[3:]
outline, pins, order = read_macro(lef)
ref_outline, ref_pins, ref_order = read_macro(reference)
failed = 0

# Outline
for key in ("name", "SIZE", "ORIGIN"):
    same = outline.get(key) == ref_outline.get(key)
    if key == "SIZE" and new_outline:
        print(f"NOTE {key.lower():10s} {outline.get(key)} against {ref_outline.get(key)}, new by design")
        continue
    print(f"{'PASS' if same else 'FAIL'} {key.lower():10s} {outline.get(key)} against {ref_outline.get(key)}")
    failed += not same

# Pin names
missing = sorted(set(ref_pins) - set(pins))
extra = sorted(set(pins) - set(ref_pins))
same = not missing and not extra
print(f"{'PASS' if same else 'FAIL'} pin names  {len(pins)} against {len(ref_pins)}, "
      f"{len(missing)} missing, {len(extra)} extra {' '.join((missing + extra)[:5])}")
failed += not same

# Pin shapes, or edges and order along each edge on a new outline
if new_outline:
    changed = [name for name in ref_pins if name in pins and (
        pins[name]["direction"] != ref_pins[name]["direction"]
        or {layer for layer, _ in pins[name]["shapes"]} != {layer for layer, _ in ref_pins[name]["shapes"]})]
    print(f"{'PASS' if not changed else 'FAIL'} pin layers {len(changed)} pins differ in direction "
          f"or layer {' '.join(changed[:5])}")
    failed += bool(changed)
    edges = edge_orders(pins, outline["SIZE"])
    ref_edges = edge_orders(ref_pins, ref_outline["SIZE"])
    for edge in sorted(set(edges) | set(ref_edges)):
        here = edges.get(edge, [])
        there = ref_edges.get(edge, [])
        same = here == there
        print(f"{'PASS' if same else 'FAIL'} {edge:5s} edge {len(here)} pins against {len(there)}, "
              f"{'same names in the same order' if same else 'names or order differ'}")
        failed += not same
    moved = sum(1 for name in ref_pins if name in pins and pins[name]["shapes"] != ref_pins[name]["shapes"])
    print(f"NOTE pin shapes {moved} pins moved along their edges, by design")
else:
    moved = [name for name in ref_pins if name in pins and pins[name] != ref_pins[name]]
    print(f"{'PASS' if not moved else 'FAIL'} pin shapes {len(moved)} pins differ in direction, "
          f"layer or shape {' '.join(moved[:5])}")
    failed += bool(moved)

# Pin order as written
same = [name for name in order if name in ref_pins] == [name for name in ref_order if name in pins]
print(f"{'PASS' if same else 'FAIL'} pin order  {'as in the reference' if same else 'differs'}")
failed += not same

print(f"lef_pins: {failed} failed")
sys.exit(1 if failed else 0)
