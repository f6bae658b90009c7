import argparse
import json
import os
import sys

import klayout.db as db


def layer_of(map_path, name):
    """The drawn layer and datatype that the kit's map gives a layer's nets."""
    with open(map_path) as stream:
        for line in stream:
            words = line.split()
            if len(words) == 4 and words[0] == name and "NET" in words[1].split(","):
                return int(words[2]), int(words[3])
    raise ValueError(f"{map_path} gives no net layer for {name}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--layer", required=True, help="layer name in the kit's map")
    parser.add_argument("--map", required=True)
    parser.add_argument("--rules", required=True, help="the kit's rule values (JSON)")
    parser.add_argument("--rule", required=True, help="rule name, as TM2_bR")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    def finish(passed, text):
        line = f"{'PASS' if passed else 'FAIL'}: {text}"
        print(line)
        with open(os.path.join(arguments.out, "verdict.txt"), "w") as stream:
            stream.write(line + "\n")
        sys.exit(0 if passed else 1)

    for path in (arguments.gds, arguments.map, arguments.rules):
        if not os.path.exists(path):
            finish(False, f"missing input {path}")

    # RULE
    with open(arguments.rules) as stream:
        tree = json.load(stream)

    def find(node, key):
        if isinstance(node, dict):
            if key in node:
                return node[key]
            for child in node.values():
                value = find(child, key)
                if value is not None:
                    return value
        return None

    values = {}
    for key in (arguments.rule, f"{arguments.rule}_w", f"{arguments.rule}_cr"):
        value = find(tree, key)
        if value is None:
            finish(False, f"{arguments.rules} has no value {key}")
        values[key] = float(value)
    space, width, run = values[arguments.rule], values[f"{arguments.rule}_w"], values[f"{arguments.rule}_cr"]

    # SHAPES
    layout = db.Layout()
    layout.read(arguments.gds)
    cell = layout.cell(arguments.top)
    if cell is None:
        finish(False, f"{arguments.gds} has no cell {arguments.top}")
    number, datatype = layer_of(arguments.map, arguments.layer)
    metal = db.Region(cell.begin_shapes_rec(layout.layer(number, datatype)))
    metal.merge()
    if metal.is_empty():
        finish(False, f"{arguments.layer} ({number}/{datatype}) holds no shape under {arguments.top}")

    # CHECK
    # Opening by half the width keeps the lines wider than it. Their neighbours must keep the space along any
    # parallel run longer than the rule's length. Shielding stays off, because each wide line lies inside the
    # merged layer and would otherwise hide its own neighbours.
    dbu = layout.dbu
    half = int(round(width / 2 / dbu))
    wide = metal.sized(-half).sized(half)
    errors = metal.separation_check(wide, int(round(space / dbu)), False, db.Region.Euclidian, None,
                                    int(round(run / dbu)) + 1, None, False)

    with open(os.path.join(arguments.out, "wide_metal.txt"), "w") as stream:
        stream.write(f"{arguments.layer} ({number}/{datatype}): {metal.count()} merged shapes, {wide.count()} wider than {width:g} um\n")
        for pair in errors.each():
            box = pair.bbox().to_dtype(dbu)
            stream.write(f"space under {space:g} um between ({box.left:.3f}, {box.bottom:.3f}) and ({box.right:.3f}, {box.top:.3f})\n")
    print(open(os.path.join(arguments.out, "wide_metal.txt")).read(), end="")
    if not errors.is_empty():
        first = next(errors.each()).bbox().to_dtype(dbu)
        finish(False, f"{errors.count()} edge pairs where a {arguments.layer} line wider than {width:g} um runs over {run:g} um "
                      f"within {space:g} um of another, first at ({first.left:.2f}, {first.bottom:.2f})")
    finish(True, f"{wide.count()} {arguments.layer} shapes wider than {width:g} um keep {space:g} um over parallel runs above {run:g} um")


if __name__ == "__main__":
    main()
