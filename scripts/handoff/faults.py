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
    for kind in (scaled, moved, shifted):
        kind.add_argument("source")
        kind.add_argument("target")
    arguments = parser.parse_args()
    {"capacitance": capacitance, "budget": budget, "pin": pin}[arguments.kind](arguments)


if __name__ == "__main__":
    main()
