import argparse
import csv
import os
import re
import sys


def spoil_text(source, target, pattern, replacement, count=1):
    with open(source) as stream:
        text = stream.read()
    spoiled, made = re.subn(pattern, replacement, text, count=count)
    if made == 0:
        sys.exit(f"faults: {pattern} matches nothing in {source}")
    with open(target, "w") as stream:
        stream.write(spoiled)


def chain_cut(arguments, folder):
    """One scan flop loses its scan input."""
    spoil_text(arguments.lane_netlist, os.path.join(folder, "lane.v"), r"\.SCD\([^()]*\)", ".SCD(1'b0)")


def enable_tied(arguments, folder):
    """One scan flop never sees the scan enable, which only the shift itself shows."""
    spoil_text(arguments.lane_netlist, os.path.join(folder, "lane.v"), r"\.SCE\([^()]*\)", ".SCE(1'b0)")


def port_undriven(source, target, port):
    spoil_text(source, target, r"\.(\w+)\(" + re.escape(port) + r"\)", r".\1()", count=0)


def lane_output_undriven(arguments, folder):
    """The lane's record valid output loses its driver."""
    port_undriven(arguments.lane_netlist, os.path.join(folder, "lane.v"), "rec_valid")


def top_output_undriven(arguments, folder):
    """The memory stream ready output loses its driver."""
    port_undriven(arguments.top_netlist, os.path.join(folder, "top.v"), "mem_ready")


def bits_swapped(arguments, folder):
    """Two pass-through outputs trade their drivers."""
    with open(arguments.top_netlist) as stream:
        text = stream.read()
    names = {"pass_out[5]": "pass_out[6]", "pass_out[6]": "pass_out[5]"}
    pattern = r"(?<![\w.\\$])(pass_out\[[56]\])"
    text, made = re.subn(pattern, lambda match: names[match.group(1)], text)
    if made < 2:
        sys.exit("faults: the top netlist does not name pass_out[5] and pass_out[6]")
    with open(os.path.join(folder, "top.v"), "w") as stream:
        stream.write(text)


def append_line(source, target, line):
    with open(source) as stream:
        text = stream.read()
    with open(target, "w") as stream:
        stream.write(text.rstrip("\n") + "\n" + line + "\n")


def tight_clock(arguments, folder):
    """A setup uncertainty that no path can meet."""
    append_line(arguments.top_sdc, os.path.join(folder, "top.sdc"), "set_clock_uncertainty -setup 5.0 [get_clocks clk]")


def slew_limit(arguments, folder):
    """A clock path slew limit that no tree can meet."""
    append_line(arguments.top_sdc, os.path.join(folder, "top.sdc"), "set_max_transition -clock_path 0.001 [all_clocks]")
    append_line(arguments.lane_sdc, os.path.join(folder, "lane.sdc"), "set_max_transition -clock_path 0.001 [all_clocks]")


def current_spike(arguments, folder):
    """The segment with the most current carries a thousand times more."""
    target = os.path.join(folder, "ir")
    os.makedirs(target, exist_ok=True)
    names = [name for name in sorted(os.listdir(arguments.currents)) if name.endswith(".current.csv")]
    if not names:
        sys.exit(f"faults: no current file in {arguments.currents}")
    for name in names:
        with open(os.path.join(arguments.currents, name)) as stream:
            rows = list(csv.reader(stream))
        if name == names[0]:
            largest = max(range(1, len(rows)), key=lambda index: abs(float(rows[index][6])))
            rows[largest][6] = f"{float(rows[largest][6]) * 1000:.6e}"
        with open(os.path.join(target, name), "w", newline="") as stream:
            csv.writer(stream).writerows(rows)


def strap_crowded(arguments, folder):
    """A copy of the widest TopMetal2 shape lies 3 um beside it."""
    import klayout.db as db
    layout = db.Layout()
    layout.read(arguments.gds)
    cell = layout.cell(arguments.gds_top)
    number, datatype = None, None
    with open(arguments.map) as stream:
        for line in stream:
            words = line.split()
            if len(words) == 4 and words[0] == "TopMetal2" and "NET" in words[1].split(","):
                number, datatype = int(words[2]), int(words[3])
    layer = layout.layer(number, datatype)
    region = db.Region(cell.begin_shapes_rec(layer))
    region.merge()
    widest = max(region.each(), key=lambda polygon: min(polygon.bbox().width(), polygon.bbox().height()))
    box = widest.bbox()
    gap = int(round(3.0 / layout.dbu))
    if box.width() > box.height():
        copy = box.moved(0, box.height() + gap)
    else:
        copy = box.moved(box.width() + gap, 0)
    cell.shapes(layer).insert(copy)
    layout.write(os.path.join(folder, "top.gds"))


def lane_moved(arguments, folder):
    """The north-east partition stands 20 um further east."""
    with open(arguments.top_def) as stream:
        text = stream.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    pattern = re.compile(r"(-\s+\S+\s+" + re.escape(arguments.block) + r"\s+\+\s+(?:FIXED|PLACED)\s+\(\s*)(\d+)(\s+)(\d+)")
    found = list(pattern.finditer(text))
    if len(found) < 2:
        sys.exit(f"faults: {arguments.top_def} places fewer than two {arguments.block}")
    corner = max(found, key=lambda match: (int(match.group(4)), int(match.group(2))))
    moved = f"{corner.group(1)}{int(corner.group(2)) + int(20 * units)}{corner.group(3)}{corner.group(4)}"
    with open(os.path.join(folder, "top.def"), "w") as stream:
        stream.write(text[:corner.start()] + moved + text[corner.end():])


CASES = {
    "chain_cut": chain_cut,
    "enable_tied": enable_tied,
    "lane_output_undriven": lane_output_undriven,
    "top_output_undriven": top_output_undriven,
    "bits_swapped": bits_swapped,
    "tight_clock": tight_clock,
    "slew_limit": slew_limit,
    "current_spike": current_spike,
    "strap_crowded": strap_crowded,
    "lane_moved": lane_moved,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case", choices=sorted(CASES))
    parser.add_argument("--folder", required=True)
    parser.add_argument("--lane-netlist")
    parser.add_argument("--top-netlist")
    parser.add_argument("--top-sdc")
    parser.add_argument("--lane-sdc")
    parser.add_argument("--currents")
    parser.add_argument("--gds")
    parser.add_argument("--gds-top")
    parser.add_argument("--map")
    parser.add_argument("--top-def")
    parser.add_argument("--block")
    arguments = parser.parse_args()
    os.makedirs(arguments.folder, exist_ok=True)
    CASES[arguments.case](arguments, arguments.folder)


if __name__ == "__main__":
    main()
