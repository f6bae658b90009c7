#!/usr/bin/env python3
import argparse
import os
import re
import sys

# Fillers and decaps are the rows' spacer cells, which a functional ECO places again round its new cells, so
# neither counts as a cell of the layout.
FILL = re.compile(r"^sg13g2_(fill|decap)_")
DECAP = re.compile(r"^sg13g2_decap_")


def sections(path):
    """The components and nets of a DEF, each as its statement up to the closing semicolon."""
    components, nets = {}, {}
    target = None
    statement = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] in ("COMPONENTS", "NETS") and target is None:
            target = components if words[0] == "COMPONENTS" else nets
            continue
        if words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "NETS"):
            target = None
            continue
        if target is None:
            continue
        statement.append(line.strip())
        if line.rstrip().endswith(";"):
            text = " ".join(statement)
            statement = []
            match = re.match(r"-\s+(\S+)\s+(.*);$", text)
            if not match:
                raise ValueError(f"{path}: cannot read {text[:80]}")
            target[match.group(1)] = match.group(2)
    return components, nets


def placement(text):
    master = text.split()[0]
    match = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text)
    place = match.groups() if match else ("UNPLACED", None, None, None)
    return master, place[1:]


def wiring(text):
    """The pins of a net and its wires as a set of segments, so that their order does not count."""
    pins = tuple(sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text.split("+")[0])))
    routed = text.split("+ ROUTED", 1)[1] if "+ ROUTED" in text else ""
    routed = re.split(r"\+\s+USE|\+\s+SOURCE", routed)[0]
    segments = tuple(sorted(part.strip() for part in re.split(r"\bNEW\b", routed) if part.strip()))
    return pins, segments


def main():
    parser = argparse.ArgumentParser(description="Compare the cells and wires of an ECO layout with its start.")
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--out", required=True)
    parser.add_argument("--allow-resized", nargs="*", default=[], help="start cells that may take another master")
    parser.add_argument("--metal-only", action="store_true",
                        help="a metal-only change: no cell, fillers and decaps included, may come, go, move or change")
    args = parser.parse_args()

    start_cells, start_nets = sections(args.start)
    final_cells, final_nets = sections(args.final)
    if not start_cells or not final_cells:
        sys.exit("compare: a DEF has no components")

    start = {name: placement(text) for name, text in start_cells.items() if not FILL.match(text.split()[0])}
    final = {name: placement(text) for name, text in final_cells.items() if not FILL.match(text.split()[0])}
    added = sorted(set(final) - set(start))
    removed = sorted(set(start) - set(final))
    kept = sorted(set(start) & set(final))
    moved = [name for name in kept if start[name][1] != final[name][1]]
    resized = [name for name in kept if start[name][0] != final[name][0]]
    rerouted = sorted(name for name in final_nets
                      if name not in start_nets or wiring(final_nets[name]) != wiring(start_nets[name]))
    unexpected = [name for name in resized if name not in args.allow_resized]

    os.makedirs(args.out, exist_ok=True)
    lists = {"added": [f"{name}\t{final[name][0]}" for name in added],
             "removed": [f"{name}\t{start[name][0]}" for name in removed],
             "moved": [f"{name}\t{' '.join(map(str, start[name][1]))}\t{' '.join(map(str, final[name][1]))}"
                       for name in moved],
             "resized": [f"{name}\t{start[name][0]}\t{final[name][0]}" for name in resized],
             "rerouted": rerouted}
    for kind, lines in lists.items():
        with open(os.path.join(args.out, f"{kind}.txt"), "w") as stream:
            stream.write("".join(line + "\n" for line in lines))

    fills = [sum(1 for text in cells.values() if FILL.match(text.split()[0])) for cells in (start_cells, final_cells)]
    decaps = [sum(1 for text in cells.values() if DECAP.match(text.split()[0])) for cells in (start_cells, final_cells)]
    print(f"compare: {len(start)} cells at the start, {len(final)} at the end, "
          f"fillers {fills[0] - decaps[0]} and {fills[1] - decaps[1]}, decaps {decaps[0]} and {decaps[1]}")
    print(f"compare: cells_added {len(added)} cells_removed {len(removed)} cells_resized {len(resized)} "
          f"cells_moved {len(moved)} nets_rerouted {len(rerouted)}")
    faults = []
    if moved:
        faults.append(f"{len(moved)} start cells moved, such as {' '.join(moved[:3])}")
    if unexpected:
        faults.append(f"{len(unexpected)} start cells resized, such as {' '.join(unexpected[:3])}")
    if args.metal_only:
        start_fills = {name: placement(text) for name, text in start_cells.items() if FILL.match(text.split()[0])}
        final_fills = {name: placement(text) for name, text in final_cells.items() if FILL.match(text.split()[0])}
        if added or removed:
            faults.append(f"{len(added)} cells added and {len(removed)} removed in a metal-only change")
        if start_fills != final_fills:
            faults.append("the fillers and decaps differ from the start's in a metal-only change")
    if faults:
        print("FAIL: " + "; ".join(faults))
        sys.exit(1)
    print("ok: no start cell moved" + (", and only the allowed ones resized" if resized else " or resized"))


if __name__ == "__main__":
    main()
