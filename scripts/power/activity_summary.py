import argparse
import os
import re
import sys
from collections import defaultdict

FULL_RATE = 0.5                            # per cycle: bank reads, capture writes and reads, pass-through toggles
LANES = 4
EXPRESSIONS = 4
PASS_BITS = 144
SETTLED = 0.95                             # part of the full rate that counts as reached


class Failure(Exception):
    pass


def need(path):
    if not os.path.exists(path):
        raise Failure(f"missing input {path}")
    return path


def probe_counts(path):
    counts = {}
    with open(need(path)) as stream:
        text = stream.read()
    if "BENCH PASS" not in text:
        raise Failure(f"{path}: the workload run did not pass")
    for line in text.splitlines():
        words = line.split()
        if not words or words[0] != "PROBE":
            continue
        span = words[1]
        if len(words) == 5 and words[4] == "ns":
            counts["window_ns"] = (float(words[2]), float(words[3]))
        elif words[2] == "cycles":
            counts[(span, "cycles")] = int(words[3])
            counts[(span, "pass")] = int(words[5])
        elif words[2] == "lane" and words[4] == "capture_writes":
            counts[(span, "writes", int(words[3]))] = int(words[5])
            counts[(span, "captures", int(words[3]))] = int(words[7])
        elif words[2] == "lane" and words[4] == "expression":
            lane, expression = int(words[3]), int(words[5])
            for name, value in zip(words[6::2], words[7::2]):
                counts[(span, name, lane, expression)] = int(value)
        else:
            raise Failure(f"{path}: unreadable line {line}")
    for span in ("run", "window"):
        if not counts.get((span, "cycles")):
            raise Failure(f"{path}: no {span} counts")
    return counts


