import argparse
import bisect
import re
import sys
from collections import defaultdict

# Cells that a clock trunk may drive. A clock net that reaches any other cell, a flop or an SRAM, is a leaf.
TRUNK_LOADS = re.compile(r"^(sg13g2_buf_|sg13g2_inv_|sg13g2_slgcp_|dse_lane$)")


def read_def(path):
    """Units, die, tracks, rules, components and nets of a routed DEF."""
    design = {"units": 1000, "tracks": {}, "rules": {}, "masters": {}, "places": {}, "nets": {}}
    section = None
    text = open(path).read()
    design["units"] = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    design["die"] = tuple(int(value) for value in die.groups())
    for match in re.finditer(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+) ;", text, re.M):
        axis, start, count, step, layer = match.groups()
        # Tracks at fixed y carry horizontal wires.
        direction = "H" if axis == "Y" else "V"
        design["tracks"].setdefault(layer, {})[direction] = (int(start), int(count), int(step))
    rules = re.search(r"^NONDEFAULTRULES \d+ ;(.*?)^END NONDEFAULTRULES", text, re.M | re.S)
    if rules:
        for match in re.finditer(r"\+ LAYER (\S+) WIDTH (\d+) SPACING (\d+)", rules.group(1)):
            design["rules"][match.group(1)] = (int(match.group(2)), int(match.group(3)))
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for statement in components.split(";"):
        match = re.match(r"\s*- (\S+) (\S+)", statement)
        if match:
            design["masters"][match.group(1)] = match.group(2)
            place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            if place:
                design["places"][match.group(1)] = (int(place.group(1)), int(place.group(2)), place.group(3))
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    for statement in nets.split(";\n"):
        match = re.match(r"\s*- (\S+)", statement)
        if not match:
            continue
        net = {
            "pins": re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0]),
            "clock": "+ USE CLOCK" in statement,
            "rule": (re.search(r"\+ NONDEFAULTRULE (\S+)", statement) or [None, None])[1],
            "wires": wire_segments(statement),
        }
        design["nets"][match.group(1).replace("\\", "")] = net
    return design


def wire_segments(statement):
    """(layer, taper, x1, y1, x2, y2) for each straight piece of a net's routing."""
    segments = []
    routing = re.split(r"\+ (?:ROUTED|FIXED|COVER) ", statement, maxsplit=1)
    if len(routing) < 2:
        return segments
    routing = routing[1].split("+ ")[0]
    for part in re.split(r"\bNEW ", routing):
        tokens = part.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens:
            continue
        layer = tokens[0]
        taper = "TAPER" in tokens or "TAPERRULE" in tokens
        points = []
        index = 1
        while index < len(tokens):
            if tokens[index] == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                if len(values) >= 2 and "RECT" not in tokens[max(0, index - 1):index]:
                    last = points[-1] if points else (None, None)
                    x = last[0] if values[0] == "*" else int(values[0])
                    y = last[1] if values[1] == "*" else int(values[1])
                    points.append((x, y))
                index = close + 1
            elif tokens[index] == "RECT":
                break
            else:
                index += 1
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            if (x1, y1) != (x2, y2):
                segments.append((layer, taper, x1, y1, x2, y2))
    return segments


def is_trunk(net, masters):
    loads = [masters.get(instance, "") for instance, _ in net["pins"] if instance != "PIN"]
    return bool(loads) and all(TRUNK_LOADS.match(master) for master in loads)


def read_spef_caps(path):
    """Total capacitance of each net in pF."""
    caps, names, scale = {}, {}, 1.0
    with open(path) as stream:
        for line in stream:
            if line.startswith("*C_UNIT"):
                words = line.split()
                scale = float(words[1]) * {"PF": 1.0, "FF": 1e-3}[words[2].upper()]
            elif line.startswith("*NAME_MAP"):
                continue
            elif line.startswith("*") and len(line.split()) == 2 and line.split()[0][1:].isdigit():
                key, name = line.split()
                names[key] = name.replace("\\", "")
            elif line.startswith("*D_NET"):
                words = line.split()
                caps[names.get(words[1], words[1].replace("\\", ""))] = float(words[2]) * scale
    return caps


def oriented(segment):
    layer, taper, x1, y1, x2, y2 = segment
    if y1 == y2:
        return layer, "H", y1, min(x1, x2), max(x1, x2)
    if x1 == x2:
        return layer, "V", x1, min(y1, y2), max(y1, y2)
    return None


def spacing_faults(design, trunk_names):
    """Length of trunk wire whose neighbour on the same layer stands closer than the rule's spacing."""
    lines = defaultdict(list)
    for name, net in design["nets"].items():
        for segment in net["wires"]:
            shape = oriented(segment)
            if shape:
                layer, direction, centre, low, high = shape
                lines[(layer, direction)].append((centre, low, high, name))
    index = {}
    for key, items in lines.items():
        items.sort()
        index[key] = (items, [item[0] for item in items])
    faults = defaultdict(float)
    checked = defaultdict(float)
    for name in trunk_names:
        for segment in design["nets"][name]["wires"]:
            shape = oriented(segment)
            if not shape or segment[1] or segment[0] not in design["rules"]:
                continue
            layer, direction, centre, low, high = shape
            width, spacing = design["rules"][layer]
            checked[layer] += (high - low) / design["units"]
            items, centres = index[(layer, direction)]
            reach = width + spacing
            start = bisect.bisect_left(centres, centre - reach)
            stop = bisect.bisect_right(centres, centre + reach)
            for other_centre, other_low, other_high, other in items[start:stop]:
                if other == name or other_centre == centre:
                    continue
                if abs(other_centre - centre) - width < spacing:
                    overlap = min(high, other_high) - max(low, other_low)
                    if overlap > 0:
                        faults[layer] += overlap / design["units"]
    return checked, faults


