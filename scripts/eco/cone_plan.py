#!/usr/bin/env python3
import argparse
import random
import re
import sys
from collections import defaultdict


# NETLIST
def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    pattern = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bhd][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=]")
    position = 0
    for match in pattern.finditer(text):
        gap = text[position:match.start()]
        if gap.strip():
            raise ValueError(f"netlist: cannot read {gap.strip()[:40]!r}")
        position = match.end()
        yield match.group(0)


class Netlist:
    """A flat structural netlist: ports, and instances with their pins by name."""

    def __init__(self, path):
        self.inputs = set()
        self.instances = {}
        self.widths = {}
        self.escaped = set()
        self.read(list(tokens(open(path).read())))

    def read(self, words):
        index = 0

        def expect(word):
            nonlocal index
            if words[index] != word:
                raise ValueError(f"netlist: expected {word!r}, found {words[index]!r}")
            index += 1

        def name(word):
            if word.startswith("\\"):
                self.escaped.add(word[1:])
                return word[1:]
            return word

        def reference():
            nonlocal index
            word = words[index]
            if word == "{":
                index += 1
                bits = []
                while words[index] != "}":
                    bits.extend(reference())
                    if words[index] == ",":
                        index += 1
                index += 1
                return bits
            if re.match(r"\d+'", word):
                raise ValueError(f"netlist: constant {word} on a pin, which the plan does not take")
            index += 1
            base = name(word)
            if index < len(words) and words[index] == "[":
                bit = words[index + 1]
                index += 3
                return [f"{base}[{bit}]"]
            if base in self.widths:
                high, low = self.widths[base]
                step = -1 if high >= low else 1
                return [f"{base}[{bit}]" for bit in range(high, low + step, step)]
            return [base]

        while words[index] != "module":
            index += 1
        index += 2
        expect("(")
        while words[index] != ")":
            index += 1
        index += 1
        expect(";")
        while words[index] != "endmodule":
            word = words[index]
            if word in ("input", "output", "wire"):
                index += 1
                width = None
                if words[index] == "[":
                    width = (int(words[index + 1]), int(words[index + 3]))
                    index += 5
                while words[index] != ";":
                    if words[index] != ",":
                        base = name(words[index])
                        bits = [base]
                        if width:
                            self.widths[base] = width
                            high, low = width
                            step = -1 if high >= low else 1
                            bits = [f"{base}[{bit}]" for bit in range(high, low + step, step)]
                        if word == "input":
                            self.inputs.update(bits)
                    index += 1
                index += 1
            elif word == "assign":
                raise ValueError("netlist: assign statements are not taken")
            elif word in ("reg", "supply0", "supply1"):
                raise ValueError(f"netlist: {word} declarations are not taken")
            else:
                master = word
                instance = name(words[index + 1])
                index += 2
                expect("(")
                pins = {}
                while words[index] != ")":
                    expect(".")
                    pin = words[index]
                    index += 1
                    expect("(")
                    if words[index] == ")":
                        bits = []
                    else:
                        bits = reference()
                    expect(")")
                    if len(bits) == 1:
                        pins[pin] = bits[0]
                    else:
                        width = len(bits)
                        for offset, bit in enumerate(bits):
                            pins[f"{pin}[{width - 1 - offset}]"] = bit
                    if words[index] == ",":
                        index += 1
                index += 1
                expect(";")
                self.instances[instance] = (master, pins)


# LIBRARY
def pin_directions(lef_files):
    directions = defaultdict(dict)
    for path in lef_files:
        master = pin = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
            elif master and pin and len(words) >= 2 and words[0] == "DIRECTION":
                directions[master][pin] = words[1]
    return directions


def is_output(directions, master, pin):
    base = re.sub(r"\[\d+\]$", "", pin)
    found = directions.get(master, {})
    direction = found.get(pin, found.get(base))
    if direction is None:
        raise ValueError(f"library: no direction for {master}/{pin}")
    return direction == "OUTPUT"


