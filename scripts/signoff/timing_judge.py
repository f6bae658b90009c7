import argparse
import os
import sys


def read_figures(path):
    figures = {"clock_slew": [], "clock_path_limit": []}
    with open(path) as stream:
        for line in stream:
            words = line.rstrip("\n").split("\t")
            if words[0] in ("clock_slew", "clock_path_limit"):
                figures[words[0]].append(words[1:])
            else:
                figures[words[0]] = words[1:]
    return figures


def parse_runs(entries):
    """LEVEL:MODE:CORNER:PATH entries, each read if its session finished."""
    runs = []
    for entry in entries:
        level, mode, corner, path = entry.split(":", 3)
        figures = read_figures(path) if os.path.exists(path) else None
        missing = figures.get("missing") if figures else None
        if figures is not None and "done" not in figures:
            figures = None
        runs.append({"level": level, "mode": mode, "corner": corner, "path": path, "figures": figures,
                     "trouble": f"missing input {missing[0]}" if missing else f"the timing session did not finish, see {path[:-4]}.log"})
    return runs


def judge_flat(runs, out):
    rows, faults = [], []
    for run in runs:
        figures = run["figures"]
        name = f"{run['mode']} {run['corner']}"
        if figures is None:
            faults.append(f"{name}: {run['trouble']}")
            continue
        setup, setup_total = float(figures["setup_wns"][0]), float(figures["setup_tns"][0])
        hold, hold_total = float(figures["hold_wns"][0]), float(figures["hold_tns"][0])
        bare = int(figures["unannotated"][0])
        rows.append(f"{run['mode']:6s} {run['corner']:6s} {setup:9.3f} {setup_total:11.3f} {hold:9.3f} {hold_total:11.3f} {bare:7d}")
        if bare:
            faults.append(f"{name}: {bare} driven nets have no parasitics, such as {figures['unannotated'][1]}")
        if setup < 0:
            faults.append(f"{name}: setup WNS {setup:.3f} ns, TNS {setup_total:.3f} ns")
        if hold < 0:
            faults.append(f"{name}: hold WNS {hold:.3f} ns, TNS {hold_total:.3f} ns")
    with open(os.path.join(out, "flat_timing.txt"), "w") as stream:
        stream.write("mode   corner  setup_wns   setup_tns  hold_wns    hold_tns   bare\n")
        stream.write("\n".join(rows) + "\n")
    print(open(os.path.join(out, "flat_timing.txt")).read(), end="")
    if faults:
        return False, "; ".join(faults[:4])
    worst_setup = min(float(run["figures"]["setup_wns"][0]) for run in runs)
    worst_hold = min(float(run["figures"]["hold_wns"][0]) for run in runs)
    return True, f"flat over both levels in {len(runs)} mode and corner runs, worst setup {worst_setup:+.3f} ns, worst hold {worst_hold:+.3f} ns"


def judge_slew(runs, constraints, out):
    faults, rows, unset = [], [], []
    limited = {level: set() for level in constraints}
    for run in runs:
        if run["figures"] is not None:
            for limit in run["figures"]["clock_path_limit"]:
                limited.setdefault(run["level"], set()).add(run["mode"])
    for level, path in constraints.items():
        if not limited.get(level):
            unset.append(path)
    for run in runs:
        figures = run["figures"]
        name = f"{run['level']} {run['mode']} {run['corner']}"
        if figures is None:
            faults.append(f"{name}: {run['trouble']}")
            continue
        if int(figures["clock_pins"][0]) == 0:
            faults.append(f"{name}: no clock tree pin was found")
            continue
        limits = {}
        for limit in figures["clock_path_limit"]:
            value, clocks = float(limit[0]), limit[1:]
            for clock in clocks:
                limits[clock] = min(limits.get(clock, value), value)
        worst, over = None, []
        for pin, slew, *clocks in figures["clock_slew"]:
            slew = float(slew)
            if worst is None or slew > worst[1]:
                worst = (pin, slew)
            bound = min((limits[clock] for clock in clocks if clock in limits), default=None)
            if bound is not None and slew > bound:
                over.append((slew - bound, pin, slew, bound))
        over.sort(reverse=True)
        bound_text = ", ".join(f"{clock} {value:g}" for clock, value in sorted(limits.items())) or "none"
        rows.append(f"{name}: {figures['clock_pins'][0]} pins, worst {worst[1]:.3f} ns at {worst[0]}, limit {bound_text}, {len(over)} over")
        if over:
            faults.append(f"{name}: {len(over)} clock pins over the limit, worst {over[0][2]:.3f} ns against {over[0][3]:g} at {over[0][1]}")
    with open(os.path.join(out, "clock_slew.txt"), "w") as stream:
        stream.write("\n".join(rows) + "\n")
    print("\n".join(rows))
    if len(unset) == len(constraints):
        faults.insert(0, f"no set_max_transition -clock_path in {' or '.join(unset)}, so the clock slew has no limit to meet")
    if faults:
        return False, "; ".join(faults[:4])
    note = f" ({' and '.join(unset)} set none)" if unset else ""
    return True, f"every clock tree pin within its clock-path slew limit in {len(runs)} runs{note}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("what", choices=("flat", "slew"))
    parser.add_argument("--run", action="append", required=True, help="LEVEL:MODE:CORNER:FIGURES")
    parser.add_argument("--constraints", action="append", default=[], help="LEVEL:SDC")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    runs = parse_runs(arguments.run)
    if arguments.what == "flat":
        passed, text = judge_flat(runs, arguments.out)
    else:
        constraints = dict(entry.split(":", 1) for entry in arguments.constraints)
        passed, text = judge_slew(runs, constraints, arguments.out)
    line = f"{'PASS' if passed else 'FAIL'}: {text}"
    print(line)
    with open(os.path.join(arguments.out, "verdict.txt"), "w") as stream:
        stream.write(line + "\n")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
