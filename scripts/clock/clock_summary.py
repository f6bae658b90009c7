import argparse
import os
import sys

CLOCKS = {"lane": ["clk"], "top": ["clk", "reg_clk"]}
INSERTION = ["sinks", "insertion_min", "insertion_max", "insertion_mean", "sink_skew"]
PATH_SKEW = ["setup_skew", "setup_skew_less_uncertainty", "hold_skew", "hold_skew_less_uncertainty"]


def read_session(path):
    """Figures keyed by (clock, group, kind, name), each a (value, pin) pair."""
    figures, status, reason = {}, None, None
    with open(path) as stream:
        for line in stream:
            words = line.rstrip("\n").split("\t")
            if words[0] == "fail":
                status, reason = "fail", words[1] if len(words) > 1 else "no reason given"
            elif words[0] == "done":
                status = status or "done"
            elif len(words) >= 5:
                figures[tuple(words[:4])] = (words[4], words[5] if len(words) > 5 else "")
    return figures, status, reason


def needed(level, lanes):
    """The figures that every session of a level must hold."""
    keys = []
    for clock in CLOCKS[level]:
        keys += [(clock, "all", "all", name) for name in INSERTION]
        keys += [(clock, "all", "paths", name) for name in PATH_SKEW]
    if level == "top":
        keys += [("clk", lane, "pin", "arrival") for lane in lanes]
        keys += [("clk", lane, "all", name) for lane in lanes for name in INSERTION]
        keys += [("clk", "top", "all", name) for name in INSERTION]
        keys += [("reg_clk", "top", "all", name) for name in INSERTION]
    return keys


