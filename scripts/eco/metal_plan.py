#!/usr/bin/env python3
import argparse
import itertools
import random
import re
import subprocess
import sys
from collections import defaultdict

import z3

from cone_plan import (BLOCK, Netlist, changed_registers, database_name, is_output, leaf_word, liberty_functions,
                       pin_directions, python_expression, register_record, tcl_word)


# LOGIC OF ONE NETLIST
# Drivers and loads by net, and each net's value as a word of simulated cycles or as a formula over the leaves. A
# leaf is an input port, by its name, or an output of a register, block or macro, as INSTANCE/PIN with Q_N taken
# as the complement of Q. Both netlists name their registers alike, so a leaf means the same in both.
class Logic:
    def __init__(self, netlist, directions, functions, sequential):
        self.netlist = netlist
        self.directions = directions
        self.functions = functions
        self.sequential = sequential
        self.drivers = {}
        self.loads = defaultdict(list)
        for instance, (master, pins) in netlist.instances.items():
            for pin, net in pins.items():
                if is_output(directions, master, pin):
                    self.drivers[net] = (instance, master, pin)
                else:
                    self.loads[net].append((instance, master, pin))

    def master(self, instance):
        return self.netlist.instances[instance][0]

    def pins(self, instance):
        return self.netlist.instances[instance][1]

    def is_gate(self, master):
        return master in self.functions and master not in self.sequential

    def leaf(self, net):
        """The leaf name of a net and whether it is the leaf's complement, or None for a gate's output."""
        if net in self.netlist.inputs:
            return net, False
        if net not in self.drivers:
            return "undriven " + net, False
        instance, master, pin = self.drivers[net]
        if self.is_gate(master):
            return None
        return instance + "/" + pin.replace("Q_N", "Q"), pin == "Q_N"

    def inputs_of(self, instance):
        master = self.master(instance)
        return {pin: net for pin, net in self.pins(instance).items() if not is_output(self.directions, master, pin)}

    def cone(self, nets, with_leaves=False):
        """Gate outputs in the fan-in of the given nets, back to leaves, and with_leaves those leaves too."""
        found = set()
        pending = list(nets)
        while pending:
            net = pending.pop()
            if net in found:
                continue
            if self.leaf(net) is not None:
                if with_leaves:
                    found.add(net)
                continue
            found.add(net)
            pending.extend(self.inputs_of(self.drivers[net][0]).values())
        return found


# SIMULATION
# Every leaf gets the word of the functional ECO's plan, drawn from its name, and after it one bit for each
# pattern that the solver found: the pattern's value where it sets the leaf, a drawn bit elsewhere.
class Words:
    def __init__(self, seed, patterns):
        self.seed = seed
        self.patterns = patterns
        self.width = 64 * BLOCK + len(patterns)
        self.mask = (1 << self.width) - 1
        self.leaves = {}

    def leaf(self, name):
        if name not in self.leaves:
            word = leaf_word(self.seed, name)
            draw = random.Random(self.seed + " patterns " + name)
            for number, pattern in enumerate(self.patterns):
                bit = pattern[name] if name in pattern else draw.getrandbits(1)
                word |= bit << (64 * BLOCK + number)
            self.leaves[name] = word
        return self.leaves[name]


def evaluate(logic, words, net, values):
    """The word of a net, with the words found so far in values."""
    stack = [net]
    while stack:
        current = stack[-1]
        if current in values:
            stack.pop()
            continue
        leaf = logic.leaf(current)
        if leaf is not None:
            name, complement = leaf
            values[current] = words.leaf(name) ^ (words.mask if complement else 0)
            stack.pop()
            continue
        instance, master, pin = logic.drivers[current]
        inputs = logic.inputs_of(instance)
        missing = [other for other in inputs.values() if other not in values]
        if missing:
            stack.extend(missing)
            continue
        code = logic.functions[master][pin]
        values[current] = eval(code, {"MASK": words.mask}, {"v": {name: values[other] for name, other in inputs.items()}})
        stack.pop()
    return values[net]


# FORMULAS
# The same functions as one-bit vectors for the solver, which finds the rare input patterns that random words
# miss, such as a read of one register address in the decode cycle, and proves each rectification.
ONE = z3.BitVecVal(1, 1)


