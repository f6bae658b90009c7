import argparse
import re
import subprocess
import sys

SPARE = re.compile(r"^spare_(\d+)_")


def read_settings(setup):
    """Group count, the cells of one group and the ties' fanout limit, from the level's flow settings."""
    script = (f"source {setup}\n"
              "puts $spare_groups\n"
              "puts [dict get $spare_group tie_fanout]\n"
              "puts [dict get $spare_group flop]\n"
              "puts \"[dict get $spare_group tie_low] [dict get $spare_group tie_lows]\"\n"
              "puts \"[dict get $spare_group tie_high] 1 [dict get $spare_group cells]\"\n")
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        raise ValueError(f"cannot read {setup}: {result.stderr.strip()}")
    lines = result.stdout.strip().splitlines()
    words = " ".join(lines[3:]).split()
    cells = {}
    for master, count in zip(words[0::2], words[1::2]):
        cells[master] = cells.get(master, 0) + int(count)
    return int(lines[0]), int(lines[1]), lines[2], cells


def read_lef_outputs(paths):
    """Output pins of every cell in the LEF files."""
    outputs = {}
    for path in paths:
        macro = pin = None
        with open(path) as stream:
            for line in stream:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    outputs.setdefault(macro, set())
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return outputs


def read_def(path):
    """Placed components and the pins of every net."""
    units, components, nets = 1000.0, {}, {}
    section, statement = None, ""
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and section is None:
                units = float(words[3])
            elif words[0] in ("COMPONENTS", "NETS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section:
                statement += " " + line.strip()
                if not statement.rstrip().endswith(";"):
                    continue
                if section == "COMPONENTS":
                    match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
                    if match:
                        name, master, x, y = match.groups()
                        components[name] = (master, float(x) / units, float(y) / units)
                else:
                    name = statement.split()[1]
                    head = statement.split("+")[0]
                    nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
                statement = ""
    return components, nets


def read_used(path):
    """{instance: (master, group, use)} from the ECO's table of used spares."""
    used = {}
    header = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split("\t")
            if header is None:
                header = fields
                if header != ["instance", "master", "group", "use"]:
                    raise ValueError(f"{path}:{number}: the header is not instance, master, group, use")
                continue
            if len(fields) != 4 or not fields[2].isdigit():
                raise ValueError(f"{path}:{number}: cannot read '{line}'")
            instance, master, group, use = fields
            words = use.split()
            if not (words in (["gate"], ["repeater"]) or len(words) == 2 and words[0] == "register"):
                raise ValueError(f"{path}:{number}: use '{use}' is not 'register NAME', 'gate' or 'repeater'")
            if instance in used:
                raise ValueError(f"{path}:{number}: {instance} is listed twice")
            used[instance] = (master, int(group), use)
    if header is None:
        raise ValueError(f"{path} has no header")
    return used


def used_faults(used, rows, flop):
    """Rows of the used table that the layout's spares do not bear out."""
    spares = {name: (master, group) for group, name, master, _, _, _ in rows}
    faults = []
    for instance, (master, group, use) in sorted(used.items()):
        if instance not in spares:
            faults.append(f"used spare {instance} is not a spare of the layout")
        elif spares[instance] != (master, group):
            faults.append(f"used spare {instance} is a {spares[instance][0]} of group {spares[instance][1]}, "
                          f"not a {master} of group {group}")
        elif use.startswith("register") != (master == flop):
            faults.append(f"used spare {instance} ({master}) cannot serve as {use.split()[0]}")
        elif use == "repeater" and not re.search(r"_(buf|inv)_\d+$", master):
            faults.append(f"used spare {instance} ({master}) is no buffer or inverter")
    return faults


def unescape(name):
    return name.replace("\\", "")


def clock_of(flop, components, nets, outputs, pin_net):
    """The clock port that reaches a flop's clock pin, back through the cells of the tree."""
    net = pin_net.get((flop, "CLK"))
    for _ in range(64):
        if net is None:
            return "unconnected"
        drivers = [(owner, pin) for owner, pin in nets[net]
                   if owner == "PIN" or pin in outputs.get(components.get(owner, ("",))[0], ())]
        if len(drivers) != 1:
            return "unconnected"
        owner, pin = drivers[0]
        if owner == "PIN":
            return unescape(pin)
        master = components[owner][0]
        inputs = [name for name in ("CLK", "A") if (owner, name) in pin_net]
        if not inputs:
            return f"{unescape(owner)} ({master})"
        net = pin_net[(owner, inputs[0])]
    raise ValueError(f"the clock of {flop} runs through more than 64 cells")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--setup", required=True)
    parser.add_argument("--used", help="the ECO's table of used spares, marked in a column of their own")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        groups, fanout, flop, cells = read_settings(arguments.setup)
        outputs = read_lef_outputs(arguments.lef)
        components, nets = read_def(arguments.layout)
        used = read_used(arguments.used) if arguments.used else None
    except (OSError, ValueError, IndexError) as error:
        sys.exit(f"spare table: {error}")
    pin_net = {(owner, pin): net for net, pins in nets.items() for owner, pin in pins}

    rows, faults, found = [], [], {}
    for name, (master, x, y) in components.items():
        match = SPARE.match(unescape(name))
        if not match:
            continue
        group = int(match.group(1))
        is_flop = master == flop
        found.setdefault(group, {})
        found[group][master] = found[group].get(master, 0) + 1
        clock = clock_of(name, components, nets, outputs, pin_net) if is_flop else "-"
        rows.append((group, unescape(name), master, clock, x, y))

    # Every group is whole in the final layout.
    expected = dict(cells)
    expected[flop] = expected.get(flop, 0) + 1
    for group in range(groups):
        have = found.get(group, {})
        for master, count in sorted(expected.items()):
            if have.get(master, 0) != count:
                faults.append(f"group {group} holds {have.get(master, 0)} {master}, not {count}")
        for master in sorted(set(have) - set(expected)):
            faults.append(f"group {group} holds a {master}")
    faults += [f"group {group} is beyond the {groups} groups" for group in sorted(set(found) - set(range(groups)))]
    faults += [f"{name} is clocked by {clock}" for _, name, master, clock, _, _ in rows
               if master == flop and (clock == "unconnected" or " " in clock)]

    # No tie drives more pins than the library's fanout limit.
    tie_nets = {}
    for (owner, _), net in pin_net.items():
        if "tie" in components.get(owner, ("",))[0] and SPARE.match(unescape(owner)):
            tie_nets.setdefault(unescape(owner), set()).add(net)
    for name, driven in sorted(tie_nets.items()):
        for net in sorted(driven):
            loads = len(nets[net]) - 1
            if loads > fanout:
                faults.append(f"{name} drives {loads} pins on {unescape(net)}, over the fanout limit of {fanout}")
    if used is not None:
        faults += used_faults(used, rows, flop)
    if faults:
        sys.exit(f"spare table: {len(faults)} faults in {arguments.layout}, such as {'; '.join(faults[:4])}")

    with open(arguments.out, "w") as stream:
        stream.write("instance\tmaster\tgroup\tclock\tx_um\ty_um" + ("\tuse" if used is not None else "") + "\n")
        for group, name, master, clock, x, y in sorted(rows):
            mark = "" if used is None else "\t" + (used[name][2] if name in used else "-")
            stream.write(f"{name}\t{master}\t{group}\t{clock}\t{x:.2f}\t{y:.2f}{mark}\n")
    flops = [row for row in rows if row[2] == flop]
    clocks = sorted({row[3] for row in flops})
    counts = ", ".join(f"{sum(row[3] == clock for row in flops)} on {clock}" for clock in clocks)
    marked = ""
    if used is not None:
        kinds = [use.split()[0] for _, _, use in used.values()]
        marked = ", used " + (", ".join(f"{kinds.count(kind)} as {kind}" for kind in ("register", "gate", "repeater")
                                        if kind in kinds) or "none")
    print(f"spare table: {groups} groups, {len(rows)} cells, flops {counts}{marked}")


if __name__ == "__main__":
    main()
