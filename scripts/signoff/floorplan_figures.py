import argparse
import os
import re
import sys


def read_lef_masters(paths):
    """Size, class and site of every macro and site in the LEF files."""
    masters, sites = {}, {}
    for path in paths:
        name = kind = None
        with open(path) as stream:
            for line in stream:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] in ("MACRO", "SITE") and len(words) == 2 and name is None:
                    name, kind = words[1], words[0]
                    (masters if kind == "MACRO" else sites)[name] = {"class": "", "size": None}
                elif name and words[0] == "CLASS":
                    (masters if kind == "MACRO" else sites)[name]["class"] = " ".join(words[1:])
                elif name and words[0] == "SIZE":
                    (masters if kind == "MACRO" else sites)[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return masters, sites


def read_def(path):
    design = {"components": [], "rows": [], "die": None, "units": 1000.0}
    section = None
    pending = ""
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["units"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", line)]
                if len(numbers) != 4:
                    raise ValueError(f"{path}: the die is not a rectangle")
                design["die"] = numbers
            elif words[0] == "ROW":
                site, x, y = words[2], float(words[3]), float(words[4])
                count, step = int(words[7]), float(words[11])
                design["rows"].append((site, x, y, count, step))
            elif words[0] == "COMPONENTS":
                section = "components"
            elif words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
                section = None
            elif section == "components":
                pending += " " + line.strip()
                if pending.rstrip().endswith(";"):
                    match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", pending)
                    parts = pending.split()
                    if match:
                        name, master, x, y, orient = match.groups()
                        design["components"].append((name, master, float(x), float(y), orient))
                    else:
                        design["components"].append((parts[1], parts[2], None, None, None))
                    pending = ""
    if design["die"] is None:
        raise ValueError(f"{path} has no DIEAREA")
    return design


def utilization(design, masters, sites, leave_out=None):
    """Cells and macros over the core, with fill, decap and the names that leave_out matches left out. The core is
    the box of the rows."""
    units = design["units"]
    if not design["rows"]:
        raise ValueError("the lane layout has no rows")
    boxes = []
    for site, x, y, count, step in design["rows"]:
        width, height = sites[site]["size"]
        boxes.append((x / units, y / units, x / units + count * step / units, y / units + height))
    core = (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    for name, master, *_ in design["components"]:
        if master not in masters:
            raise ValueError(f"no LEF for {master} of {name}")
        kind = masters[master]["class"]
        if "SPACER" in kind or re.search(r"fill|decap", master) or (leave_out and leave_out.match(name)):
            continue
        width, height = masters[master]["size"]
        used += width * height
    return used / core_area, core_area


def placed_box(component, size, units):
    name, master, x, y, orient = component
    width, height = size
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x / units, y / units, x / units + width, y / units + height)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--block", required=True, help="master name of the placed partition")
    parser.add_argument("--block-lef", required=True)
    parser.add_argument("--block-def", required=True)
    parser.add_argument("--block-start-def", default="")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--channel", type=float, required=True, help="widest channel between partitions, um")
    parser.add_argument("--ratio", type=float, required=True, help="outline width over height")
    parser.add_argument("--start", type=float, required=True, help="starting utilization of the partition, percent")
    parser.add_argument("--spares", required=True, help="pattern of the spare cells' instance names")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    def finish(passed, text):
        line = f"{'PASS' if passed else 'FAIL'}: {text}"
        print(line)
        with open(os.path.join(arguments.out, "verdict.txt"), "w") as stream:
            stream.write(line + "\n")
        sys.exit(0 if passed else 1)

    inputs = [arguments.top_def, arguments.block_lef, arguments.block_def] + arguments.lef
    missing = [path for path in inputs if not os.path.exists(path)]
    if missing:
        finish(False, f"missing input {missing[0]}")

    lines, faults = [], []
    try:
        masters, sites = read_lef_masters(arguments.lef + [arguments.block_lef])
        top = read_def(arguments.top_def)
        block = read_def(arguments.block_def)
        spares = re.compile(arguments.spares)

        # PARTITION CORE
        # The outline follows from the function's cells and macros at the floorplan, before any spare cell exists.
        final, core_area = utilization(block, masters, sites)
        plain, _ = utilization(block, masters, sites, spares)
        lines.append(f"{arguments.block} core: {core_area:.0f} um2, utilization {100 * final:.1f}% in the final layout, "
                     f"{100 * plain:.1f}% without its spare cells")
        start_text = ""
        if arguments.block_start_def and os.path.exists(arguments.block_start_def):
            start_design = read_def(arguments.block_start_def)
            start, _ = utilization(start_design, masters, sites)
            lines.append(f"{arguments.block} core: utilization {100 * start:.1f}% at the floorplan, against a start of {arguments.start:g}%")
            start_text = f" from {100 * start:.1f}% at the floorplan"
            early = [name for name, *_ in start_design["components"] if spares.match(name)]
            if early:
                faults.append(f"the floorplan that sets the outline holds {len(early)} spare cells, such as {early[0]}")

        # TOP ROWS
        # The lanes fill most of the top's core, so its utilization counts its own cells over its own rows.
        top_used, top_rows = utilization({**top, "components": [c for c in top["components"] if c[1] != arguments.block]},
                                         masters, sites)
        top_plain, _ = utilization({**top, "components": [c for c in top["components"] if c[1] != arguments.block]},
                                   masters, sites, spares)
        lines.append(f"top rows: {top_rows:.0f} um2 in the box of the rows, utilization {100 * top_used:.1f}% in the final "
                     f"layout, {100 * top_plain:.1f}% without its spare cells")

        # CHANNELS
        units = top["units"]
        size = masters[arguments.block]["size"]
        placed = sorted((placed_box(component, size, units), component[0]) for component in top["components"]
                        if component[1] == arguments.block and component[2] is not None)
        if len(placed) < 2:
            raise ValueError(f"the top places {len(placed)} copies of {arguments.block}")
        channels = []
        for index, (box, name) in enumerate(placed):
            for other, other_name in placed[index + 1:]:
                overlap = min(box[3], other[3]) - max(box[1], other[1])
                if overlap > 0 and other[0] >= box[2]:
                    channels.append((other[0] - box[2], name, other_name))
        if not channels:
            raise ValueError("no two partitions stand side by side")
        nearest = {}
        for gap, name, other_name in sorted(channels):
            nearest.setdefault(name, (gap, other_name))
        for name, (gap, other_name) in sorted(nearest.items()):
            lines.append(f"channel between {name} and {other_name}: {gap:.2f} um")
            if gap > arguments.channel + 1e-6:
                faults.append(f"the channel between {name} and {other_name} is {gap:.2f} um wide")
        bottoms = sorted({box[1] for box, _ in placed})
        if len(bottoms) > 1:
            lower = max(box[3] for box, _ in placed if box[1] == bottoms[0])
            lines.append(f"spine between the rows of partitions: {bottoms[1] - lower:.2f} um")

        # OUTLINE
        x0, y0, x1, y1 = (value / units for value in top["die"])
        ratio = (x1 - x0) / (y1 - y0)
        lines.append(f"die {x1 - x0:.2f} x {y1 - y0:.2f} um, {ratio:.4f}:1")
        if round(ratio, 2) != round(arguments.ratio, 2):
            faults.append(f"the outline is {ratio:.3f}:1, not {arguments.ratio:g}:1")
    except (ValueError, KeyError, TypeError) as error:
        finish(False, f"cannot measure: {error}")

    with open(os.path.join(arguments.out, "floorplan.txt"), "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if faults:
        finish(False, "; ".join(faults))
    widest = max(gap for gap, _ in nearest.values())
    finish(True, f"{arguments.block} core {100 * final:.1f}% used{start_text}, channels up to {widest:.1f} um, outline {ratio:.3f}:1")


if __name__ == "__main__":
    main()
