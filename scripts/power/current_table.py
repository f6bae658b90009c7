import argparse
import csv
import glob
import json
import os
import sys
from collections import defaultdict

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "signoff"))
from current_density import Shapes, read_layers  # noqa: E402


class Failure(Exception):
    pass


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--lef", required=True, help="the technology LEF of the flow")
    parser.add_argument("--geometry", required=True, help="supply shapes of the layout")
    parser.add_argument("--currents", required=True, help="folder of NET.current.csv files")
    parser.add_argument("--scale", type=float, required=True)
    parser.add_argument("--share", type=float, required=True, help="part of the LEF limit that may be used")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    def finish(passed, text):
        line = f"{'PASS' if passed else 'FAIL'}: {arguments.level}: {text}"
        print(line)
        with open(os.path.join(arguments.out, "verdict.txt"), "w") as stream:
            stream.write(line + "\n")
        sys.exit(0 if passed else 1)

    try:
        for path in (arguments.lef, arguments.geometry):
            if not os.path.exists(path):
                raise Failure(f"missing input {path}")
        files = sorted(glob.glob(os.path.join(arguments.currents, "*.current.csv")))
        if not files:
            raise Failure(f"no current file in {arguments.currents}")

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
                    vias.add((row[1], row[2]), box, (number, int(row[7]), box))
                elif row[0] in ("macro", "cell"):
                    macros.add(row[0], box, row[1])

        # WIRES
        # The width across a segment is that of the shape holding both ends, else the narrower end's shape.
        worst = {}
        via_amps = defaultdict(float)
        parent = {}
        segments = 0
        skipped = 0
        unmatched = 0

        def root(item):
            while parent.get(item, item) != item:
                item = parent[item]
            return item

        for path in files:
            net = os.path.basename(path)[:-len(".current.csv")]
            with open(path) as stream:
                rows = csv.reader(stream)
                next(rows, None)
                for row in rows:
                    if len(row) != 7:
                        raise Failure(f"{path}: unreadable row {','.join(row)}")
                    first, x0, y0, second, x1, y1 = row[0], float(row[1]), float(row[2]), row[3], float(row[4]), float(row[5])
                    amps = abs(float(row[6]))
                    segments += 1
                    inside = any(macros.holding(kind, x0, y0) or macros.holding(kind, x1, y1) for kind in ("macro", "cell"))
                    if first == second:
                        starts = [box for box, _ in wires.holding((net, first), x0, y0)]
                        ends = [box for box, _ in wires.holding((net, first), x1, y1)]
                        if not starts or not ends:
                            skipped += inside
                            unmatched += not inside
                            continue
                        horizontal = abs(y1 - y0) < abs(x1 - x0)
                        across = [box[3] - box[1] if horizontal else box[2] - box[0] for box in starts if box in ends]
                        if not across:
                            across = [min(max(box[3] - box[1] if horizontal else box[2] - box[0] for box in side)
                                          for side in (starts, ends))]
                        width = max(across)
                        density = 1e3 * amps * arguments.scale / width
                        if density > worst.get(first, {"density": -1})["density"]:
                            worst[first] = {"density": density, "net": net, "x": (x0 + x1) / 2, "y": (y0 + y1) / 2,
                                            "size": f"{width:.2f} um wide"}
                        continue
                    cut = cut_between.get(frozenset((first, second)))
                    if cut is None:
                        raise Failure(f"{path}: no cut layer joins {first} and {second}")
                    found = sorted({item for _, item in vias.holding((net, cut), x0, y0) + vias.holding((net, cut), x1, y1)})
                    if not found:
                        skipped += inside
                        unmatched += not inside
                        continue
                    # Vias that share a segment form one array, which takes every segment through it.
                    for item in found[1:]:
                        parent[root(item)] = root(found[0])
                    via_amps[(cut, net, found[0])] += amps
        if unmatched:
            raise Failure(f"{unmatched} segments lie on no supply shape of the layout")

        # VIA ARRAYS
        totals = defaultdict(float)
        for (cut, net, item), amps in via_amps.items():
            totals[(cut, net, root(item))] += amps
        members = defaultdict(list)
        for (cut, net, item) in via_amps:
            members[root(item)].append(item)
        for item in list(parent):
            members[root(item)].append(item)
        for (cut, net, top), amps in totals.items():
            group = {member for member in members[top]} | {top}
            cuts = sum(member[1] for member in group)
            x = sum((member[2][0] + member[2][2]) / 2 for member in group) / len(group)
            y = sum((member[2][1] + member[2][3]) / 2 for member in group) / len(group)
            density = 1e3 * amps * arguments.scale / cuts
            if density > worst.get(cut, {"density": -1})["density"]:
                worst[cut] = {"density": density, "net": net, "x": x, "y": y, "size": f"{cuts} cuts in {len(group)} vias"}
        for name in worst:
            if limits.get(name) is None:
                raise Failure(f"the LEF gives no DCCURRENTDENSITY for {name}")
    except (Failure, OSError, ValueError, IndexError) as error:
        finish(False, str(error))

    # REPORT
    lines = [f"{arguments.level}: worst supply shape of each layer and via class at {arguments.scale} times the run's "
             f"currents, against {arguments.share:.0%} of the LEF limit",
             f"  {'layer':10s} {'bar':>7s} {'worst':>8s} {'of bar':>7s} {'unit':7s} {'net':4s} {'x um':>9s} {'y um':>9s}  shape"]
    table = []
    for name in order:
        if name not in worst:
            continue
        entry = worst[name]
        bar = arguments.share * limits[name]
        unit = "mA/cut" if name in cut_between.values() else "mA/um"
        table.append({"layer": name, "bar": bar, "unit": unit, "share": entry["density"] / bar, **entry})
        lines.append(f"  {name:10s} {bar:7.3f} {entry['density']:8.4f} {100 * entry['density'] / bar:6.1f}% {unit:7s} "
                     f"{entry['net']:4s} {entry['x']:9.2f} {entry['y']:9.2f}  {entry['size']}")
    lines.append(f"  {segments} segments, {skipped} inside cells and macros and not judged")
    with open(os.path.join(arguments.out, "current_table.txt"), "w") as stream:
        stream.write("\n".join(lines) + "\n")
    with open(os.path.join(arguments.out, "current_table.json"), "w") as stream:
        json.dump(table, stream, indent=1)
    print("\n".join(lines))
    top = max(table, key=lambda entry: entry["share"])
    finish(top["share"] <= 1, f"worst {top['layer']} at {100 * top['share']:.1f}% of the bar")


if __name__ == "__main__":
    main()