def formula(logic, net, terms):
    stack = [net]
    while stack:
        current = stack[-1]
        if current in terms:
            stack.pop()
            continue
        leaf = logic.leaf(current)
        if leaf is not None:
            name, complement = leaf
            variable = z3.BitVec(name, 1)
            terms[current] = ~variable if complement else variable
            stack.pop()
            continue
        instance, master, pin = logic.drivers[current]
        inputs = logic.inputs_of(instance)
        missing = [other for other in inputs.values() if other not in terms]
        if missing:
            stack.extend(missing)
            continue
        value = eval(logic.functions[master][pin], {"MASK": ONE}, {"v": {name: terms[other] for name, other in inputs.items()}})
        terms[current] = value if isinstance(value, z3.BitVecRef) else z3.BitVecVal(value & 1, 1)
        stack.pop()
    return terms[net]


def find_patterns(condition, count, seed):
    """Up to count leaf assignments that make a condition 1, each differing from the others."""
    solver = z3.Solver()
    solver.set("random_seed", seed)
    solver.add(condition == ONE)
    found = []
    while len(found) < count and solver.check() == z3.sat:
        model = solver.model()
        pattern = {declaration.name(): model[declaration].as_long() for declaration in model.decls()}
        found.append(pattern)
        solver.add(z3.Or([z3.BitVec(name, 1) != value for name, value in pattern.items()]))
    return found


def proved(claim):
    solver = z3.Solver()
    solver.set("timeout", 60000)
    solver.add(z3.Not(claim))
    result = solver.check()
    if result == z3.unknown:
        raise RuntimeError("plan: the solver gave no answer within its time")
    return result == z3.unsat


# HOLD BUFFERS
# An input port whose net reaches released registers through hold buffers must be tapped after them, since a
# spare flop on the same clock tree needs the same delay. Returns the tap net of each such port, the end of its
# longest chain of hold buffers, and the nets that see the port ahead of that chain, which the plan never reuses.
def hold_taps(routed, hold_prefix):
    taps = {}
    early = set()
    for port in routed.netlist.inputs:
        start = port
        for instance, master, pin in routed.loads.get(port, []):
            if master.startswith("sg13g2_buf_") and not instance.startswith(hold_prefix):
                start = routed.pins(instance)["X"]
        chain = [start]
        depth = {start: 0}
        pending = [start]
        while pending:
            net = pending.pop()
            for instance, master, pin in routed.loads.get(net, []):
                if instance.startswith(hold_prefix):
                    output = routed.pins(instance)["X"]
                    depth[output] = depth[net] + 1
                    chain.append(output)
                    pending.append(output)
        if len(chain) == 1:
            continue
        taps[port] = max(chain, key=lambda net: (depth[net], net))
        ahead = [port, start]
        seen = set()
        while ahead:
            net = ahead.pop()
            if net in seen:
                continue
            seen.add(net)
            early.add(net)
            for instance, master, pin in routed.loads.get(net, []):
                if instance.startswith(hold_prefix) or not routed.is_gate(master):
                    continue
                ahead.extend(other for name, other in routed.pins(instance).items()
                             if is_output(routed.directions, master, name))
    return taps, early


# VERILOG OF A LIBERTY FUNCTION
def verilog_expression(text, names):
    words = re.findall(r"[A-Za-z_]\w*|[01]|[!*+^()']|\s+", text)
    out = []
    previous = None
    for word in words:
        if word.isspace():
            continue
        if re.match(r"[A-Za-z_(!]", word) and previous is not None and re.match(r"[\w)']", previous) \
                and previous not in ("*", "+", "^", "!", "("):
            out.append("&")
        if word == "!":
            out.append("~")
        elif word == "*":
            out.append("&")
        elif word == "+":
            out.append("|")
        elif word == "'":
            out[-1] = f"~({out[-1]})"
        elif word in ("0", "1"):
            out.append(f"1'b{word}")
        elif re.match(r"[A-Za-z_]", word):
            out.append(names[word])
        else:
            out.append(word)
        previous = word
    return " ".join(out)


def liberty_texts(path):
    texts = defaultdict(dict)
    cell = pin = None
    depth = 0
    cell_depth = None
    for line in open(path):
        text = line.strip()
        match = re.match(r'cell\s*\(\s*"?([\w$]+)"?\s*\)', text)
        if match and depth == 1:
            cell, cell_depth = match.group(1), depth + 1
        match = re.match(r'pin\s*\(\s*"?([\w$\[\]]+)"?\s*\)', text)
        if cell and match and depth == cell_depth:
            pin = match.group(1)
        match = re.match(r'function\s*:\s*"([^"]*)"', text)
        if cell and pin and match and depth == cell_depth + 1:
            texts[cell][pin] = match.group(1)
        depth += text.count("{") - text.count("}")
        if cell and depth < cell_depth:
            cell = pin = None
        elif pin and depth <= cell_depth:
            pin = None
    return texts


