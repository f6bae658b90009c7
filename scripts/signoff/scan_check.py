import argparse
import os
import re
import subprocess
import sys

from netlist import Design, NetlistError, read_lef_pins, read_liberty, read_netlists

MARGIN = 200                               # shift cycles beyond the longest chain


def clock_port(design, instance, pin):
    """The port that clocks a pin, through buffers and clock gates."""
    net = design.pin_net.get((instance, pin))
    while net is not None:
        driver, _, _ = design.source(net)
        if driver[0] == "port":
            return driver[1]
        cell = design.cell_of(driver[0])
        if cell is None or not cell.clock_gate:
            return f"{driver[0]}/{driver[1]}"
        net = design.pin_net.get((driver[0], sorted(cell.clock_pins)[0]))
    return "unconnected"


def scan_flops(design):
    return {name for name, cell in design.instances.items()
            if design.cells.get(cell) and design.cells[cell].register and "SCD" in design.cells[cell].directions}


def scan_sink(design, load, blocks):
    owner, pin = load
    if owner == "port":
        return pin.startswith("scan_out[")
    return pin == "SCD" or (design.instances.get(owner) in blocks and pin.startswith("scan_in["))


def trace(design, start, blocks):
    """Follow one chain from a scan input net. Gives (length, inverted, flops, blocks passed, end port)."""
    net, inverted, length = start, False, 0
    flops, passed = [], []
    while True:
        sinks = [(load, flipped) for load, flipped in design.sinks(net) if scan_sink(design, load, blocks)]
        if len(sinks) != 1:
            where = ", ".join(f"{load[0]}/{load[1]}" for load, _ in sinks) or "nothing"
            raise NetlistError(f"the chain after {flops[-1] if flops else start} reaches {where}")
        (owner, pin), flipped = sinks[0]
        inverted ^= flipped
        if owner == "port":
            return length, inverted, flops, passed, pin
        if pin == "SCD":
            if owner in flops:
                raise NetlistError(f"the chain loops at {owner}")
            flops.append(owner)
            length += 1
            net = design.pin_net.get((owner, "Q"))
            if net is None:
                raise NetlistError(f"{owner} has no Q connection")
            continue
        chain = int(pin[len("scan_in["):-1])
        inner = blocks[design.instances[owner]][chain]
        length += inner["length"]
        inverted ^= inner["inverted"]
        passed.append((owner, chain))
        net = design.pin_net.get((owner, f"scan_out[{chain}]"))
        if net is None:
            raise NetlistError(f"{owner}/scan_out[{chain}] is not connected")


def chains_of(design, count, blocks):
    chains = []
    for index in range(count):
        length, inverted, flops, passed, end = trace(design, f"scan_in[{index}]", blocks)
        if end != f"scan_out[{index}]":
            raise NetlistError(f"chain {index} leaves at {end}")
        clocks = {clock_port(design, flop, "CLK") for flop in flops}
        clocks |= {clock_port(design, owner, blocks[design.instances[owner]][chain]["clock"]) for owner, chain in passed}
        clocks = sorted(clocks)
        if len(clocks) > 1:
            raise NetlistError(f"chain {index} crosses clocks: {', '.join(clocks)}")
        chains.append({"index": index, "length": length, "inverted": inverted, "flops": flops,
                       "blocks": passed, "clock": clocks[0] if clocks else "-"})
    used = [pair for chain in chains for pair in chain["blocks"]]
    for name, cell in design.instances.items():
        for index in range(len(blocks.get(cell, []))):
            if used.count((name, index)) != 1:
                raise NetlistError(f"chain {index} of {name} is passed {used.count((name, index))} times")
    on_chain = {flop for chain in chains for flop in chain["flops"]}
    missing = sorted(scan_flops(design) - on_chain)
    if missing:
        raise NetlistError(f"{len(missing)} scan flops are on no chain, such as {', '.join(missing[:3])}")
    plain = sorted(name for name, cell in design.instances.items()
                   if design.cells.get(cell) and design.cells[cell].register and name not in on_chain)
    if plain:
        raise NetlistError(f"{len(plain)} flops have no scan input, such as {', '.join(plain[:3])}")
    return chains