# LOGIC FUNCTIONS
# Output functions of the library's cells, as Python expressions over a dict of input values, in which every
# value is a word of simulated cycles. Cells with state have none: their outputs are leaves of the cones.
def liberty_functions(path):
    functions = defaultdict(dict)
    sequential = set()
    depth = 0
    cell = None
    cell_depth = pin = None
    for line in open(path):
        text = line.strip()
        match = re.match(r'cell\s*\(\s*"?([\w$]+)"?\s*\)', text)
        if match and depth == 1:
            cell, cell_depth = match.group(1), depth + 1
        match = re.match(r'pin\s*\(\s*"?([\w$\[\]]+)"?\s*\)', text)
        if cell and match and depth == cell_depth:
            pin = match.group(1)
        if cell and depth == cell_depth and re.match(r"(ff|latch|statetable)\s*\(", text):
            sequential.add(cell)
        match = re.match(r'function\s*:\s*"([^"]*)"', text)
        if cell and pin and match and depth == cell_depth + 1:
            functions[cell][pin] = match.group(1)
        depth += text.count("{") - text.count("}")
        if cell and depth < cell_depth:
            cell = pin = None
        elif pin and depth <= cell_depth:
            pin = None
    compiled = {}
    for cell, pins in functions.items():
        if cell in sequential:
            continue
        compiled[cell] = {pin: compile(python_expression(text), f"{cell}/{pin}", "eval") for pin, text in pins.items()}
    return compiled, sequential


def python_expression(text):
    words = re.findall(r"[A-Za-z_]\w*|[01]|[!*+^()']", text)
    position = 0

    def peek():
        return words[position] if position < len(words) else None

    def take():
        nonlocal position
        position += 1
        return words[position - 1]

    def factor():
        word = take()
        if word == "!":
            value = f"(MASK ^ {factor()})"
        elif word == "(":
            value = expression()
            if take() != ")":
                raise ValueError(f"library: cannot read {text}")
        elif word == "0":
            value = "0"
        elif word == "1":
            value = "MASK"
        else:
            value = f"v[{word!r}]"
        while peek() == "'":
            take()
            value = f"(MASK ^ {value})"
        return value

    def exclusive():
        value = factor()
        while peek() == "^":
            take()
            value = f"({value} ^ {factor()})"
        return value

    def product():
        value = exclusive()
        while peek() not in (None, "+", ")"):
            if peek() == "*":
                take()
            value = f"({value} & {exclusive()})"
        return value

    def expression():
        value = product()
        while peek() == "+":
            take()
            value = f"({value} | {product()})"
        return value

    result = expression()
    if position != len(words):
        raise ValueError(f"library: cannot read {text}")
    return result


# SIMULATION
# Every leaf (register output, block output, input port) gets the same random word in both netlists, drawn
# from its name. The word runs in blocks of cycles with different odds of a one: in half the blocks all leaves
# share the odds, in the others each leaf draws its own, so that wide compares also meet their rare outcome. A
# net of the patched netlist whose word equals that of a net of the routed top is a candidate for reuse; only
# the equivalence proof at the end of the ECO makes it sure. The draws are seeded with the ECO's name, so a plan
# is repeated exactly.
BLOCK = 256
BLOCKS = 64
WIDTH = BLOCK * BLOCKS
MASK = (1 << WIDTH) - 1


def biased_bits(draw, depth, ones):
    word = draw.getrandbits(BLOCK)
    for _ in range(depth - 1):
        other = draw.getrandbits(BLOCK)
        word = word | other if ones else word & other
    return word


