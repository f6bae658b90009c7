import argparse
import csv
import os
import re
import sys
import textwrap

EDGES = ("north", "south", "west", "east")

# DEF orientations as maps of a pin shape's offsets
TURNS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


class LayoutError(Exception):
    pass


def read_pins(path):
    """Die box, units and every pin shape of a DEF, placed on the die."""
    if not os.path.isfile(path):
        raise LayoutError(f"missing layout {path}")
    units = die = None
    statements = []
    inside = False
    pending = ""
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", line)]
                if len(numbers) != 4:
                    raise LayoutError(f"{path}: the die is not a rectangle")
                die = numbers
            elif words[0] == "PINS":
                inside = True
            elif words[0] == "END" and words[1:2] == ["PINS"]:
                break
            elif inside:
                pending += " " + line.strip()
                if pending.rstrip().endswith(";"):
                    statements.append(pending)
                    pending = ""
    if units is None or die is None:
        raise LayoutError(f"{path} has no UNITS or DIEAREA")
    if not statements:
        raise LayoutError(f"{path} has no PINS section")

    pins = []
    for statement in statements:
        head = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)", statement)
        if not head:
            raise LayoutError(f"{path}: unread pin statement: {statement[:80]}")
        name, net = head.groups()
        direction = re.search(r"\+\s+DIRECTION\s+(\S+)", statement)
        use = re.search(r"\+\s+USE\s+(\S+)", statement)
        if "POLYGON" in statement:
            raise LayoutError(f"{path}: pin {name} has a polygon, which is not read")
        # A pin without PORT keywords is one port.
        ports = re.split(r"\+\s+PORT\b", statement)
        ports = ports[1:] if len(ports) > 1 else ports
        for port in ports:
            place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", port)
            layers = re.findall(r"\+\s+LAYER\s+(\S+)(?:\s+MASK\s+\d+|\s+SPACING\s+\d+|\s+DESIGNRULEWIDTH\s+\d+)*"
                                r"\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
            if not place or not layers:
                raise LayoutError(f"{path}: pin {name} has a port without a placed shape")
            origin_x, origin_y, orientation = float(place.group(1)), float(place.group(2)), place.group(3)
            if orientation not in TURNS:
                raise LayoutError(f"{path}: pin {name} has orientation {orientation}")
            turn = TURNS[orientation]
            for layer, *corners in layers:
                x1, y1, x2, y2 = (float(value) for value in corners)
                a = turn(x1, y1)
                b = turn(x2, y2)
                box = (min(a[0], b[0]) + origin_x, min(a[1], b[1]) + origin_y,
                       max(a[0], b[0]) + origin_x, max(a[1], b[1]) + origin_y)
                pins.append({
                    "name": name,
                    "net": net,
                    "direction": direction.group(1).lower() if direction else "",
                    "use": use.group(1).upper() if use else "SIGNAL",
                    "layer": layer,
                    "box": tuple(value / units for value in box),
                })
    return [value / units for value in die], pins


def edges_of(box, die):
    touched = []
    if abs(box[3] - die[3]) < 1e-6:
        touched.append("north")
    if abs(box[1] - die[1]) < 1e-6:
        touched.append("south")
    if abs(box[0] - die[0]) < 1e-6:
        touched.append("west")
    if abs(box[2] - die[2]) < 1e-6:
        touched.append("east")
    return touched


def split_name(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, "")


def signal_rows(die, pins):
    rows = {edge: [] for edge in EDGES}
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        touched = edges_of(pin["box"], die)
        if len(touched) != 1:
            raise LayoutError(f"pin {pin['name']} touches {len(touched)} die edges ({' '.join(touched) or 'none'})")
        edge = touched[0]
        x1, y1, x2, y2 = pin["box"]
        across = edge in ("north", "south")
        bus, bit = split_name(pin["name"])
        rows[edge].append({
            "pin": pin["name"],
            "bus": bus,
            "bit": bit,
            "position": (x1 + x2) / 2 if across else (y1 + y2) / 2,
            "layer": pin["layer"],
            "width": (x2 - x1) if across else (y2 - y1),
            "depth": (y2 - y1) if across else (x2 - x1),
            "direction": pin["direction"],
        })
    names = [row["pin"] for edge in EDGES for row in rows[edge]]
    repeated = sorted({name for name in names if names.count(name) > 1})
    if repeated:
        raise LayoutError(f"signal pins with more than one shape: {' '.join(repeated[:5])}")
    for edge in EDGES:
        rows[edge].sort(key=lambda row: (round(row["position"], 3), row["bus"], str(row["bit"]).zfill(4)))
    return rows


def supply_rows(die, pins):
    shapes = [pin for pin in pins if pin["use"] in ("POWER", "GROUND")]
    # Shapes that lie inside another shape of the same net and layer add nothing.
    kept = []
    for shape in shapes:
        inside = any(other is not shape and other["net"] == shape["net"] and other["layer"] == shape["layer"]
                     and other["box"] != shape["box"]
                     and other["box"][0] <= shape["box"][0] and other["box"][1] <= shape["box"][1]
                     and other["box"][2] >= shape["box"][2] and other["box"][3] >= shape["box"][3]
                     for other in shapes)
        if not inside and all(shape["box"] != other["box"] or shape["net"] != other["net"] for other in kept):
            kept.append(shape)
    rows = []
    for shape in kept:
        x1, y1, x2, y2 = shape["box"]
        rows.append({
            "net": shape["net"],
            "layer": shape["layer"],
            "edge": "+".join(edges_of(shape["box"], die)) or "inside",
            "x": (x1 + x2) / 2,
            "y": (y1 + y2) / 2,
            "width": x2 - x1,
            "height": y2 - y1,
        })
    rows.sort(key=lambda row: (round(row["x"], 3), row["net"], round(row["y"], 3)))
    return rows


def number(value):
    text = f"{value:.3f}".rstrip("0").rstrip(".")
    return "0" if text == "-0" else text


def write_csv(path, note, header, rows):
    with open(path, "w", newline="") as stream:
        stream.write(f"# {note}\n")
        writer = csv.writer(stream, lineterminator="\n")
        writer.writerow(header)
        writer.writerows(rows)


def pair_report(rows, first, second, first_edge, second_edge):
    """Lines on whether bit i of two buses lies at the same place on both edges."""
    one = {row["bit"]: row for row in rows[first_edge] if row["bus"] == first}
    two = {row["bit"]: row for row in rows[second_edge] if row["bus"] == second}
    if not one or set(one) != set(two):
        raise LayoutError(f"{first} on the {first_edge} edge and {second} on the {second_edge} edge "
                          f"have different bits ({len(one)} and {len(two)})")
    moved = [(bit, two[bit]["position"] - one[bit]["position"]) for bit in sorted(one)
             if abs(two[bit]["position"] - one[bit]["position"]) > 0.0005]
    relayered = [bit for bit in sorted(one) if one[bit]["layer"] != two[bit]["layer"]]
    lines = []
    if not moved:
        lines.append(f"Every bit i of ``{first}`` ({first_edge} edge) and ``{second}`` ({second_edge} edge) lies at "
                     f"the same position, for all {len(one)} bits.")
    else:
        worst = max(moved, key=lambda item: abs(item[1]))
        lines.append(f"{len(moved)} of {len(one)} bits of ``{first}`` and ``{second}`` lie at different positions, "
                     f"by up to {number(abs(worst[1]))} um (bit {worst[0]}).")
        lines.append("")
        for bit, distance in moved:
            lines.append(f"* bit {bit}: {number(one[bit]['position'])} um on the {first_edge} edge, "
                         f"{number(two[bit]['position'])} um on the {second_edge} edge, {number(distance)} um apart")
    if moved:
        lines.append("")
    if relayered:
        lines.append(f"Bits that change layer between the edges: {' '.join(str(bit) for bit in relayered)}.")
    else:
        lines.append("Each bit uses the same layer on both edges.")
    return lines


def edge_summary(rows):
    lines = []
    for edge in EDGES:
        if not rows[edge]:
            continue
        axis = "x" if edge in ("north", "south") else "y"
        layers = sorted({row["layer"] for row in rows[edge]})
        counts = ", ".join(f"{sum(1 for row in rows[edge] if row['layer'] == layer)} on {layer}" for layer in layers)
        closest = []
        for layer in layers:
            places = sorted(row["position"] for row in rows[edge] if row["layer"] == layer)
            gaps = [later - earlier for earlier, later in zip(places, places[1:])]
            if gaps:
                closest.append(f"{number(min(gaps))} um on {layer}")
        low = min(row["position"] for row in rows[edge])
        high = max(row["position"] for row in rows[edge])
        places = [round(row["position"], 3) for row in rows[edge]]
        stacked = len({place for place in places if places.count(place) > 1})
        most = max(places.count(place) for place in places)
        text = (f"* {edge}: {len(rows[edge])} pins ({counts}) from {axis} = {number(low)} to {number(high)} um. "
                f"Closest centres: {', '.join(closest) or 'one pin'}.")
        if stacked:
            text += f" {stacked} places hold up to {most} pins, one above the other on different layers."
        lines.append(text)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--commit", required=True, help="commit of the layout")
    parser.add_argument("--target", default="make pin-order")
    parser.add_argument("--pair", action="append", default=[], help="BUS:EDGE:BUS:EDGE, bit i of both compared")
    parser.add_argument("--expect", action="append", default=[], help="EDGE:COUNT, pins that the edge must hold")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        die, pins = read_pins(arguments.layout)
        rows = signal_rows(die, pins)
        supplies = supply_rows(die, pins)
        for expectation in arguments.expect:
            edge, count = expectation.split(":")
            if len(rows[edge]) != int(count):
                raise LayoutError(f"the {edge} edge holds {len(rows[edge])} pins, not {count}")
        pairs = []
        for pair in arguments.pair:
            first, first_edge, second, second_edge = pair.split(":")
            pairs.extend(pair_report(rows, first, second, first_edge, second_edge))
        if not supplies:
            raise LayoutError("the layout has no supply pins")
    except (LayoutError, ValueError, OSError) as error:
        print(f"pin-order: FAIL: {error}")
        return 1

    os.makedirs(arguments.out, exist_ok=True)
    note = (f"Generated by {arguments.target} from the final layout of {arguments.design} at commit "
            f"{arguments.commit}. Units are um.")
    written = []
    for edge in EDGES:
        if not rows[edge]:
            continue
        axis = "x_um" if edge in ("north", "south") else "y_um"
        table = [[row["pin"], row["bus"], row["bit"], number(row["position"]), row["layer"], number(row["width"]),
                  number(row["depth"]), row["direction"]] for row in rows[edge]]
        write_csv(os.path.join(arguments.out, f"{edge}.csv"), note,
                  ["pin", "bus", "bit", axis, "layer", "width_um", "depth_um", "direction"], table)
        written.append(f"{edge}.csv")
    table = [[row["net"], row["layer"], row["edge"], number(row["x"]), number(row["y"]), number(row["width"]),
              number(row["height"])] for row in supplies]
    write_csv(os.path.join(arguments.out, "supply.csv"), note,
              ["net", "layer", "edge", "x_um", "y_um", "width_um", "height_um"], table)
    written.append("supply.csv")

    title = f"{arguments.design} pin order"
    lines = [title, "=" * len(title), "",
             f"Generated by ``{arguments.target}`` from the final layout of ``{arguments.design}`` at commit "
             f"{arguments.commit}.", "",
             f"The die is {number(die[2] - die[0])} x {number(die[3] - die[1])} um with its origin at the south-west "
             f"corner. Signal pins give the centre of the pin along its edge (x on the north and south edges, y on "
             f"the west and east edges), its width along the edge and its depth into the die. Supply shapes give "
             f"their centre and size.", ""]
    lines += edge_summary(rows)
    lines.append(f"* supply: {len(supplies)} shapes of {' and '.join(sorted({row['net'] for row in supplies}))} on "
                 f"{' and '.join(sorted({row['layer'] for row in supplies}))}.")
    if pairs:
        lines += [""] + pairs
    lines += ["", "Tables: " + ", ".join(f"``{name}``" for name in written) + "."]
    wrapped = []
    for line in lines:
        indent = "  " if line.startswith("* ") else ""
        wrapped.extend(textwrap.wrap(line, 110, subsequent_indent=indent) or [""])
    with open(os.path.join(arguments.out, "README.rst"), "w") as stream:
        stream.write("\n".join(wrapped) + "\n")

    print("\n".join(line for line in lines[3:] if line))
    return 0


if __name__ == "__main__":
    sys.exit(main())