def simulate(arguments, chains, out):
    cycles = max(chain["length"] for chain in chains) + MARGIN
    log = os.path.join(out, "shift.log")
    files = arguments.model + arguments.netlist + arguments.bench
    command = [arguments.simulate, arguments.bench_top, log] + files + [f"+cycles={cycles}"]
    try:
        status = subprocess.run(command, timeout=arguments.timeout).returncode
    except subprocess.TimeoutExpired:
        return None, f"the simulation ran past {arguments.timeout} s"
    if status != 0:
        return None, f"the simulator stopped with status {status}, see {log}"
    seen = {}
    finished = False
    with open(log) as stream:
        for line in stream:
            match = re.match(r"SCAN chain (\d+) (?:delay (\d+) inverted ([01])|broken)", line)
            if match:
                seen[int(match.group(1))] = None if match.group(2) is None else (int(match.group(2)), match.group(3) == "1")
            finished |= line.startswith("SCAN done")
    if not finished:
        return None, f"the shift did not finish, see {log}"
    return seen, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--block", action="append", default=[], help="NAME:CHAINS of a hardened block in the netlists")
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--model", action="append", default=[])
    parser.add_argument("--bench", action="append", required=True)
    parser.add_argument("--bench-top", required=True)
    parser.add_argument("--simulate", required=True)
    parser.add_argument("--timeout", type=int, default=1200)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    verdict = os.path.join(arguments.out, "verdict.txt")

    def finish(passed, text):
        line = f"{'PASS' if passed else 'FAIL'}: {text}"
        print(line)
        with open(verdict, "w") as stream:
            stream.write(line + "\n")
        sys.exit(0 if passed else 1)

    missing = [path for path in arguments.netlist + arguments.liberty + arguments.lef + arguments.model if not os.path.exists(path)]
    if missing:
        finish(False, f"missing input {missing[0]}")

    # STRUCTURE
    try:
        modules = read_netlists(arguments.netlist)
        cells = read_liberty(arguments.liberty)
        masters = read_lef_pins(arguments.lef)
        blocks = {}
        for entry in arguments.block:
            name, count = entry.split(":")
            inner = Design(modules, name, cells, masters)
            blocks[name] = chains_of(inner, int(count), {})
        design = Design(modules, arguments.top, cells, masters)
        chains = chains_of(design, arguments.chains, blocks)
    except (NetlistError, OSError) as error:
        finish(False, f"chain structure: {error}")

    with open(os.path.join(arguments.out, "chains.tsv"), "w") as stream:
        stream.write("chain\tlength\tinverted\tclock\tthrough\n")
        for chain in chains:
            through = " ".join(f"{owner}:{index}" for owner, index in chain["blocks"]) or "-"
            stream.write(f"{chain['index']}\t{chain['length']}\t{int(chain['inverted'])}\t{chain['clock']}\t{through}\n")

    # SHIFT
    seen, trouble = simulate(arguments, chains, arguments.out)
    if trouble:
        finish(False, trouble)
    faults = []
    for chain in chains:
        index = chain["index"]
        expected = (chain["length"], chain["inverted"])
        got = seen.get(index, "missing")
        if got == "missing":
            shown = "no result"
        elif got is None:
            shown = "no pattern"
        else:
            shown = f"a delay of {got[0]}{' inverted' if got[1] else ''}"
        print(f"chain {index:2d}: {chain['length']:5d} flops on {chain['clock']}, shows {shown}")
        if got != expected:
            faults.append(f"chain {index} shows {shown} for {chain['length']} flops")
    if faults:
        finish(False, "; ".join(faults))
    lengths = [chain["length"] for chain in chains]
    finish(True, f"{len(chains)} chains of {min(lengths)} to {max(lengths)} flops shift a pattern through")


if __name__ == "__main__":
    main()