def liberty_subset(path, masters, out):
    """A copy of a Liberty file with only the given cells, for synthesis onto the spare masters."""
    text = open(path).read()
    starts = list(re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text))
    if not starts:
        raise ValueError(f"library: no cell in {path}")
    parts = [text[:starts[0].start()]]
    found = set()
    for match in starts:
        depth = 0
        position = match.end() - 1
        while True:
            if text[position] == "{":
                depth += 1
            elif text[position] == "}":
                depth -= 1
                if depth == 0:
                    break
            position += 1
        if match.group(1) in masters:
            parts.append(text[match.start():position + 1])
            found.add(match.group(1))
    missing = set(masters) - found
    if missing:
        raise ValueError(f"library: no cell {' '.join(sorted(missing))} in {path}")
    parts.append("\n}\n")
    with open(out, "w") as stream:
        stream.write("".join(parts))


def main():
    parser = argparse.ArgumentParser(description="Plan a metal-only change on the spare cells of a routed level.")
    parser.add_argument("--netlist", required=True, help="synthesized netlist of the patched copy")
    parser.add_argument("--registers", required=True, help="register record of the patched netlist")
    parser.add_argument("--start-registers", required=True, help="register record of the released netlist")
    parser.add_argument("--start-netlist", required=True, help="netlist of the routed level")
    parser.add_argument("--changed", required=True)
    parser.add_argument("--prefix", required=True, help="name of the ECO, which starts every new net name")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--spare-table", required=True, help="spare-cell table of the routed level")
    parser.add_argument("--hold-prefix", default="hold", help="name start of the routed level's hold buffers")
    parser.add_argument("--map", required=True, help="command that maps a Verilog module onto a library: "
                        "called with TOP LIBERTY INPUT OUTPUT")
    parser.add_argument("--work", required=True, help="folder for the mapped patch")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    spare_masters = set()
    with open(args.spare_table) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:4] != ["instance", "master", "group", "clock"]:
            sys.exit(f"plan: {args.spare_table} does not start with the columns instance, master, group and clock")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[3] == "-" and "tie" not in fields[1]:
                spare_masters.add(fields[1])
    if not spare_masters:
        sys.exit(f"plan: no spare gate in {args.spare_table}")
    directions = pin_directions(args.lef)
    functions, sequential = liberty_functions(args.liberty)
    patched = Logic(Netlist(args.netlist), directions, functions, sequential)
    routed = Logic(Netlist(args.start_netlist), directions, functions, sequential)
    record = register_record(args.registers)
    started = set(register_record(args.start_registers).values())

    changed = changed_registers(args.changed)
    missing = [name for name in changed if name not in record]
    if missing:
        sys.exit(f"plan: changed registers not in the register record: {' '.join(missing)}")
    new_flops = sorted(record[name] for name in changed if record[name] not in started)
    kept_flops = sorted(record[name] for name in changed if record[name] in started)
    for flop in kept_flops:
        if flop not in routed.netlist.instances:
            sys.exit(f"plan: register {flop} is not in the routed netlist")

    taps, early = hold_taps(routed, args.hold_prefix)

    # RARE PATTERNS
    # The solver gives patterns in which each changed register's next state differs from the released one, and
    # patterns that turn each net of the new registers' cones that random words leave constant.
    patched_terms = {}
    routed_terms = {}
    patterns = []
    differences = {}
    for number, flop in enumerate(kept_flops):
        new = formula(patched, patched.pins(flop)["D"], patched_terms)
        old = formula(routed, routed.pins(flop)["D"], routed_terms)
        differences[flop] = (new, old)
        found = find_patterns(new ^ old, 24, number + 1)
        if not found:
            print(f"plan: {flop} keeps its next state, so it needs no change")
        patterns.extend(found)
    first = Words(args.prefix, patterns)
    values = {}
    flop_cones = patched.cone(patched.pins(flop)["D"] for flop in new_flops)
    for net in sorted(flop_cones):
        word = evaluate(patched, first, net, values)
        if word in (0, first.mask):
            condition = formula(patched, net, patched_terms)
            patterns.extend(find_patterns(condition if word == 0 else ~condition, 2, len(patterns) + 1))
    words = Words(args.prefix, patterns)
    patched_values = {}
    routed_values = {}
    print(f"plan: {len(patterns)} patterns from the solver beside {64 * BLOCK} random cycles")

    # NETS TO REUSE
    # A routed net whose word equals a patched net's can stand for it: one that a logic gate drives first, then a
    # buffer or delay cell. Constant words and nets that see a hold-buffered port ahead of its buffers are left out.
    # A leaf lists the other routed nets of the same word too, so that the edit can take the one nearest its use.
    def rank(net):
        if net not in routed.drivers:
            return 3
        master = routed.drivers[net][1]
        if re.match(r"sg13g2_(buf_|dlygate)", master):
            return 1
        return 0 if routed.is_gate(master) else 2

    reusable = {}
    equals = defaultdict(list)
    for net in routed.drivers:
        if net in early or rank(net) == 2:
            continue
        word = evaluate(routed, words, net, routed_values)
        if word in (0, words.mask):
            continue
        if word not in reusable or (rank(net), net) < (rank(reusable[word]), reusable[word]):
            reusable[word] = net
        equals[word].append((rank(net), net))
    for port, tap in taps.items():
        reusable[evaluate(routed, words, tap, routed_values)] = tap

    # PATCH LOGIC
    # Expressions in Verilog over plan nets. Each leaf of the patch is a routed net, a register or block pin, or
    # a port taken after its hold buffers.
    leaves = {}
    assigns = []
    names = {}

    def plan_name(key):
        if key not in names:
            names[key] = f"{args.prefix}_net_{len(names) + 1}"
        return names[key]

    def routed_leaf(net):
        name = plan_name(("routed", net))
        if net in routed.netlist.inputs:
            leaves[name] = ("port", net) if net not in taps else ("net", taps[net])
        elif net in routed.drivers and routed.leaf(net) is not None:
            instance, master, pin = routed.drivers[net]
            leaves[name] = ("pin", instance, pin)
        else:
            word = evaluate(routed, words, net, routed_values)
            others = [other for _, other in sorted(equals.get(word, [])) if other != net][:7]
            leaves[name] = ("net", net, *others)
        return name

    def copy_cone(net):
        """A patched net as a plan net: a reused routed net, a register pin, or a copy of its driving gate."""
        key = ("patched", net)
        if key in names:
            return names[key]
        if net in patched.netlist.inputs:
            name = plan_name(key)
            leaves[name] = ("port", net) if net not in taps else ("net", taps[net])
            return name
        instance, master, pin = patched.drivers[net]
        if not patched.is_gate(master):
            name = plan_name(key)
            if instance in new_flops:
                return name
            leaves[name] = ("pin", instance, pin)
            return name
        word = evaluate(patched, words, net, patched_values)
        if word in reusable:
            return routed_leaf(reusable[word])
        inputs = {pin_name: copy_cone(other) for pin_name, other in patched.inputs_of(instance).items()}
        name = plan_name(key)
        assigns.append((name, verilog_expression(texts[master][pin], inputs)))
        return name

    texts = liberty_texts(args.liberty)
    roots = []

    # CHANGED REGISTERS
    # Each changed register is mended at one net of its own cone, a net whose every load leads to that register
    # alone: the net's loads move to a choice between the net and a value, under a select. For each pattern the
    # choice must give the value that makes the register's next state the new one, where one value does. The select
    # is one net, routed or copied from the patched cone, or two routed nets, each or its complement high, and the value a constant, a routed net or a new register's
    # output. Nets far from the register come first, since their selects are the simplest, and each choice is
    # proved before it is taken.
    candidates = set()
    cone_values = set()
    for flop in kept_flops:
        candidates |= routed.cone([routed.pins(flop)["D"]], with_leaves=True)
        for net in patched.cone([patched.pins(flop)["D"]], with_leaves=True):
            word = evaluate(patched, words, net, patched_values)
            if word in reusable:
                candidates.add(reusable[word])
                cone_values.add(word)
    select_nets = []
    for net in sorted(candidates):
        word = evaluate(routed, words, net, routed_values)
        if net not in early and word not in (0, words.mask):
            select_nets.append((("routed", net), word))
    select_nets = sorted(set(select_nets), key=lambda item: (bin(item[1]).count("1"), item[0]))
    # Nets of the patched cones that the routed level lacks come last, those with the fewest gates to copy first.
    def copy_cost(net, counted):
        if net in counted or net in patched.netlist.inputs or patched.leaf(net) is not None:
            return 0
        if evaluate(patched, words, net, patched_values) in reusable:
            return 0
        counted.add(net)
        return 1 + sum(copy_cost(other, counted) for other in patched.inputs_of(patched.drivers[net][0]).values())

    patched_selects = []
    for flop in kept_flops:
        for net in sorted(patched.cone([patched.pins(flop)["D"]])):
            word = evaluate(patched, words, net, patched_values)
            if word not in reusable and word not in (0, words.mask):
                patched_selects.append((copy_cost(net, set()), bin(word).count("1"), ("patched", net), word))
    select_nets += [(net, word) for _, _, net, word in sorted(set(patched_selects))]
    new_outputs = {}
    for flop in new_flops:
        for pin in ("Q", "Q_N"):
            if pin in patched.pins(flop):
                net = patched.pins(flop)[pin]
                new_outputs[net] = evaluate(patched, words, net, patched_values)
    values_by_word = {}
    for net, word in sorted(new_outputs.items()):
        values_by_word.setdefault(word, ("new", net))
    for word in sorted(cone_values):
        values_by_word.setdefault(word, ("routed", reusable[word]))

    def value_under(select_word, must_one, must_zero):
        if not must_one & select_word:
            return "1'b0"
        if not must_zero & select_word:
            return "1'b1"
        for word, value in values_by_word.items():
            if not must_one & select_word & ~word and not must_zero & select_word & word:
                return value
        return None

    # Mends already taken stand in every later formula of the routed netlist, since a select or value that a
    # later register reads can lie behind an earlier register's mended net.
    mends = {}

    def value_term(value, terms):
        if isinstance(value, str):
            return z3.BitVecVal(int(value[-1]), 1)
        if value[0] in ("new", "copy"):
            return formula(patched, value[1], patched_terms)
        return formula(routed, value[1], terms)

    def own_cone(flop):
        """Nets of the register's cone whose every load is a gate of that cone, farthest first."""
        d_net = routed.pins(flop)["D"]
        cone = routed.cone([d_net])
        own = {d_net}
        depth = {d_net: 0}
        changed = True
        while changed:
            changed = False
            for net in sorted(cone - own):
                if net in routed.netlist.inputs or not routed.loads.get(net):
                    continue
                outputs = []
                for instance, master, pin in routed.loads[net]:
                    if not routed.is_gate(master):
                        outputs = None
                        break
                    outputs.extend(other for name, other in routed.pins(instance).items()
                                   if is_output(routed.directions, master, name))
                if outputs and all(other in own for other in outputs):
                    own.add(net)
                    depth[net] = 1 + max(depth[other] for other in outputs)
                    changed = True
        return sorted(own, key=lambda net: (-depth[net], net))

    def fan_out(point):
        """Gate outputs that the net drives through gates, which a mend at it must not read."""
        found = set()
        pending = [point]
        while pending:
            net = pending.pop()
            for instance, master, pin in routed.loads.get(net, ()):
                if not routed.is_gate(master):
                    continue
                for name, other in routed.pins(instance).items():
                    if is_output(routed.directions, master, name) and other not in found:
                        found.add(other)
                        pending.append(other)
        return found

    def cone_words(flop, point, forced):
        """The register's next state with one net of its cone forced to a word."""
        values = dict(routed_values)
        for net in routed.cone([routed.pins(flop)["D"]]):
            values.pop(net, None)
        values[point] = forced
        return evaluate(routed, words, routed.pins(flop)["D"], values)

    def mended_term(point, selects, value):
        terms = dict(mends)
        select_term = None
        for (kind, net), polarity in selects:
            term = formula(routed, net, terms) if kind == "routed" else formula(patched, net, patched_terms)
            term = term if polarity else ~term
            select_term = term if select_term is None else select_term & term
        return z3.If(select_term == ONE, value_term(value, terms), formula(routed, point, dict(mends)))

    def proved_at(flop, point, selects, value):
        terms = dict(mends)
        terms[point] = mended_term(point, selects, value)
        return proved(differences[flop][0] == formula(routed, routed.pins(flop)["D"], terms))

    for flop in kept_flops:
        new_word = evaluate(patched, words, patched.pins(flop)["D"], patched_values)
        if new_word == evaluate(routed, words, routed.pins(flop)["D"], routed_values):
            continue
        # Patched nets may also serve as values, copied like selects.
        cone_choices = [(copy_cost(net, set()), ("patched", net), evaluate(patched, words, net, patched_values))
                        for net in sorted(patched.cone([patched.pins(flop)["D"]]))]
        patched_values_by_word = {}
        for cost, net, word in sorted(cone_choices):
            if cost <= 6:
                patched_values_by_word.setdefault(word, (cost, net))

        def priced_value(select_word, must_one, must_zero):
            """The cheapest value under a select, and its copy cost."""
            value = value_under(select_word, must_one, must_zero)
            if value is not None and not (isinstance(value, tuple) and value[0] == "routed"
                                          and (value[1] in others or value[1] in behind)):
                return value, 0
            for word, (cost, net) in patched_values_by_word.items():
                if not must_one & select_word & ~word and not must_zero & select_word & word:
                    return ("copy", net[1]), cost
            return None, None

        def select_cost(net):
            return 0 if net[0] == "routed" else copy_cost(net[1], set())

        # A select or value never lies in another changed register's own cone, where that register's mend could
        # change it.
        others = set()
        for other in kept_flops:
            if other != flop:
                others |= set(own_cone(other))
        # Nor does a select or value lie behind the mended net itself, which would close a loop through the
        # choice that the proof, reading the net's old value, does not see.
        found = []
        behind = set()
        for point in own_cone(flop):
            behind = fan_out(point) | {point}
            low = cone_words(flop, point, 0) ^ new_word ^ words.mask
            high = cone_words(flop, point, words.mask) ^ new_word ^ words.mask
            if (low | high) != words.mask:
                continue
            must_one = high & ~low
            must_zero = low & ~high
            point_word = evaluate(routed, words, point, routed_values)
            change = (must_one & ~point_word) | (must_zero & point_word)
            if not change:
                continue
            narrow = []
            for net, word in select_nets:
                if net[0] == "routed" and (net[1] in others or net[1] in behind):
                    continue
                for polarity in (1, 0):
                    select_word = word if polarity else word ^ words.mask
                    if change & ~select_word:
                        continue
                    value, cost = priced_value(select_word, must_one, must_zero)
                    if value is not None:
                        found.append((cost + select_cost(net), len(found), point, [(net, polarity)], value))
                    if net[0] == "routed":
                        narrow.append((bin(select_word).count("1"), net, polarity, select_word))
            for first, second in itertools.combinations(sorted(narrow)[:60], 2):
                select_word = first[3] & second[3]
                value, cost = priced_value(select_word, must_one, must_zero)
                if value is not None:
                    found.append((cost + 1, len(found), point, [(first[1], first[2]), (second[1], second[2])], value))
        choice = None
        for cost, _, point, selects, value in sorted(found, key=lambda item: item[:2]):
            if proved_at(flop, point, selects, value):
                choice = (point, selects, value)
                break
        if choice is None:
            sys.exit(f"plan: no net of the cone of {flop} can be mended with a select of one net or two routed nets")

        point, selects, value = choice
        mends[point] = mended_term(point, selects, value)
        select_text = " & ".join(("" if polarity else "~") + (routed_leaf(net) if kind == "routed" else copy_cone(net))
                                 for (kind, net), polarity in selects)
        if isinstance(value, str):
            value_text = value
        elif value[0] in ("new", "copy"):
            value_text = copy_cone(value[1])
        else:
            value_text = routed_leaf(value[1])
        old_text = routed_leaf(point)
        root = plan_name(("root", point))
        assigns.append((root, f"({select_text}) ? {value_text} : {old_text}"))
        roots.append(("net", point, root))
        print(f"plan: {flop} is mended at {point}: ({' & '.join(('' if p else '~') + n[1] for n, p in selects)}) ? "
              f"{value if isinstance(value, str) else value[1]} : {point}")

    # Every changed register again, with all mends in place.
    for flop in kept_flops:
        if not proved(differences[flop][0] == formula(routed, routed.pins(flop)["D"], dict(mends))):
            sys.exit(f"plan: {flop} misses its new next state with every mend in place")

    # NEW REGISTERS
    flops = []
    for flop in new_flops:
        pins = patched.pins(flop)
        connections = {"D": copy_cone(pins["D"])}
        for pin in ("Q", "Q_N"):
            if pin in pins and ("patched", pins[pin]) in names:
                connections[pin] = names[("patched", pins[pin])]
        reset = pins["RESET_B"]
        module = flop.split(".")[0]
        sharing = sorted(name for name, (master, other) in patched.netlist.instances.items()
                         if name in started and other.get("RESET_B") == reset)
        own = [name for name in sharing if name.split(".")[0] == module]
        if not sharing:
            sys.exit(f"plan: no released register shares the reset of {flop}")
        flops.append((flop, patched.master(flop), connections, own or sharing))

    # MAP ONTO THE SPARE MASTERS
    # The patch goes to synthesis as one module, with the plan's leaves and new register outputs as inputs and its
    # roots and the new registers' data as outputs, onto a library of the spare masters alone.
    inputs = sorted(set(leaves) | {name for flop in flops for pin, name in flop[2].items() if pin != "D"})
    outputs = sorted({root for _, _, root in roots} | {flop[2]["D"] for flop in flops})
    verilog = [f"module {args.prefix}_patch ("]
    verilog.append(",\n".join([f"  input {name}" for name in inputs] + [f"  output {name}" for name in outputs]))
    verilog.append(");")
    declared = set(inputs) | set(outputs)
    for name, _ in assigns:
        if name not in declared:
            verilog.append(f"  wire {name};")
    for name, expression in assigns:
        verilog.append(f"  assign {name} = {expression};")
    verilog.append("endmodule")
    source = f"{args.work}/{args.prefix}_patch.v"
    mapped = f"{args.work}/{args.prefix}_patch_mapped.v"
    library = f"{args.work}/spare_masters.lib"
    with open(source, "w") as stream:
        stream.write("\n".join(verilog) + "\n")
    liberty_subset(args.liberty, sorted(spare_masters), library)
    subprocess.run([args.map, f"{args.prefix}_patch", library, source, mapped], check=True)
    gates = Netlist(mapped)
    internal = {}
    for instance, (master, pins) in sorted(gates.instances.items()):
        if master not in sorted(spare_masters):
            sys.exit(f"plan: the map used {master}, which is no spare master")
        for pin, net in sorted(pins.items()):
            if net not in declared and net not in internal:
                internal[net] = f"{args.prefix}_map_{len(internal) + 1}"

    # PLAN
    with open(args.out, "w") as plan:
        plan.write(f"# generated-by: scripts/eco/metal_plan.py from {args.netlist}\n")
        plan.write("set eco_flops {\n")
        for flop, master, connections, peers in flops:
            plan.write(f"    {{{tcl_word(database_name(flop))} {master} "
                       f"{{{' '.join(f'{pin} {name}' for pin, name in sorted(connections.items()))}}} "
                       f"{{{' '.join(tcl_word(database_name(peer)) for peer in peers)}}}}}\n")
        plan.write("}\n")
        plan.write("set eco_gates {\n")
        for number, (instance, (master, pins)) in enumerate(sorted(gates.instances.items()), 1):
            connections = " ".join(f"{pin} {internal.get(net, net)}" for pin, net in sorted(pins.items()))
            plan.write(f"    {{{args.prefix}_gate_{number} {master} {{{connections}}}}}\n")
        plan.write("}\n")
        plan.write("set eco_leaves {\n")
        for name, leaf in sorted(leaves.items()):
            if leaf[0] == "net":
                choices = [database_name(net) if net in routed.netlist.escaped else net for net in leaf[1:]]
                plan.write(f"    {{{name} net {' '.join(tcl_word(net) for net in choices)}}}\n")
            elif leaf[0] == "port":
                plan.write(f"    {{{name} port {tcl_word(leaf[1])}}}\n")
            else:
                plan.write(f"    {{{name} pin {tcl_word(database_name(leaf[1]))} {tcl_word(leaf[2])}}}\n")
        plan.write("}\n")
        plan.write("set eco_roots {\n")
        for kind, net, root in roots:
            name = database_name(net) if net in routed.netlist.escaped else net
            plan.write(f"    {{{kind} {tcl_word(name)} {root}}}\n")
        plan.write("}\n")

    counts = defaultdict(int)
    for master, _ in gates.instances.values():
        counts[master] += 1
    print(f"plan: {len(flops)} new registers on spare flops, {len(roots)} registers with a new next state, "
          f"{len(gates.instances)} spare gates ({', '.join(f'{count} {master}' for master, count in sorted(counts.items()))}), "
          f"{len(leaves)} leaves")


if __name__ == "__main__":
    main()
