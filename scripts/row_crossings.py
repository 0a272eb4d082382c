# ----------------------------------------------------------------------------
# row_crossings.py : nets crossing the macro row, from route guides
# ----------------------------------------------------------------------------
import re
import sys
from collections import defaultdict

HORIZONTAL = {"M2", "M4", "M6"}
WRITE_PINS = ("wdata_in", "wmask_in", "waddr_in", "wen_in")
READ_PINS = ("rdata_out", "raddr_in", "ren_in")


def read_def(path):
    units = None
    macros = []
    tracks = {}
    net_class = {}
    section = None
    net = None
    pins = []
    with open(path) as handle:
        for line in handle:
            if units is None:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
            match = re.match(r"TRACKS Y (\d+) DO (\d+) STEP (\d+) LAYER (\S+)", line)
            if match and match.group(4) in HORIZONTAL:
                start, count, step = (int(value) for value in match.groups()[:3])
                tracks.setdefault(match.group(4), []).append((start, count, step))
            if line.startswith("COMPONENTS"):
                section = "components"
                continue
            if line.startswith("NETS"):
                section = "nets"
                continue
            if line.startswith("END COMPONENTS") or line.startswith("END NETS"):
                section = None
                continue
            if section == "components":
                match = re.match(r"\s*-\s+(\S+)\s+(fakeregfile\S*)\s.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    name, master, x, y = match.groups()
                    macros.append((name, master, int(x), int(y)))
            elif section == "nets":
                if line.lstrip().startswith("- "):
                    net = line.split()[1]
                    pins = []
                pins.extend(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line))
                if net and line.rstrip().endswith(";"):
                    net_class[net] = classify(pins)
                    net = None
    if units is None or not macros or not net_class:
        sys.exit("row_crossings: the DEF has no units, macros or nets")
    return units, macros, tracks, net_class


def classify(pins):
    names = [pin for _, pin in pins]
    if any(name.startswith(WRITE_PINS) for name in names):
        return "write"
    if any(name.startswith(READ_PINS) for name in names):
        return "read"
    if any(name in ("rclk", "wclk", "CLK") for name in names):
        return "clock"
    return "other"


def read_guides(path, units):
    guides = defaultdict(list)
    net = None
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line == "(":
                continue
            if line == ")":
                net = None
                continue
            fields = line.split()
            if net is None:
                net = fields[0]
                continue
            if len(fields) == 5 and fields[4] in HORIZONTAL:
                xl, yl, xh, yh = (int(value) for value in fields[:4])
                guides[net].append((xl, yl, xh, yh, fields[4]))
    if not guides:
        sys.exit("row_crossings: no horizontal guides in " + path)
    return guides


def track_count(tracks, layer, low, high):
    count = 0
    for start, number, step in tracks.get(layer, []):
        for index in range(number):
            position = start + index * step
            if low <= position < high:
                count += 1
    return count


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: row_crossings.py FINAL.def route.guide MACRO_HEIGHT_UM")
    units, macros, tracks, net_class = read_def(sys.argv[1])
    guides = read_guides(sys.argv[2], units)
    row_top = int(float(sys.argv[3]) * units) + min(y for _, _, _, y in macros)
    row_bottom = min(y for _, _, _, y in macros)
    macros.sort(key=lambda macro: macro[2])
    cuts = []
    for index in range(len(macros) - 1):
        cuts.append((macros[index][2] + macros[index + 1][2]) // 2 + 4180)
    die_top = max(yh for boxes in guides.values() for _, _, _, yh, _ in boxes)

    print("Nets crossing vertical cuts through the macro row, by class and band")
    print("%-9s %-7s %6s %6s %6s %6s %7s %7s %7s" % ("cut x um", "band", "write", "read", "clock",
                                                    "other", "all", "tracks", "ratio"))
    for cut in cuts:
        for band, low, high in (("above", row_top, die_top), ("over", row_bottom, row_top)):
            counts = defaultdict(int)
            for net, boxes in guides.items():
                for xl, yl, xh, yh, layer in boxes:
                    if xl < cut < xh and yl < high and yh > low:
                        counts[net_class.get(net, "other")] += 1
                        break
            total = sum(counts.values())
            layers = ("M6",) if band == "over" else ("M2", "M4", "M6")
            supply = sum(track_count(tracks, layer, low, high) for layer in layers)
            print("%-9.1f %-7s %6d %6d %6d %6d %7d %7d %7.2f" % (
                cut / units, band, counts["write"], counts["read"], counts["clock"], counts["other"],
                total, supply, total / supply if supply else 0.0))


main()
