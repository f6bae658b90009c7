#!/usr/bin/env python3
import argparse
import os
import sys


def read_figures(path):
    """{(group, direction, check): (slack, ports, endpoint)}, or a reason why the session gave none."""
    if not os.path.exists(path):
        return None, f"{path} is missing"
    figures = {}
    finished = False
    with open(path) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "missing":
                return None, f"{path}: missing input {fields[1]}"
            if fields[0] == "done":
                finished = True
            elif fields[0] == "slack" and len(fields) >= 6:
                group, direction, check, slack, ports = fields[1:6]
                endpoint = fields[6] if len(fields) > 6 else ""
                figures[(group, direction, check)] = (slack, ports, endpoint)
    if not finished:
        return None, f"{path} ends before its last figure; see {path[:-4]}.log"
    if not figures:
        return None, f"{path} holds no figure"
    return figures, ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pair", action="append", required=True, help="LEVEL:MODE:CORNER:FLAT_TSV:MODEL_TSV")
    parser.add_argument("--tolerance", type=float, required=True, help="ns")
    parser.add_argument("--allow", action="append", default=[], help="LEVEL:GROUP:DIRECTION:NS")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    allowances = {}
    for allowance in arguments.allow:
        level, group, direction, value = allowance.split(":")
        allowances[(level, group, direction)] = float(value)

    rows = []
    faults = []
    untimed = []
    for pair in arguments.pair:
        level, mode, corner, flat_path, model_path = pair.split(":", 4)
        flat, flat_reason = read_figures(flat_path)
        model, model_reason = read_figures(model_path)
        if flat is None or model is None:
            faults.append(f"{level} {mode} {corner}: {flat_reason or model_reason}")
            continue
        for key in sorted(set(flat) | set(model)):
            group, direction, check = key
            name = f"{level} {mode} {corner} {group} {direction} {check}"
            if key not in flat or key not in model:
                faults.append(f"{name}: only the {'flat' if key in flat else 'model'} session times it")
                continue
            flat_slack, ports, flat_end = flat[key]
            model_slack, model_ports, model_end = model[key]
            if ports != model_ports:
                faults.append(f"{name}: {ports} ports flat, {model_ports} in the model")
                continue
            # A path that neither session times, such as hold from a reset whose hold is false, agrees. One that
            # only one session times does not.
            if flat_slack == "none" and model_slack == "none":
                untimed.append(name)
                continue
            if "none" in (flat_slack, model_slack):
                faults.append(f"{name}: no timed path (flat {flat_slack}, model {model_slack})")
                continue
            difference = float(model_slack) - float(flat_slack)
            # An allowance covers only a model that reads less slack than the netlist. A model that reads more
            # would hide a miss at the parent, so it keeps the common tolerance.
            bound = arguments.tolerance
            if difference < 0.0:
                bound = allowances.get((level, group, direction), arguments.tolerance)
            rows.append((level, mode, corner, group, direction, check, float(flat_slack), float(model_slack),
                         difference, bound, flat_end))
            if abs(difference) > bound + 1e-9:
                faults.append(f"{name}: model {model_slack} ns, flat {flat_slack} ns, over {bound * 1000:.0f} ps")

    with open(os.path.join(arguments.out, "table.tsv"), "w") as stream:
        stream.write("level\tmode\tcorner\tgroup\tdirection\tcheck\tflat_ns\tmodel_ns\tdifference_ns\tbound_ns\t"
                     "flat_endpoint\n")
        for row in rows:
            stream.write("\t".join(f"{value:.4f}" if isinstance(value, float) else value for value in row) + "\n")

    for run in dict.fromkeys(row[:3] for row in rows):
        mine = [row for row in rows if row[:3] == run]
        worst = max(mine, key=lambda row: abs(row[8]))
        print(f"model check: {' '.join(run)}: {len(mine)} figures, largest difference "
              f"{worst[8] * 1000:+.1f} ps ({worst[3]} {worst[4]} {worst[5]})")

    tolerance = f"{arguments.tolerance * 1000:.0f} ps"
    if faults:
        differing = sum(1 for fault in faults if " ps" in fault and ", over " in fault)
        if differing == len(faults):
            figures = "1 figure differs" if differing == 1 else f"{differing} figures differ"
            verdict = f"FAIL: {figures} beyond their bound, first {faults[0]}"
        else:
            verdict = f"FAIL: {faults[0]}" + (f" (and {len(faults) - 1} more)" if len(faults) > 1 else "")
    else:
        allowed = ", ".join(f"{value * 1000:.0f} ps on {' '.join(key)}" for key, value in allowances.items())
        verdict = f"PASS: {len(rows)} figures within {tolerance}" + (f" ({allowed})" if allowed else "")
        if untimed:
            verdict += f", {len(untimed)} untimed in both sessions"
    with open(os.path.join(arguments.out, "untimed.txt"), "w") as stream:
        stream.write("".join(f"{name}\n" for name in untimed))
    with open(os.path.join(arguments.out, "verdict.txt"), "w") as stream:
        stream.write(verdict + "\n")
    print(verdict)
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