def activity(path):
    """Transitions a second and high time of every pin that the sign-off run annotated."""
    found = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(need(path)) as stream:
        for line in stream:
            match = pattern.match(line.strip())
            if match:
                found[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if not found:
        raise Failure(f"{path} holds no activity")
    return found


def clock_of(path):
    with open(need(path)) as stream:
        match = re.search(r"^SIGNOFF clock clk (\S+) (\d+)$", stream.read(), re.M)
    if not match:
        raise Failure(f"{path}: no clk period")
    return float(match.group(1)), int(match.group(2))


def pick(table, name):
    if name not in table:
        raise Failure(f"the activity has no pin {name}")
    return table[name]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--probe", required=True, help="log of the workload run with the activity probe")
    parser.add_argument("--lane-activity", required=True)
    parser.add_argument("--lane-run", required=True, help="log of the lane's activity run")
    parser.add_argument("--top-activity", required=True)
    parser.add_argument("--top-run", required=True, help="log of the top's activity run")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    def finish(passed, text):
        line = f"{'PASS' if passed else 'FAIL'}: {text}"
        print(line)
        with open(os.path.join(arguments.out, "verdict.txt"), "w") as stream:
            stream.write(line + "\n")
        sys.exit(0 if passed else 1)

    try:
        counts = probe_counts(arguments.probe)
        lane = activity(arguments.lane_activity)
        top = activity(arguments.top_activity)
        lane_period, lane_cycles = clock_of(arguments.lane_run)
        top_period, top_cycles = clock_of(arguments.top_run)

        # SIMULATED RATES
        rates = defaultdict(dict)
        for span in ("window", "run"):
            cycles = counts[(span, "cycles")]
            rates[span]["pass"] = counts[(span, "pass")] / cycles / PASS_BITS
            for index in range(LANES):
                rates[span][("writes", index)] = counts[(span, "writes", index)] / cycles
                rates[span][("captures", index)] = counts[(span, "captures", index)] / cycles
                for expression in range(EXPRESSIONS):
                    for name in ("reads", "state_toggles", "class_toggles"):
                        rates[span][(name, index, expression)] = counts[(span, name, index, expression)] / cycles

        # SIGN-OFF RATES
        # A bank enable is a one-cycle pulse, so its high time is its access rate. Toggles are per cycle of clk.
        lane_hertz = 1e9 / lane_period
        top_hertz = 1e9 / top_period
        signed = {
            "reads": [pick(lane, f"u_step{expression}.u_bank.u_macro.A_MEN")[1] for expression in range(EXPRESSIONS)],
            "writes": pick(lane, "u_capture.u_bank.u_macro.A_MEN")[1],
            "captures": pick(lane, "u_capture.u_bank.u_macro.B_MEN")[1],
            "pass": sum(pick(top, f"pass_in[{bit}]")[0] for bit in range(PASS_BITS)) / PASS_BITS / top_hertz,
            "state": [sum(pick(lane, f"u_step{expression}.state_q[{bit}]$_DFF_PN0_.Q")[0] for bit in range(6)) / lane_hertz
                      for expression in range(EXPRESSIONS)],
            "class": [sum(pick(lane, f"u_classify.classes[{6 * expression + bit}]$_DFF_PN0_.Q")[0] for bit in range(6))
                      / lane_hertz for expression in range(EXPRESSIONS)],
        }
    except (Failure, OSError, ValueError) as error:
        finish(False, str(error))

    # REPORT
    window = rates["window"]
    run = rates["run"]
    lines = [f"workload run: {counts[('run', 'cycles')]} clk cycles, steady-state window {counts[('window', 'cycles')]} cycles; "
             f"sign-off activity runs: lane {lane_cycles} cycles, top {top_cycles} cycles",
             "",
             "access rates per clk cycle (full rate 0.5)",
             f"  {'what':34s} {'window':>16s} {'whole run':>16s} {'sign-off':>9s}"]

    def spread(values):
        return f"{min(values):.3f} to {max(values):.3f}" if max(values) - min(values) >= 0.0005 else f"{min(values):.3f}"

    for name, label in (("reads", "transition bank reads, each"), ("writes", "capture port A writes"),
                        ("captures", "capture port B reads")):
        if name == "reads":
            keys = [(name, index, expression) for index in range(LANES) for expression in range(EXPRESSIONS)]
            signoff_value = spread(signed["reads"])
        else:
            keys = [(name, index) for index in range(LANES)]
            signoff_value = f"{signed[name]:.3f}"
        lines.append(f"  {label:34s} {spread([window[key] for key in keys]):>16s} {spread([run[key] for key in keys]):>16s} "
                     f"{signoff_value:>9s}")
    lines.append(f"  {'pass-through toggles per bit':34s} {window['pass']:16.3f} {run['pass']:16.3f} {signed['pass']:9.3f}")
    lines.append("")
    lines.append("expression activity per clk cycle (state and class bit toggles, six bits each)")
    lines.append(f"  {'expression':10s} {'state, window':>16s} {'class, window':>16s} {'state, lane run':>16s} {'class, lane run':>16s}")
    idle = []
    for expression in range(EXPRESSIONS):
        states = [window[("state_toggles", index, expression)] for index in range(LANES)]
        classes = [window[("class_toggles", index, expression)] for index in range(LANES)]
        lines.append(f"  {expression:<10d} {spread(states):>16s} {spread(classes):>16s} {signed['state'][expression]:16.4f} "
                     f"{signed['class'][expression]:16.4f}")
        if max(states) == 0:
            idle.append(expression)

    # PEAK LOAD
    accesses = [window[key] for key in window if isinstance(key, tuple) and key[0] in ("reads", "writes", "captures")]
    in_window = min(accesses) >= SETTLED * FULL_RATE and abs(window["pass"] - FULL_RATE) <= 0.05 * FULL_RATE
    share = min(signed["reads"] + [signed["writes"], signed["captures"]]) / FULL_RATE
    lines.append("")
    lines.append(f"window at full rate for accesses and pass-through: {'yes' if in_window else 'no'}")
    lines.append(f"power run: lane accesses at {100 * share:.0f}% of full rate, pass-through at "
                 f"{100 * signed['pass'] / FULL_RATE:.0f}% of half the bits")
    lines.append("expressions that never leave state 0 in any lane: " + (", ".join(map(str, idle)) if idle else "none"))
    with open(os.path.join(arguments.out, "activity.txt"), "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    finish(True, f"activity read; the power run's lane accesses stand at {100 * share:.0f}% of full rate, "
                 f"{len(idle)} of {EXPRESSIONS} expressions never leave state 0")


if __name__ == "__main__":
    main()