def lane_boxes(design, lane_master, lane_size):
    boxes = []
    for instance, master in design["masters"].items():
        if master == lane_master and instance in design["places"]:
            x, y, _ = design["places"][instance]
            boxes.append((x, y, x + lane_size[0], y + lane_size[1]))
    return boxes


def lost_tracks(width, spacing, pitch):
    """Tracks beside a wire that the rule closes: one whose edge would stand within twice the spacing but not
    within the plain spacing, on both sides."""
    plain = spacing // 2
    return 2 * sum(1 for k in range(1, 20) if plain <= k * pitch - width < spacing)


def crossings(design, trunk_names, direction, cut, band):
    """Trunk wires of the given direction that cross the cut line inside the band, by layer."""
    found = defaultdict(int)
    for name in trunk_names:
        for segment in design["nets"][name]["wires"]:
            shape = oriented(segment)
            if not shape or shape[1] != direction:
                continue
            layer, _, centre, low, high = shape
            if band[0] <= centre <= band[1] and low <= cut <= high:
                found[layer] += 1
    return found


def band_tracks(design, layer, direction, band):
    start, count, step = design["tracks"][layer][direction]
    return sum(1 for k in range(count) if band[0] <= start + k * step <= band[1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--lane-lef")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = read_def(args.def_file)
    caps = read_spef_caps(args.spef)
    units = design["units"]
    clocks = {name: net for name, net in design["nets"].items() if net["clock"]}
    if not clocks:
        sys.exit("trunk wires: no net of USE CLOCK in " + args.def_file)
    trunks = sorted(name for name, net in clocks.items() if is_trunk(net, design["masters"]))
    ruled = sorted(name for name, net in clocks.items() if net["rule"])
    missing = [name for name in list(clocks) if name not in caps]
    if missing:
        sys.exit("trunk wires: %d clock nets have no parasitics, such as %s" % (len(missing), missing[:3]))

    lines = []
    lines.append("clock_nets %d" % len(clocks))
    lines.append("trunk_nets %d" % len(trunks))
    lines.append("nets_with_rule %d" % len(ruled))
    lines.append("trunk_nets_without_rule %d" % len(set(trunks) - set(ruled)))
    lines.append("rule_nets_not_trunks %d" % len(set(ruled) - set(trunks)))
    lines.append("trunk_cap_pf %.3f" % sum(caps[name] for name in trunks))
    lines.append("leaf_cap_pf %.3f" % sum(caps[name] for name in clocks if name not in trunks))
    lines.append("clock_cap_pf %.3f" % sum(caps[name] for name in clocks))

    lengths = defaultdict(float)
    tapers = defaultdict(float)
    for name in trunks:
        for layer, taper, x1, y1, x2, y2 in design["nets"][name]["wires"]:
            length = (abs(x2 - x1) + abs(y2 - y1)) / units
            (tapers if taper else lengths)[layer] += length
    for layer in sorted(set(lengths) | set(tapers)):
        lines.append("trunk_wire_um %s %.1f taper_um %.1f" % (layer, lengths[layer], tapers[layer]))

    if design["rules"]:
        checked, faults = spacing_faults(design, trunks)
        for layer in sorted(checked):
            lines.append("rule_spacing %s checked_um %.1f closer_um %.1f" % (layer, checked[layer], faults[layer]))

    if args.lane_lef:
        size = re.search(r"SIZE ([0-9.]+) BY ([0-9.]+) ;", open(args.lane_lef).read())
        lane_size = (round(float(size.group(1)) * units), round(float(size.group(2)) * units))
        boxes = lane_boxes(design, "dse_lane", lane_size)
        middle_y = (design["die"][1] + design["die"][3]) / 2
        middle_x = (design["die"][0] + design["die"][2]) / 2
        spine = (max(box[3] for box in boxes if box[3] <= middle_y), min(box[1] for box in boxes if box[1] >= middle_y))
        channel = (max(box[2] for box in boxes if box[2] <= middle_x), min(box[0] for box in boxes if box[0] >= middle_x))
        lines.append("spine_um %.1f %.1f" % (spine[0] / units, spine[1] / units))
        lines.append("channel_um %.1f %.1f" % (channel[0] / units, channel[1] / units))
        width = design["die"][2] - design["die"][0]
        height = design["die"][3] - design["die"][1]
        cuts = [("spine", "H", design["die"][0] + width * share, spine) for share in (0.125, 0.375, 0.5, 0.625, 0.875)]
        cuts += [("channel", "V", design["die"][1] + height * share, channel) for share in (0.25, 0.75)]
        for place, direction, cut, band in cuts:
            found = crossings(design, trunks, direction, cut, band)
            for layer, tracks in sorted(design["tracks"].items()):
                if direction not in tracks or layer not in design["rules"]:
                    continue
                rule_width, rule_spacing = design["rules"][layer]
                per_wire = lost_tracks(rule_width, rule_spacing, tracks[direction][2])
                lines.append("cut %s at_um %.1f %s trunks %d tracks_lost %d of %d" % (
                    place, cut / units, layer, found[layer], found[layer] * per_wire,
                    band_tracks(design, layer, direction, band)))

    with open(args.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
