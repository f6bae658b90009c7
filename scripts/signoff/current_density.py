import argparse
import csv
import glob
import os
import sys
from collections import defaultdict

BUCKET = 50.0                              # um, side of the search grid
SLACK = 0.01                               # um, how far a node may lie outside its shape


def read_layers(path):
    """Layers in stack order, with their type and DC current density limit (mA/um or mA a cut)."""
    layers = []
    layer = None
    with open(path) as stream:
        for line in stream:
            words = line.split("#")[0].replace(";", " ").split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2 and layer is None:
                layer = {"name": words[1], "type": None, "density": None}
            elif layer and words[0] == "TYPE":
                layer["type"] = words[1]
            elif layer and words[0] == "DCCURRENTDENSITY" and words[1] == "AVERAGE":
                layer["density"] = float(words[2])
            elif layer and words[0] == "END" and len(words) > 1 and words[1] == layer["name"]:
                if layer["type"] in ("ROUTING", "CUT"):
                    layers.append(layer)
                layer = None
    return layers


class Shapes:
    """Rectangles found by the points that they hold."""

    def __init__(self):
        self.buckets = defaultdict(list)

    def add(self, key, box, item):
        x0, y0, x1, y1 = box
        for i in range(int(x0 // BUCKET), int(x1 // BUCKET) + 1):
            for j in range(int(y0 // BUCKET), int(y1 // BUCKET) + 1):
                self.buckets[(key, i, j)].append((box, item))

    def holding(self, key, x, y):
        found = []
        for box, item in self.buckets.get((key, int(x // BUCKET), int(y // BUCKET)), []):
            if box[0] - SLACK <= x <= box[2] + SLACK and box[1] - SLACK <= y <= box[3] + SLACK:
                found.append((box, item))
        return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="the technology LEF of the flow")
    parser.add_argument("--geometry", required=True)
    parser.add_argument("--currents", required=True, help="folder of NET.current.csv files")
    parser.add_argument("--scale", type=float, required=True)
    parser.add_argument("--share", type=float, required=True, help="part of the LEF limit that may be used")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    def finish(passed, text):
        line = f"{'PASS' if passed else 'FAIL'}: {text}"
        print(line)
        with open(os.path.join(arguments.out, "verdict.txt"), "w") as stream:
            stream.write(line + "\n")
        sys.exit(0 if passed else 1)

    for path in (arguments.lef, arguments.geometry):
        if not os.path.exists(path):
            finish(False, f"missing input {path}")
    files = sorted(glob.glob(os.path.join(arguments.currents, "*.current.csv")))
    if not files:
        finish(False, f"no current file in {arguments.currents}")

    # LIMITS
    layers = read_layers(arguments.lef)
    limits = {layer["name"]: layer["density"] for layer in layers}
    order = [layer["name"] for layer in layers]
    cut_between = {}
    for index, layer in enumerate(layers):
        if layer["type"] == "CUT" and 0 < index < len(layers) - 1:
            cut_between[frozenset((layers[index - 1]["name"], layers[index + 1]["name"]))] = layer["name"]

    # SHAPES
    wires, vias, macros = Shapes(), Shapes(), Shapes()
    with open(arguments.geometry) as stream:
        for number, row in enumerate(csv.reader(stream, delimiter="\t")):
            box = tuple(float(value) for value in (row[2:6] if row[0] in ("macro", "cell") else row[3:7]))
            if row[0] == "wire":
                wires.add((row[1], row[2]), box, box)
            elif row[0] == "via":
                vias.add((row[1], row[2]), box, (number, int(row[7])))
            elif row[0] in ("macro", "cell"):
                macros.add(row[0], box, row[1])

    # SEGMENTS
    worst = {}
    via_current = defaultdict(float)
    via_cuts = {}
    via_group = {}
    inside_macros = 0
    unmatched = []
    segments = 0

    def group_of(item):
        while via_group.get(item, item) != item:
            item = via_group[item]
        return item

    for path in files:
        net = os.path.basename(path)[:-len(".current.csv")]
        with open(path) as stream:
            rows = csv.reader(stream)
            next(rows, None)
            for row in rows:
                if len(row) != 7:
                    finish(False, f"{path}: unreadable row {','.join(row)}")
                first, x0, y0, second, x1, y1 = row[0], float(row[1]), float(row[2]), row[3], float(row[4]), float(row[5])
                amperes = abs(float(row[6]))
                segments += 1
                if first == second:
                    starts = [box for box, _ in wires.holding((net, first), x0, y0)]
                    ends = [box for box, _ in wires.holding((net, first), x1, y1)]
                    if not starts or not ends:
                        if any(macros.holding(kind, x0, y0) and macros.holding(kind, x1, y1) for kind in ("macro", "cell")):
                            inside_macros += 1
                            continue
                        unmatched.append(f"{net} {first} ({x0}, {y0}) to ({x1}, {y1})")
                        continue
                    if limits.get(first) is None:
                        finish(False, f"the LEF gives no DCCURRENTDENSITY for {first}")
                    # A segment that runs from one shape into another is given the narrower of the two.
                    horizontal = abs(y1 - y0) < abs(x1 - x0)
                    across = [box[3] - box[1] if horizontal else box[2] - box[0] for box in starts if box in ends]
                    if not across:
                        across = [min(max(box[3] - box[1] if horizontal else box[2] - box[0] for box in side)
                                      for side in (starts, ends))]
                    width = max(across)
                    density = 1e3 * amperes * arguments.scale / width
                    ratio = density / (arguments.share * limits[first])
                    if ratio > worst.get(first, (0,))[0]:
                        worst[first] = (ratio, density, f"{net} ({x0:.2f}, {y0:.2f}) to ({x1:.2f}, {y1:.2f}), {width:.2f} um wide")
                    continue
                cut = cut_between.get(frozenset((first, second)))
                if cut is None:
                    finish(False, f"{path}: no cut layer joins {first} and {second}")
                if limits.get(cut) is None:
                    finish(False, f"the LEF gives no DCCURRENTDENSITY for {cut}")
                found = {item for box, item in vias.holding((net, cut), x0, y0) + vias.holding((net, cut), x1, y1)}
                if not found:
                    if any(macros.holding(kind, x0, y0) or macros.holding(kind, x1, y1) for kind in ("macro", "cell")):
                        inside_macros += 1
                        continue
                    unmatched.append(f"{net} {cut} at ({x1}, {y1})")
                    continue
                # Vias that share a segment count as one array, and the array takes every segment through it.
                items = sorted(found)
                root = group_of(items[0])
                for item in items:
                    via_cuts[item] = item[1]
                    other = group_of(item)
                    if other != root:
                        via_group[other] = root
                via_current[(cut, net, items[0])] += amperes

    if unmatched:
        finish(False, f"{len(unmatched)} segments lie on no supply shape of the layout, such as {unmatched[0]}")

    # VIA ARRAYS
    totals = defaultdict(float)
    for (cut, net, item), amperes in via_current.items():
        totals[(cut, net, group_of(item))] += amperes
    members = defaultdict(list)
    for item in via_cuts:
        members[group_of(item)].append(item)
    for (cut, net, root), amperes in totals.items():
        cuts = sum(item[1] for item in members[root])
        density = 1e3 * amperes * arguments.scale / cuts
        ratio = density / (arguments.share * limits[cut])
        if ratio > worst.get(cut, (0,))[0]:
            worst[cut] = (ratio, density, f"{net} array of {cuts} cuts, {len(members[root])} vias")

    # REPORT
    lines = [f"{'layer':10s} {'limit':>7s} {'worst':>9s} {'use':>6s}  where"]
    for name in order:
        if name not in worst:
            continue
        ratio, density, where = worst[name]
        unit = "mA/cut" if name in cut_between.values() else "mA/um"
        lines.append(f"{name:10s} {arguments.share * limits[name]:7.3f} {density:9.4f} {100 * ratio:5.1f}%  {unit}, {where}")
    lines.append(f"{segments} segments, {inside_macros} inside cells and macros and not judged, currents scaled by {arguments.scale}")
    with open(os.path.join(arguments.out, "current_density.txt"), "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    over = [(ratio, name, where) for name, (ratio, _, where) in worst.items() if ratio > 1]
    if over:
        ratio, name, where = max(over)
        finish(False, f"{name} at {100 * ratio:.0f}% of {arguments.share:.0%} of the LEF limit, {where}")
    top = max(worst.items(), key=lambda entry: entry[1][0])
    finish(True, f"worst {top[0]} at {100 * top[1][0]:.0f}% of {arguments.share:.0%} of the LEF limit after scaling by {arguments.scale}")


if __name__ == "__main__":
    main()
