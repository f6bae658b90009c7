#!/usr/bin/env python3
import re
import sys
from collections import Counter

KINDS = [
    ("macros", re.compile(r"^RM_")),
    ("flops", re.compile(r"^sg13g2_s?df")),
    ("clock gates", re.compile(r"^sg13g2_s?lgcp")),
    ("buffers", re.compile(r"^sg13g2_(buf|dlygate)")),
    ("ties", re.compile(r"^sg13g2_tie")),
    ("logic", re.compile(r"^sg13g2_")),
]


def sizes(lef_files):
    found = {}
    for path in lef_files:
        master = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                found[master] = float(words[1]) * float(words[3])
    return found


def main():
    netlist, lef_files = sys.argv[1], sys.argv[2:]
    area = sizes(lef_files)
    masters = Counter()
    for line in open(netlist):
        match = re.match(r"^\s+(sg13g2_\w+|RM_\w+)\s+\S", line)
        if match:
            masters[match.group(1)] += 1
    unknown = sorted(name for name in masters if name not in area)
    if unknown:
        sys.exit("no size for " + ", ".join(unknown))

    counts = Counter()
    areas = Counter()
    for name, count in masters.items():
        kind = next(kind for kind, pattern in KINDS if pattern.match(name))
        counts[kind] += count
        areas[kind] += count * area[name]

    print(f"{'kind':<12} {'cells':>7} {'area_um2':>12}")
    for kind, _ in KINDS:
        print(f"{kind:<12} {counts[kind]:>7} {areas[kind]:>12.0f}")
    cells = sum(counts[kind] for kind in counts if kind != "macros")
    plain = counts["logic"] + counts["flops"] + counts["clock gates"]
    print(f"{'total':<12} {cells:>7} {sum(areas.values()) - areas['macros']:>12.0f}   (standard cells)")
    print(f"{'counted':<12} {plain:>7}                (logic, flops and clock gates, without buffers and ties)")


if __name__ == "__main__":
    main()
