#!/usr/bin/env python3
import argparse
import re
import sys

# Only commands at the ports are kept, since the model has nothing inside. Design rules move no slack.
KEPT = {
    "create_clock", "set_clock_uncertainty", "set_propagated_clock", "set_input_delay", "set_output_delay",
    "set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path", "set_case_analysis",
    "set_timing_derate", "set_driving_cell", "set_load",
}
# A model has no register pin for an input or output delay to refer to, so both sessions take the budgets
# against the clock at the port.
REFERENCE = re.compile(r"\s+-reference_pin\s+\[get_pins\s+\{[^}]*\}\]")
INSIDE = re.compile(r"\[get_(pins|cells|nets)\b")
# A model's setup arc already holds the clock latency inside the block, which it cannot leave out, so a bound from
# a port that ignores clock latency (the resets) counts it in both sessions.
LATENCY = re.compile(r"^(set_max_delay\b.*?) -ignore_clock_latency\b(?=.*-from \[(list \[)?get_ports\b)")


def commands(text):
    return [command.strip() for command in re.sub(r"\\\n", " ", text).splitlines() if command.strip()]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    arguments = parser.parse_args()

    with open(arguments.source) as stream:
        text = stream.read()
    kept = []
    dropped = {}
    for command in commands(text):
        if command.startswith("#"):
            continue
        name = command.split()[0]
        command = LATENCY.sub(r"\1", REFERENCE.sub("", command))
        if name not in KEPT or INSIDE.search(command):
            dropped[name] = dropped.get(name, 0) + 1
            continue
        kept.append(command)

    for needed in ("create_clock", "set_input_delay", "set_output_delay"):
        if not any(command.startswith(needed + " ") for command in kept):
            sys.exit(f"port_constraints: {arguments.source} has no {needed}")
    with open(arguments.target, "w") as stream:
        stream.write("\n".join(kept) + "\n")
    summary = ", ".join(f"{name} {count}" for name, count in sorted(dropped.items()))
    print(f"port constraints: {len(kept)} kept, left out {summary or 'nothing'}")


if __name__ == "__main__":
    main()
