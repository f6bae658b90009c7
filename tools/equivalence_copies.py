#!/usr/bin/env python3
import re
import sys


# REGISTER RECORD
# Source name to flip-flop instance, for register bits that synthesis kept with their own polarity.
def register_bits(path):
    bits = {}
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) < 5:
            sys.exit(f"copies: cannot read {line!r} in {path}")
        source, fate, instance, pin, polarity = fields[:5]
        bits[source] = (fate, instance, pin, polarity)
    return bits


def bits_of(bits, name):
    found = sorted((source for source in bits if source == name or re.fullmatch(re.escape(name) + r"\[\d+\]", source)),
                   key=lambda source: int(re.search(r"\[(\d+)\]$", source).group(1)) if source != name else 0)
    if not found:
        sys.exit(f"copies: the register record has no {name}")
    for source in found:
        fate, instance, pin, polarity = bits[source]
        if fate != "kept" or pin != "Q" or polarity != "same":
            sys.exit(f"copies: {source} is {fate} on {pin} with polarity {polarity}, not kept on Q as written")
    return found


# NETLIST
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")


def instances(text):
    found = {}
    for match in INSTANCE.finditer(text, text.index(");") + 2):
        if match.group(1) in ("module", "assign", "wire", "input", "output"):
            continue
        name = match.group(2)
        name = name[1:] if name.startswith("\\") else name
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(match.group(3))}
        found[name] = (match.group(1), pins, match)
    return found


def add_outputs(text, ports):
    head, rest = text.split(");", 1)
    declarations = "".join(f"\n  output {port};" for port, _ in ports)
    drivers = "".join(f"  assign {port} = {source} ;\n" for port, source in ports)
    position = rest.rindex("endmodule")
    rest = declarations + rest[:position] + drivers + rest[position:]
    return head + ", " + ", ".join(port for port, _ in ports) + ");" + rest


# GOLDEN REGISTERS
# The reference holds word cells. The next state of a bit is its data, or its own value where an enable is off.
def golden_next(text, name, number):
    match = re.fullmatch(r"(.*?)(?:\[(\d+)\])?", name)
    word, index = match.group(1), match.group(2)
    cell = re.compile(r"\\\$(dff|adff|dffe|adffe)\s+#\((.*?)\n\s*\)\s*\S+\s*\((.*?)\n\s*\);", re.S)
    for found in cell.finditer(text):
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\((.*?)\)(?=,\s*\.|\s*$)", found.group(3), re.S)}
        if pins.get("Q") != "\\" + word:
            continue
        width = int(re.search(r"\.WIDTH\(32'd(\d+)\)", found.group(2)).group(1))
        data = pins["D"]
        if "EN" in pins:
            polarity = re.search(r"\.EN_POLARITY\(1'h(\d)\)", found.group(2)).group(1)
            enable = pins["EN"] if polarity == "1" else f"~{pins['EN']} "
            data = f"{enable} ? {data} : {pins['Q']} "
        wire = f"copy_source_{number}"
        declaration = f"  wire [{width - 1}:0] {wire};\n  assign {wire} = {data} ;\n"
        return declaration, f"{wire}[{index or 0}]"
    sys.exit(f"copies: the golden reference has no register {word}")


def main():
    record, golden_path, candidate_path = sys.argv[1:4]
    pairs = [argument.split("=") for argument in sys.argv[4:]]
    bits = register_bits(record)
    golden = open(golden_path).read()
    candidate = open(candidate_path).read()
    cells = instances(candidate)

    golden_ports = []
    candidate_ports = []
    golden_wires = ""
    edits = []
    held = []
    count = 0
    for copy, original in pairs:
        originals = bits_of(bits, original)
        if len(originals) != 1:
            sys.exit(f"copies: {original} is a word, and a copy pairs with one register bit")
        source = cells[bits[originals[0]][1]]
        for bit in bits_of(bits, copy):
            master, pins, match = cells[bits[bit][1]]

            # Same cell, clock and reset as the original, so that only the data can differ
            if master != source[0]:
                sys.exit(f"copies: {bit} is a {master}, its original {originals[0]} a {source[0]}")
            for pin in sorted(set(pins) | set(source[1])):
                if pin in ("D", "Q", "Q_N"):
                    continue
                if pins.get(pin) != source[1].get(pin):
                    sys.exit(f"copies: {bit} has {pins.get(pin)} on {pin}, its original {originals[0]} "
                             f"{source[1].get(pin)}")

            # The copy's outputs become the original's, and its data an output that the proof compares with the
            # original's next state
            port = f"copy_next_{count}"
            declaration, next_state = golden_next(golden, originals[0], count)
            golden_wires += declaration
            golden_ports.append((port, next_state))
            candidate_ports.append((port, pins["D"]))
            edits.append((match.start(), match.end(), ""))
            for pin in ("Q", "Q_N"):
                if not pins.get(pin):
                    continue
                driver = source[1].get(pin)
                if not driver:
                    driver = f"~{source[1]['Q_N']} " if pin == "Q" else f"~{source[1]['Q']} "
                held.append(f"  assign {pins[pin]} = {driver} ;\n")
            print(f"copies: {bit} paired with {originals[0]}")
            count += 1

    for start, end, replacement in sorted(edits, reverse=True):
        candidate = candidate[:start] + replacement + candidate[end:]
    position = candidate.rindex("endmodule")
    candidate = candidate[:position] + "".join(held) + candidate[position:]
    open(candidate_path, "w").write(add_outputs(candidate, candidate_ports))
    position = golden.rindex("endmodule")
    golden = golden[:position] + golden_wires + golden[position:]
    open(golden_path, "w").write(add_outputs(golden, golden_ports))
    print(f"copies: {count} register copies paired")


main()