def leaf_word(seed, name):
    draw = random.Random(seed + " " + name)
    word = 0
    for block in range(BLOCKS):
        if block % 2:
            depth, ones = draw.randint(1, 6), draw.random() < 0.5
        else:
            depth, ones = 1 + (block // 2) % 6, (block // 12) % 2 == 1
        word |= biased_bits(draw, depth, ones) << (block * BLOCK)
    return word


def simulate(netlist, functions, sequential, directions, seed):
    values = {}
    drivers = {}
    for instance, (master, pins) in netlist.instances.items():
        for pin, net in pins.items():
            if master in directions and is_output(directions, master, pin):
                drivers[net] = (instance, master, pin)
    for net in netlist.inputs:
        values[net] = leaf_word(seed, net)
    for net, (instance, master, pin) in drivers.items():
        if master in sequential or master not in functions:
            state = leaf_word(seed, instance + "/" + pin.replace("Q_N", "Q"))
            values[net] = MASK ^ state if pin == "Q_N" else state

    sys.setrecursionlimit(100000)

    def value(net):
        if net in values:
            return values[net]
        if net not in drivers:
            values[net] = leaf_word(seed, "undriven " + net)
            return values[net]
        instance, master, pin = drivers[net]
        pins = netlist.instances[instance][1]
        inputs = {name: value(other) for name, other in pins.items() if not is_output(directions, master, name)}
        values[net] = eval(functions[master][pin], {"MASK": MASK}, {"v": inputs})
        return values[net]

    for net in drivers:
        value(net)
    return values, drivers


# REGISTERS
def register_record(path):
    found = {}
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.rstrip("\n").split("\t")
        found[fields[0]] = fields[2]
    return found


def changed_registers(path):
    names = []
    for line in open(path):
        line = line.split("#")[0].strip()
        if not line:
            continue
        match = re.match(r"^(.*)\[(\d+):(\d+)\]$", line)
        if match:
            base, high, low = match.group(1), int(match.group(2)), int(match.group(3))
            names.extend(f"{base}[{bit}]" for bit in range(low, high + 1))
        else:
            names.append(line)
    return names


# Names in the database escape the brackets of escaped Verilog names; bits of ports and pins keep them.
def database_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def tcl_word(text):
    if "{" in text or "}" in text or text.endswith("\\"):
        raise ValueError(f"plan: name {text!r} cannot be braced")
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description="Plan the copy of changed registers' fan-in cones.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--registers", required=True, help="register record of the patched netlist")
    parser.add_argument("--start-registers", required=True, help="register record of the released netlist")
    parser.add_argument("--start-netlist", required=True, help="netlist of the routed top")
    parser.add_argument("--changed", required=True)
    parser.add_argument("--prefix", required=True, help="name of the ECO, which starts every new cell and net name")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    routed = Netlist(args.start_netlist)
    directions = pin_directions(args.lef)
    functions, sequential = liberty_functions(args.liberty)
    record = register_record(args.registers)
    start = register_record(args.start_registers)
    registers = set(record.values())

    drivers = {}
    for instance, (master, pins) in netlist.instances.items():
        for pin, net in pins.items():
            if is_output(directions, master, pin):
                if net in drivers:
                    raise ValueError(f"netlist: {net} has two drivers")
                drivers[net] = (instance, pin)

    changed = changed_registers(args.changed)
    missing = [name for name in changed if name not in record]
    if missing:
        sys.exit(f"plan: changed registers not in the register record: {' '.join(missing)}")
    started = set(start.values())
    new_flops = [record[name] for name in changed if record[name] not in started]
    kept_flops = [record[name] for name in changed if record[name] in started]

    # NETS TO REUSE
    # A net of the routed top whose simulated word equals that of a patched net can stand for it, the one
    # that a logic gate drives first, then a buffer, a delay cell, and last a port itself. Constant words are
    # left out, since many unrelated nets share them.
    words, _ = simulate(netlist, functions, sequential, directions, args.prefix)
    routed_words, routed_drivers = simulate(routed, functions, sequential, directions, args.prefix)

    def rank(net):
        if net not in routed_drivers:
            return 4
        master = routed_drivers[net][1]
        if master in sequential:
            return 5
        if re.match(r"sg13g2_buf_", master):
            return 1
        if re.match(r"sg13g2_dlygate", master):
            return 2
        return 0

    reusable = {}
    for net, word in routed_words.items():
        if word in (0, MASK) or rank(net) == 5:
            continue
        if word not in reusable or (rank(net), net) < (rank(reusable[word]), reusable[word]):
            reusable[word] = net

    # CONES
    # Back from each D pin to register outputs, macro outputs, input ports and nets of the routed top that
    # compute the same.
    cells = set()
    leaves = {}
    seen = set()
    pending = [netlist.instances[flop][1]["D"] for flop in new_flops + kept_flops]
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in netlist.inputs:
            leaves[net] = ("port", net)
            continue
        if net not in drivers:
            sys.exit(f"plan: {net} has no driver")
        instance, pin = drivers[net]
        master = netlist.instances[instance][0]
        if instance in new_flops:
            continue
        if instance in registers or not master.startswith("sg13g2_"):
            leaves[net] = ("pin", instance, pin)
            continue
        if words[net] in reusable:
            reused = reusable[words[net]]
            if reused in routed.inputs:
                leaves[net] = ("port", reused)
            else:
                leaves[net] = ("net", reused if reused not in routed.escaped else database_name(reused))
            continue
        cells.add(instance)
        for other, other_net in netlist.instances[instance][1].items():
            if not is_output(directions, master, other):
                pending.append(other_net)

    # NAMES
    names = {}
    for number, net in enumerate(sorted(seen), 1):
        names[net] = f"{args.prefix}_net_{number}"
    cell_names = {}
    for number, instance in enumerate(sorted(cells), 1):
        cell_names[instance] = f"{args.prefix}_cell_{number}"

    # RESETS
    # A new flop takes the reset net of a released register whose reset pin shares its net in the patched
    # netlist, preferably one of its own module.
    peers = {}
    for flop in new_flops:
        reset = netlist.instances[flop][1]["RESET_B"]
        module = flop.split(".")[0]
        sharing = [name for name, (master, pins) in netlist.instances.items()
                   if name in started and pins.get("RESET_B") == reset]
        own = [name for name in sharing if name.split(".")[0] == module]
        peers[flop] = sorted(own or sharing)
        if not peers[flop]:
            sys.exit(f"plan: no released register shares the reset of {flop}")

    # PLAN
    with open(args.out, "w") as plan:
        plan.write(f"# generated-by: scripts/eco/cone_plan.py from {args.netlist}\n")
        plan.write("set eco_flops {\n")
        for flop in sorted(new_flops):
            master, pins = netlist.instances[flop]
            connections = []
            for pin in ("D", "Q", "Q_N"):
                if pin in pins and pins[pin] in names:
                    connections += [pin, names[pins[pin]]]
            plan.write(f"    {{{tcl_word(database_name(flop))} {master} {{{' '.join(connections)}}} "
                       f"{{{' '.join(tcl_word(database_name(peer)) for peer in peers[flop])}}}}}\n")
        plan.write("}\n")
        plan.write("set eco_cells {\n")
        for instance in sorted(cells, key=lambda name: cell_names[name]):
            master, pins = netlist.instances[instance]
            connections = " ".join(f"{pin} {names[net]}" for pin, net in sorted(pins.items()))
            plan.write(f"    {{{cell_names[instance]} {master} {{{connections}}}}}\n")
        plan.write("}\n")
        plan.write("set eco_leaves {\n")
        for net, leaf in sorted(leaves.items(), key=lambda item: names[item[0]]):
            if leaf[0] == "port":
                plan.write(f"    {{{names[net]} port {tcl_word(leaf[1])}}}\n")
            elif leaf[0] == "net":
                plan.write(f"    {{{names[net]} net {tcl_word(leaf[1])}}}\n")
            else:
                plan.write(f"    {{{names[net]} pin {tcl_word(database_name(leaf[1]))} {tcl_word(leaf[2])}}}\n")
        plan.write("}\n")
        plan.write("set eco_roots {\n")
        for flop in sorted(kept_flops):
            plan.write(f"    {{{tcl_word(database_name(flop))} D {names[netlist.instances[flop][1]['D']]}}}\n")
        plan.write("}\n")

    kinds = defaultdict(int)
    for leaf in leaves.values():
        kinds[{"port": "ports", "net": "reused nets", "pin": "register and block pins"}[leaf[0]]] += 1
    print(f"plan: {len(new_flops)} new registers, {len(kept_flops)} registers with a new D cone, "
          f"{len(cells)} cone cells to add, {len(seen) - len(leaves)} new nets, {len(leaves)} leaves "
          f"({', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items()))})")


if __name__ == "__main__":
    main()
