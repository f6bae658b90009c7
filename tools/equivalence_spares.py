#!/usr/bin/env python3
import re
import sys


# SPARE TABLE
def used_spares(path):
    rows = []
    header = None
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if header is None:
            if fields != ["instance", "master", "group", "use"]:
                sys.exit(f"spares: {path}:{number}: the header must be instance, master, group and use, "
                         "tab-separated")
            header = fields
            continue
        if len(fields) != 4 or not all(field.strip() for field in fields):
            sys.exit(f"spares: {path}:{number}: cannot read {line!r}")
        instance, use = fields[0], fields[3]
        words = use.split()
        if not (words in (["gate"], ["repeater"]) or (len(words) == 2 and words[0] == "register")):
            sys.exit(f"spares: {path}:{number}: use {use!r} is none of 'register NAME', 'gate' and 'repeater'")
        rows.append((instance, words[1] if words[0] == "register" else None))
    if header is None:
        sys.exit(f"spares: {path}: no header")
    return rows


# LIBRARIES
# Pin directions of every cell, and which cells hold state or are blocks.
def library_cells(paths):
    directions = {}
    sequential = set()
    blocks = set()
    for path in paths:
        depth = 0
        cell = cell_depth = pin = None
        for line in open(path):
            text = line.strip()
            match = re.match(r'cell\s*\(\s*"?([^"\s)]+)"?\s*\)', text)
            if match:
                cell, cell_depth = match.group(1), depth + 1
                directions.setdefault(cell, {})
            match = re.match(r'(pin|bus)\s*\(\s*"?([^"\s)]+)"?\s*\)', text)
            if cell and match:
                pin = match.group(2)
            match = re.match(r'direction\s*:\s*"?(\w+)', text)
            if cell and pin and match:
                directions[cell][pin] = match.group(1)
            if cell and re.match(r"(ff|latch|statetable)\s*\(", text):
                sequential.add(cell)
            if cell and re.match(r"is_macro_cell\s*:\s*true", text):
                blocks.add(cell)
            depth += text.count("{") - text.count("}")
            if cell and depth < cell_depth:
                cell = pin = None
    return directions, sequential, blocks


# NETLISTS
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")


def plain(name):
    return name[1:] if name.startswith("\\") else name


def instances(text):
    body_start = text.index(");") + 2
    found = {}
    for match in INSTANCE.finditer(text, body_start):
        if match.group(1) in ("module", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(match.group(3))}
        found[plain(match.group(2))] = (match.group(1), pins, match)
    return found


def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else "\\" + name + " "


def main():
    table, golden_path, candidate_path = sys.argv[1:4]
    directions, sequential, blocks = library_cells(sys.argv[4:])
    rows = used_spares(table)
    golden = instances(open(golden_path).read())
    text = open(candidate_path).read()
    candidate = instances(text)
    outputs = set(re.findall(r"^\s*output\s+(?:\[[^\]]+\]\s*)?(\S+)\s*;", text, re.M))

    def is_output(master, pin):
        pins = directions.get(master)
        if pins is None:
            sys.exit(f"spares: no library cell {master}")
        direction = pins.get(pin, pins.get(re.sub(r"\[\d+\]$", "", pin)))
        if direction is None:
            sys.exit(f"spares: no direction for {master}/{pin}")
        return direction == "output"

    spare_flops = {name for name, (master, pins, match) in candidate.items()
                   if re.match(r"spare_\d+_", name) and master in sequential}

    # PAIRS
    renamed = {}
    for instance, register in rows:
        if instance not in candidate:
            sys.exit(f"spares: the table names {instance}, which the candidate lacks")
        if (instance in spare_flops) != (register is not None):
            sys.exit(f"spares: {instance} is used as {'a register' if register else 'a gate'}, "
                     f"but is {'a spare flop' if instance in spare_flops else 'no spare flop'}")
        if register is None:
            continue
        if register not in golden:
            sys.exit(f"spares: {instance} stands for {register}, which the golden netlist lacks")
        if register in candidate or register in renamed.values():
            sys.exit(f"spares: {instance} stands for {register}, which the candidate already holds")
        renamed[instance] = register

    # UNUSED SPARE FLOPS
    # Each must reach only scan data inputs, through any logic, since scan is held off in the proof.
    unused = sorted(spare_flops - set(renamed))
    loads = {}
    for name, (master, pins, match) in candidate.items():
        for pin, net in pins.items():
            if net and not is_output(master, pin):
                loads.setdefault(net, []).append((name, pin))
    for flop in unused:
        master, pins, match = candidate[flop]
        pending = [net for pin, net in pins.items() if net and is_output(master, pin)]
        seen = set(pending)
        while pending:
            net = pending.pop()
            if re.sub(r"\[\d+\]$", "", net) in outputs:
                sys.exit(f"spares: unused spare flop {flop} reaches the output {net}")
            for name, pin in loads.get(net, []):
                load_master, load_pins = candidate[name][0], candidate[name][1]
                if pin == "SCD" and load_master in sequential:
                    continue
                if load_master in sequential or load_master in blocks:
                    sys.exit(f"spares: unused spare flop {flop} reaches {name}/{pin}, which is no scan data input")
                for out_pin, out_net in load_pins.items():
                    if out_net and is_output(load_master, out_pin) and out_net not in seen:
                        seen.add(out_net)
                        pending.append(out_net)

    # EDIT
    # Statements are replaced from the end of the file, so that earlier offsets stay valid. The outputs of an unused
    # spare flop that scan still loads are held at its settled value, because the checker refuses a compared net
    # that nothing drives.
    edits = []
    for instance, register in renamed.items():
        master, pins, match = candidate[instance]
        edits.append((match.start(2), match.end(2), verilog_name(register)))
    held = []
    for flop in unused:
        master, pins, match = candidate[flop]
        edits.append((match.start(), match.end(), ""))
        for pin, net in pins.items():
            if net and is_output(master, pin) and net in loads:
                held.append(f" assign {net} = 1'b{'1' if pin.endswith('_N') else '0'};\n")
    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    position = text.rindex("endmodule")
    text = text[:position] + "".join(held) + text[position:]
    open(candidate_path, "w").write(text)
    pairs = "".join(f"{instance} paired as {register}, " for instance, register in renamed.items())
    print(f"spares: {pairs}{len(unused)} unused spare flops taken out")


main()