def number(figures, key):
    value = figures[key][0]
    try:
        return float(value)
    except ValueError:
        raise ValueError(f"{'/'.join(key)} reads '{value}', not a number")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", action="append", default=[], help="LEVEL:MODE:CORNER:FIGURES")
    parser.add_argument("--lanes", default="")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    lanes = args.lanes.split()

    # SESSIONS
    sessions, faults = [], []
    for entry in args.run:
        level, mode, corner, path = entry.split(":", 3)
        name = f"{level} {mode} {corner}"
        if not os.path.exists(path):
            faults.append(f"{name}: the session wrote no figures, see {path[:-4]}.log")
            continue
        figures, status, reason = read_session(path)
        if status == "fail":
            faults.append(f"{name}: {reason}")
            continue
        if status != "done":
            faults.append(f"{name}: the session did not finish, see {path[:-4]}.log")
            continue
        missing = [key for key in needed(level, lanes) if key not in figures]
        if missing:
            faults.append(f"{name}: no figure {'/'.join(missing[0])} ({len(missing)} missing)")
            continue
        try:
            for key in figures:
                if key[3] not in ("sinks",) and not key[3].endswith("_paths"):
                    number(figures, key)
        except ValueError as error:
            faults.append(f"{name}: {error}")
            continue
        sessions.append((level, mode, corner, figures))
    if not args.run:
        faults.append("no session was given")

    # TABLE OF FIGURES
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "clock_report.tsv"), "w") as stream:
        stream.write("level\tmode\tcorner\tclock\tgroup\tkind\tfigure\tvalue\tpin\n")
        for level, mode, corner, figures in sessions:
            for key, (value, pin) in figures.items():
                stream.write("\t".join((level, mode, corner) + key + (value, pin)) + "\n")

    # REPORT
    lines = ["Insertion delay from the clock port to every register and macro clock pin (ns). Sink skew is the",
             "spread of those arrivals. Path skew is the timer's clock skew figure for setup and for hold, launch",
             "less capture latency of a related register pair, after reconvergence and without uncertainty.", ""]
    head = f"{'level':5s} {'clock':7s} {'mode':5s} {'corner':6s} {'sinks':>6s} {'min':>7s} {'max':>7s} {'mean':>7s} " \
           f"{'sink skew':>9s} {'setup path':>10s} {'hold path':>9s}"
    lines += [head, "-" * len(head)]
    for level, mode, corner, figures in sessions:
        for clock in CLOCKS[level]:
            row = [figures[(clock, "all", "all", name)][0] for name in INSERTION]
            setup = figures[(clock, "all", "paths", "setup_skew_less_uncertainty")][0]
            hold = figures[(clock, "all", "paths", "hold_skew_less_uncertainty")][0]
            lines.append(f"{level:5s} {clock:7s} {mode:5s} {corner:6s} {row[0]:>6s} {float(row[1]):7.3f} "
                         f"{float(row[2]):7.3f} {float(row[3]):7.3f} {float(row[4]):9.3f} {float(setup):10.3f} "
                         f"{float(hold):9.3f}")
    lines += ["", "By group and kind of sink (clk). Kinds: free flops, gated flops behind a clock gate, delayed flops",
              "behind the capture bank's advance buffers, and SRAM clock pins.", ""]
    head = f"{'level':5s} {'mode':5s} {'corner':6s} {'group':8s} {'kind':8s} {'pin':>7s} {'sinks':>6s} {'min':>7s} " \
           f"{'max':>7s} {'mean':>7s} {'skew':>7s}"
    lines += [head, "-" * len(head)]
    for level, mode, corner, figures in sessions:
        groups = sorted({key[1] for key in figures if key[0] == "clk" and key[2] != "paths" and ">" not in key[1]
                         and key[1] != "all"})
        for group in groups:
            arrival = figures.get(("clk", group, "pin", "arrival"))
            for kind in ("all", "free", "gated", "delayed", "macro"):
                if ("clk", group, kind, "sinks") not in figures:
                    continue
                row = [figures[("clk", group, kind, name)][0] for name in INSERTION]
                pin = f"{float(arrival[0]):7.3f}" if arrival and kind == "all" else f"{'':7s}"
                lines.append(f"{level:5s} {mode:5s} {corner:6s} {group:8s} {kind:8s} {pin} {row[0]:>6s} "
                             f"{float(row[1]):7.3f} {float(row[2]):7.3f} {float(row[3]):7.3f} {float(row[4]):7.3f}")
    lines += ["", "Skew on the worst path into every endpoint, launch less capture (ns), by the groups at its ends.", ""]
    head = f"{'level':5s} {'mode':5s} {'corner':6s} {'clock':7s} {'check':8s} {'from>to':17s} {'end':8s} " \
           f"{'paths':>6s} {'min':>7s} {'max':>7s} {'worst slack':>11s} {'its skew':>8s}"
    lines += [head, "-" * len(head)]
    for level, mode, corner, figures in sessions:
        classes = sorted({key[:3] + (key[3][:-len("_paths")],) for key in figures
                          if ">" in key[1] and key[3].endswith("_paths")})
        for clock, part, kind, check in classes:
            value = lambda name: figures[(clock, part, kind, f"{check}_{name}")][0]
            lines.append(f"{level:5s} {mode:5s} {corner:6s} {clock:7s} {check:8s} {part:17s} {kind:8s} "
                         f"{value('paths'):>6s} {float(value('path_skew_min')):7.3f} "
                         f"{float(value('path_skew_max')):7.3f} {float(value('worst_slack')):11.3f} "
                         f"{float(value('worst_slack_skew')):8.3f}")
    if faults:
        lines += [""] + [f"FAIL: {fault}" for fault in faults]
    with open(os.path.join(args.out, "clock_report.txt"), "w") as stream:
        stream.write("\n".join(lines) + "\n")

    # VERDICT
    if faults:
        for fault in faults:
            print(f"FAIL: {fault}")
        print(f"clock report: {len(faults)} of {len(args.run)} sessions failed, see {args.out}/clock_report.txt")
        return 1
    print(f"clock report: {len(sessions)} sessions, figures in {args.out}/clock_report.tsv and clock_report.txt")
    return 0


if __name__ == "__main__":
    sys.exit(main())
