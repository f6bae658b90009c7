#!/usr/bin/env python3
import argparse
import fnmatch
import math
import re
import sys


def port_slacks(path):
    """{port: worst hold slack} from the per-port lines of a port timing session."""
    slacks = {}
    done = False
    with open(path) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "missing":
                raise ValueError(f"{path}: the session missed {' '.join(fields[1:])}")
            if fields[0] == "done":
                done = True
            if fields[0] == "port" and fields[2] == "hold":
                if fields[3] == "none":
                    raise ValueError(f"{path}: {fields[1]} has no hold path")
                slacks[fields[1]] = float(fields[3])
    if not done:
        raise ValueError(f"{path}: the session did not finish")
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", required=True)
    parser.add_argument("--flat", required=True)
    parser.add_argument("--model", required=True)
    parser.add_argument("--ports", required=True, help="glob of the guarded input pins")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        flat = port_slacks(arguments.flat)
        model = port_slacks(arguments.model)
    except (OSError, ValueError) as fault:
        sys.exit(f"hold guard: {fault}")
    ports = sorted(port for port in flat if fnmatch.fnmatchcase(port, arguments.ports))
    if not ports or set(ports) != set(port for port in model if fnmatch.fnmatchcase(port, arguments.ports)):
        sys.exit(f"hold guard: the flat and model sessions name different {arguments.ports} ports")

    # Rounded up to the picosecond, and never negative, so that the model reads no more hold slack than flat
    # timing at any of the ports.
    excess = {port: model[port] - flat[port] for port in ports}
    worst = max(excess, key=excess.get)
    guard = max(0.0, math.ceil(excess[worst] * 1000.0 - 1e-6) / 1000.0)

    with open(arguments.lib) as stream:
        lines = stream.readlines()
    pin = None
    kind = None
    inside_values = False
    guarded = set()
    out = []
    for line in lines:
        found = re.match(r'\s*pin\("?([^")]+)"?\)\s*\{', line)
        if found:
            pin = found.group(1)
            kind = None
        found = re.match(r"\s*timing_type\s*:\s*(\w+)\s*;", line)
        if found:
            kind = found.group(1)
        if re.match(r"\s*(rise|fall)_constraint\(", line):
            inside_values = False
        if pin and kind == "hold_rising" and fnmatch.fnmatchcase(pin, arguments.ports) and guard > 0:
            if re.match(r"\s*values\(", line):
                inside_values = True
            if inside_values:
                line = re.sub(r"-?\d+\.\d+(?:[eE][-+]?\d+)?",
                              lambda number: f"{float(number.group(0)) + guard:.6g}", line)
                guarded.add(pin)
                if ");" in line:
                    inside_values = False
        out.append(line)
    if guard > 0 and set(guarded) != set(ports):
        sys.exit(f"hold guard: {len(guarded)} of {len(ports)} {arguments.ports} pins have hold arcs in {arguments.lib}")
    with open(arguments.out, "w") as stream:
        stream.writelines(out)
    print(f"hold guard: +{guard:.3f} ns on the hold arcs of {len(ports)} {arguments.ports} pins of "
          f"{arguments.out}, from {worst} (model {model[worst]:+.4f} ns, flat {flat[worst]:+.4f} ns)")


if __name__ == "__main__":
    main()
