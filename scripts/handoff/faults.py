#!/usr/bin/env python3
import argparse
import re
import sys


def capacitance(arguments):
    with open(arguments.source) as stream:
        text = stream.read()
    pattern = re.compile(r"^\*C_UNIT (\S+) PF$", re.MULTILINE)
    match = pattern.search(text)
    if not match:
        sys.exit(f"faults: {arguments.source} has no capacitance unit in PF")
    unit = float(match.group(1)) * arguments.scale
    with open(arguments.target, "w") as stream:
        stream.write(pattern.sub(f"*C_UNIT {unit:g} PF", text, count=1))
    print(f"faults: capacitance of {arguments.source} scaled by {arguments.scale:g}")


def budget(arguments):
    changed = 0
    lines = []
    with open(arguments.source) as stream:
        for line in stream:
            if line.startswith("set_input_delay ") and " -max " in line and f"{{{arguments.ports}" in line:
                value = float(line.split()[1])
                line = line.replace(f"set_input_delay {line.split()[1]} ", f"set_input_delay {value + arguments.add:.4f} ", 1)
                changed += 1
            lines.append(line)
    if not changed:
        sys.exit(f"faults: no input delay of ports {arguments.ports}* in {arguments.source}")
    with open(arguments.target, "w") as stream:
        stream.writelines(lines)
    print(f"faults: {changed} input budgets of {arguments.ports}* longer by {arguments.add:g} ns")


def pin(arguments):
    moved = 0
    inside = False
    lines = []
    with open(arguments.source) as stream:
        for line in stream:
            words = line.split()
            if words == ["PIN", arguments.pin]:
                inside = True
            elif inside and words == ["END", arguments.pin]:
                inside = False
            elif inside and words[:1] == ["RECT"]:
                x1, y1, x2, y2 = (float(word) for word in words[1:5])
                line = line[:line.index("RECT")] + f"RECT  {x1 + arguments.move:g} {y1:g} {x2 + arguments.move:g} {y2:g} ;\n"
                moved += 1
            lines.append(line)
    if not moved:
        sys.exit(f"faults: no shape of pin {arguments.pin} in {arguments.source}")
    with open(arguments.target, "w") as stream:
        stream.writelines(lines)
    print(f"faults: {moved} shapes of pin {arguments.pin} moved by {arguments.move:g} um in x")


def read_gds(path):
    import klayout.db as db
    layout = db.Layout()
    layout.read(path)
    return db, layout


def gds_shape(arguments):
    db, layout = read_gds(arguments.source)
    layer, datatype = (int(number) for number in arguments.layer.split("/"))
    x1, y1, x2, y2 = (float(number) for number in arguments.box.split(","))
    layout.top_cell().shapes(layout.layer(layer, datatype)).insert(db.DBox(x1, y1, x2, y2))
    layout.write(arguments.target)
    print(f"faults: a box ({arguments.box}) um on {arguments.layer} added to {layout.top_cell().name}")


def gds_move(arguments):
    db, layout = read_gds(arguments.source)
    for instance in layout.top_cell().each_inst():
        if instance.has_prop_id() and instance.property(1) == arguments.instance:
            instance.transform(db.DTrans(arguments.move, 0))
            break
    else:
        sys.exit(f"faults: no instance {arguments.instance} in {arguments.source}")
    layout.write(arguments.target)
    print(f"faults: {arguments.instance} ({instance.cell.name}) moved by {arguments.move:g} um in x")


def gds_top(arguments):
    _, layout = read_gds(arguments.source)
    old = layout.top_cell().name
    layout.top_cell().name = arguments.rename
    layout.write(arguments.target)
    print(f"faults: top cell {old} renamed {arguments.rename}")


def main():
    parser = argparse.ArgumentParser()
    kinds = parser.add_subparsers(dest="kind", required=True)
    scaled = kinds.add_parser("capacitance", help="scale every capacitance of a SPEF file")
    scaled.add_argument("--scale", type=float, required=True)
    moved = kinds.add_parser("budget", help="lengthen the input budget of some ports")
    moved.add_argument("--ports", required=True, help="start of the port names")
    moved.add_argument("--add", type=float, required=True, help="ns")
    shifted = kinds.add_parser("pin", help="move the shapes of one pin of a LEF abstract")
    shifted.add_argument("--pin", required=True)
    shifted.add_argument("--move", type=float, required=True, help="um in x")
    boxed = kinds.add_parser("gds-shape", help="add a box to the top cell of a GDS")
    boxed.add_argument("--layer", required=True, help="layer/datatype")
    boxed.add_argument("--box", required=True, help="x1,y1,x2,y2 in um")
    placed = kinds.add_parser("gds-move", help="move one placed cell of a GDS's top cell")
    placed.add_argument("--instance", required=True)
    placed.add_argument("--move", type=float, required=True, help="um in x")
    renamed = kinds.add_parser("gds-top", help="rename the top cell of a GDS")
    renamed.add_argument("--rename", required=True)
    for kind in (scaled, moved, shifted, boxed, placed, renamed):
        kind.add_argument("source")
        kind.add_argument("target")
    arguments = parser.parse_args()
    {"capacitance": capacitance, "budget": budget, "pin": pin, "gds-shape": gds_shape, "gds-move": gds_move,
     "gds-top": gds_top}[arguments.kind](arguments)


if __name__ == "__main__":
    main()
