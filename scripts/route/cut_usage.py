#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def crossings(path, cuts, y_low, y_high):
    counts = {cut: Counter() for cut in cuts}
    units = None
    in_nets = False
    statement = []
    with open(path) as stream:
        for line in stream:
            if units is None:
                match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
            if re.match(r"\s*NETS\s+\d+", line):
                in_nets = True
                continue
            if in_nets and line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            statement.append(line)
            if line.rstrip().endswith(";"):
                count_statement(" ".join(statement), units, counts, y_low, y_high)
                statement = []
    if units is None or not in_nets:
        sys.exit(f"cut_usage: {path} has no units or no NETS section")
    return counts


def count_statement(text, units, counts, y_low, y_high):
    for part in re.split(r"\b(?:ROUTED|NEW|FIXED|COVER)\b", text)[1:]:
        words = part.split()
        if not words:
            continue
        layer = words[0]
        points = []
        last = [None, None]
        for x_text, y_text in POINT.findall(part):
            x = last[0] if x_text == "*" else int(x_text) / units
            y = last[1] if y_text == "*" else int(y_text) / units
            last = [x, y]
            points.append((x, y))
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            if y1 != y2 or not (y_low <= y1 <= y_high):
                continue
            for cut in counts:
                if min(x1, x2) < cut < max(x1, x2):
                    counts[cut][layer] += 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--cuts", required=True, help="x of the cut lines in um, comma separated")
    parser.add_argument("--band", required=True, help="y range in um, low,high")
    args = parser.parse_args()
    cuts = [float(value) for value in args.cuts.split(",")]
    y_low, y_high = (float(value) for value in args.band.split(","))
    counts = crossings(args.def_file, cuts, y_low, y_high)
    layers = sorted({layer for counter in counts.values() for layer in counter})
    print("x_um " + " ".join(layers) + " total")
    for cut in cuts:
        row = [counts[cut][layer] for layer in layers]
        print(f"{cut:.1f} " + " ".join(str(value) for value in row) + f" {sum(row)}")


if __name__ == "__main__":
    main()
