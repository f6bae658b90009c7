import argparse
import fnmatch
import json
import math
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "signoff"))
from netlist import Design, NetlistError, read_lef_pins, read_liberty, read_netlists  # noqa: E402

TOLERANCE_MW = 0.005                       # half the last digit that the tables print
WINDOW_TOLERANCE_NS = 0.001

CLASSES = [
    ("partition", "hardened partitions"),
    ("sram", "SRAMs"),
    ("gated", "gated registers"),
    ("free", "free registers"),
    ("gate", "clock gates"),
    ("tree", "clock tree buffers"),
    ("lead", "read-register lead buffers"),
    ("other", "other logic"),
]

# REGISTER GROUPS
# Each group lists its registers as (name, leading indices), and names the probe's count of the cycles in which it
# loads. The names are those of both the free-running and the gated RTL. entry_q is one packed vector of
# 4 x 4 x 64 bits, so synthesis may name its bits by one flat index.
PACKED = {"u_merge.entry_q": (4, 4, 64)}


def lane_groups():
    groups = [("u_records.record_q", "clk", "record_q", [("u_records.record_q", ())])]
    for entry in range(8):
        groups.append((f"u_records.queue_q[{entry}]", "clk", f"queue_q[{entry}]", [("u_records.queue_q", (entry,))]))
    groups += [
        ("u_records.rec_data", "clk", "rec_data", [("u_records.rec_data", ())]),
        ("u_control.request_*", "clk", "request",
         [("u_control.request_write_q", ()), ("u_control.request_address_q", ()), ("u_control.request_data_q", ())]),
        ("u_control.segment, keep_head", "clk", "segment", [("u_control.segment", ()), ("u_control.keep_head", ())]),
        ("u_control.cfg_rdata", "clk", "cfg_rdata", [("u_control.cfg_rdata", ())]),
    ]
    for slot in range(2):
        groups.append((f"u_capture slot {slot}", "clk", f"capture_slot[{slot}]",
                       [("u_capture.segment_q", (slot,)), ("u_capture.keep_head_q", (slot,))]))
    return groups


def top_groups():
    groups = []
    for lane in range(4):
        for entry in range(4):
            groups.append((f"u_merge.entry_q[{lane}][{entry}]", "clk", f"entry_q[{lane}][{entry}]",
                           [("u_merge.entry_q", (lane, entry))]))
    groups += [
        ("u_config.access_*_q", "clk", "access",
         [("u_config.access_write_q", ()), ("u_config.access_addr_q", ()), ("u_config.access_wdata_q", ())]),
        ("u_config.cfg_*_q, read_lane_q", "clk", "decode",
         [("u_config.cfg_write_q", ()), ("u_config.cfg_addr_q", ()), ("u_config.cfg_wdata_q", ()),
          ("u_config.read_lane_q", ())]),
        ("u_config.seg_start_q", "clk", "seg_start_q", [("u_config.seg_start_q", ())]),
        ("u_config.rdata_hold", "clk", "rdata_hold", [("u_config.rdata_hold", ())]),
        ("u_config.record_count_q", "clk", "record_count_q", [("u_config.record_count_q", ())]),
        ("u_config.hold_count_q", "clk", "hold_count_q", [("u_config.hold_count_q", ())]),
        ("u_regs.hold_*", "reg_clk", "hold", [("u_regs.hold_write", ()), ("u_regs.hold_addr", ()), ("u_regs.hold_wdata", ())]),
        ("u_regs.reg_rdata", "reg_clk", "reg_rdata", [("u_regs.reg_rdata", ())]),
    ]
    return groups


GROUPS = {"dse_lane": lane_groups, "dse_top": top_groups}
REGISTER_NAME = re.compile(r"^(?P<base>.*?)(?P<indices>(?:\[\d+\])*)(?:\$.*)?$")


class Failure(Exception):
    pass


def need(path):
    if not os.path.isfile(path):
        raise Failure(f"missing input {path}")
    return path


def register_bits(name):
    """A flop's register name and its indices, with a packed vector's flat index unfolded."""
    match = REGISTER_NAME.match(name)
    base = match.group("base")
    indices = tuple(int(value) for value in re.findall(r"\[(\d+)\]", match.group("indices")))
    if base in PACKED and len(indices) == 1:
        unfolded = []
        flat = indices[0]
        for size in reversed(PACKED[base]):
            unfolded.insert(0, flat % size)
            flat //= size
        indices = tuple(unfolded)
    return base, indices


# INPUTS
def read_instances(path):
    rows = {}
    with open(need(path)) as stream:
        line = stream.readline()
        header = line.rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise Failure(f"{path}: unexpected header {header}")
        for number, line in enumerate(stream, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise Failure(f"{path}:{number}: cannot parse the line {line.strip()!r}")
            try:
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except ValueError:
                raise Failure(f"{path}:{number}: cannot parse the line {line.strip()!r}")
            if not all(math.isfinite(value) for value in (internal, switching, leakage, total)):
                raise Failure(f"{path}:{number}: a power that is not a number")
            if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-15:
                raise Failure(f"{path}:{number}: the parts of {fields[0]} do not add up to its total")
            if fields[0] in rows:
                raise Failure(f"{path}:{number}: {fields[0]} is listed twice")
            rows[fields[0]] = (fields[1], total)
        if not line.endswith("\n"):
            raise Failure(f"{path}: the last line is cut short")
    if not rows:
        raise Failure(f"{path} lists no instance")
    return rows


def read_figures(path):
    with open(need(path)) as stream:
        try:
            report = json.load(stream)
        except json.JSONDecodeError as error:
            raise Failure(f"{path}: {error}")
    power = report.get("checks", {}).get("power", {})
    figures = {}
    for key in ("power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw",
                "pad_power_mw", "workload_ns", "bench_power_from_ns", "bench_power_to_ns"):
        value = report.get("figures", {}).get(key)
        if value is None and key in power.get("figures", {}):
            value = power["figures"][key].get("value")
        if not isinstance(value, (int, float)):
            raise Failure(f"{path} has no figure {key}")
        figures[key] = float(value)
    figures["notes"] = power.get("notes", [])
    return figures


def read_probe(path):
    """Clock cycles in the window and the load counts, with the window as the probe and the testbench saw it."""
    probe = {"loads": {}, "cycles": {}}
    bench = {}
    passed = False
    with open(need(path)) as stream:
        for number, line in enumerate(stream, start=1):
            words = line.split()
            if line.startswith("BENCH PASS"):
                passed = True
            if len(words) == 3 and words[0] == "FIGURE" and words[1] in ("power_from_ns", "power_to_ns"):
                bench[words[1]] = float(words[2])
            if not words or words[0] != "PROBE":
                continue
            try:
                if words[1] == "window" and len(words) == 5 and words[4] == "ns":
                    probe["window"] = (float(words[2]), float(words[3]))
                elif words[1] == "cycles" and len(words) == 4:
                    probe["cycles"][words[2]] = int(words[3])
                elif words[1] == "loads" and len(words) == 6:
                    probe["loads"][(words[2], words[3])] = (words[4], int(words[5]))
                else:
                    raise ValueError
            except ValueError:
                raise Failure(f"{path}:{number}: cannot parse the line {line.strip()!r}")
    if not passed:
        raise Failure(f"{path}: the workload run did not pass")
    if "window" not in probe:
        raise Failure(f"{path}: the probe saw no complete window")
    for key, index in (("power_from_ns", 0), ("power_to_ns", 1)):
        if key not in bench:
            raise Failure(f"{path}: the testbench printed no {key}")
        if abs(bench[key] - probe["window"][index]) > WINDOW_TOLERANCE_NS:
            raise Failure(f"{path}: the probe's window {probe['window']} is not the testbench's "
                          f"({bench['power_from_ns']}, {bench['power_to_ns']})")
    for clock in ("clk", "reg_clk"):
        if not probe["cycles"].get(clock):
            raise Failure(f"{path}: no {clock} cycles in the window")
    return probe


# CLOCK NETWORK
def clock_network(design, clocks, macros):
    """Role of every cell on the clock network, and the clock root (a port or a clock gate) of every sink."""
    roles = {}
    roots = {}
    reached = {}
    strays = []
    assigned = defaultdict(list)
    for left, right in design.module.assigns:
        assigned[right].append(left)
    todo = []
    for clock in clocks:
        if design.driver.get(clock) != ("port", clock):
            raise Failure(f"the netlist has no clock port {clock}")
        todo.append((clock, clock))
    while todo:
        net, root = todo.pop()
        if net in reached:
            if reached[net] != root:
                raise Failure(f"the clock net {net} is reached from both {reached[net]} and {root}")
            continue
        reached[net] = root
        todo.extend((left, root) for left in assigned.get(net, []))
        for instance, pin in design.loads.get(net, []):
            if instance == "port":
                continue
            if design.instances[instance] in macros:
                roots[instance] = root
                continue
            cell = design.cell_of(instance)
            if cell is None:
                raise Failure(f"{instance} ({design.instances[instance]}) has no Liberty view")
            follower = cell.follower()
            if cell.clock_gate and pin in cell.clock_pins:
                roles[instance] = "gate"
                roots[instance] = root
                todo.append((design.pin_net[(instance, cell.outputs[0])], instance))
            elif cell.register and pin == cell.register:
                roots[instance] = root
            elif follower and follower[0] == pin:
                roles[instance] = "buffer"
                roots[instance] = root
                output = design.pin_net.get((instance, cell.outputs[0]))
                if output:
                    todo.append((output, root))
            else:
                strays.append(f"{instance}/{pin} ({design.instances[instance]})")
    if strays:
        raise Failure(f"the clock reaches {len(strays)} pins that are neither a clock pin nor a buffer input, "
                      f"first {', '.join(strays[:5])}")
    return roles, roots


# CLASSES
def classify(design, cells, instances, roles, roots, srams, partitions, leads):
    classes = {}
    for name, (cell_name, _) in instances.items():
        master = design.instances.get(name)
        if master is None:
            cell = cells.get(cell_name)
            if cell is None or cell.outputs:
                raise Failure(f"{name} ({cell_name}) has power but is not in the netlist")
            classes[name] = "other"
            continue
        if master != cell_name:
            raise Failure(f"{name} is a {master} in the netlist but a {cell_name} in the power table")
        cell = cells.get(master)
        if master in partitions:
            classes[name] = "partition"
        elif master in srams:
            classes[name] = "sram"
        elif roles.get(name) == "gate":
            classes[name] = "gate"
        elif roles.get(name) == "buffer":
            classes[name] = "lead" if any(fnmatch.fnmatchcase(name, pattern) for pattern in leads) else "tree"
        elif cell is None:
            raise Failure(f"{name} ({master}) has no Liberty view and is not a macro")
        elif cell.register or cell.latch:
            if name not in roots:
                raise Failure(f"the clock pin of {name} is not reached from the clock ports")
            classes[name] = "gated" if roots[name] in roles else "free"
        else:
            classes[name] = "other"
    missing = [name for name in design.instances if name not in instances]
    if missing:
        raise Failure(f"{len(missing)} instances of the netlist have no power, first {', '.join(missing[:5])}")
    return classes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(GROUPS))
    parser.add_argument("--instances", required=True, help="sign-off's power of each instance")
    parser.add_argument("--report", required=True, help="sign-off's report.json of the level")
    parser.add_argument("--netlist", required=True, help="the final netlist that sign-off read")
    parser.add_argument("--liberty", required=True, help="the standard cells' typical library")
    parser.add_argument("--lef", action="append", default=[], help="LEF of a macro master, for its pin directions")
    parser.add_argument("--clock", action="append", required=True, help="clock port")
    parser.add_argument("--sram", action="append", default=[], help="SRAM master")
    parser.add_argument("--partition", action="append", default=[],
                        help="MASTER=REPORT: a hardened partition counted at its own sign-off's power")
    parser.add_argument("--lead", action="append", default=[], help="name pattern of the read-register lead buffers")
    parser.add_argument("--lane", default="lane0", help="the lane whose load rates stand in the lane table")
    parser.add_argument("--probe", required=True, help="log of the workload run with the load probe")
    parser.add_argument("--title", default="")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    def finish(passed, text):
        line = f"{'PASS' if passed else 'FAIL'}: {arguments.level}: {text}"
        print(line)
        with open(os.path.join(arguments.out, "verdict.txt"), "w") as stream:
            stream.write(line + "\n")
        sys.exit(0 if passed else 1)

    try:
        instances = read_instances(arguments.instances)
        figures = read_figures(arguments.report)
        probe = read_probe(arguments.probe)
        partitions = {}
        for item in arguments.partition:
            master, _, report = item.partition("=")
            partitions[master] = read_figures(report)["power_mw"]
        cells = read_liberty([need(arguments.liberty)])
        masters = read_lef_pins([need(path) for path in arguments.lef])
        design = Design(read_netlists([need(arguments.netlist)]), arguments.level, cells, masters)
        macros = set(arguments.sram) | set(partitions)
        roles, roots = clock_network(design, arguments.clock, macros)
        classes = classify(design, cells, instances, roles, roots, set(arguments.sram), partitions, arguments.lead)
    except (Failure, NetlistError, OSError) as error:
        finish(False, str(error))

    # CLASS SUMS
    count = defaultdict(int)
    power = defaultdict(float)
    for name, kind in classes.items():
        count[kind] += 1
        power[kind] += instances[name][1] * 1e3
    own_partitions = power["partition"]
    power["partition"] = sum(partitions[design.instances[name]] for name, kind in classes.items() if kind == "partition")

    # AGREEMENT WITH SIGN-OFF
    checks = [
        ("macros", power["sram"] + power["partition"], figures["macro_power_mw"]),
        ("sequential", power["gated"] + power["free"], figures["sequential_power_mw"]),
        ("clock", power["gate"] + power["tree"] + power["lead"], figures["clock_power_mw"]),
        ("combinational", power["other"], figures["combinational_power_mw"] + figures["pad_power_mw"]),
        ("total", sum(power.values()), figures["power_mw"]),
    ]
    misses = [f"{name} {ours:.4f} mW against sign-off's {theirs:.4f} mW" for name, ours, theirs in checks
              if abs(ours - theirs) > TOLERANCE_MW]
    if own_partitions > TOLERANCE_MW:
        misses.append(f"the partitions' own rows hold {own_partitions:.4f} mW, which sign-off does not count")

    # REGISTER GROUPS
    window_ns = probe["window"][1] - probe["window"][0]
    if abs(window_ns - figures["workload_ns"]) > WINDOW_TOLERANCE_NS:
        misses.append(f"the probe's window is {window_ns:.3f} ns long, sign-off's {figures['workload_ns']:.3f} ns")
    flop_register = {name: register_bits(name) for name, kind in classes.items() if kind in ("gated", "free")}
    gate_power = defaultdict(float)
    gate_sinks = defaultdict(set)
    for name, kind in classes.items():
        if kind in ("tree", "lead") and roots.get(name) in roles:
            gate_power[roots[name]] += instances[name][1] * 1e3
        if kind == "gate":
            gate_power[name] += instances[name][1] * 1e3
    for name, root in roots.items():
        if root in roles and name in flop_register:
            gate_sinks[root].add(name)
    rows = []
    grouped = set()
    for label, clock, key, registers in GROUPS[arguments.level]():
        members = [name for name, (base, indices) in flop_register.items()
                   if any(base == register and indices[:len(lead)] == lead for register, lead in registers)]
        if not members:
            misses.append(f"no flop of the group {label} in the netlist")
            continue
        grouped.update(members)
        gates = sorted({roots[name] for name in members if roots[name] in roles})
        shared = [gate for gate in gates if not gate_sinks[gate] <= set(members)]
        if arguments.level == "dse_lane":
            counts = [probe["loads"].get((f"lane{lane}", key)) for lane in range(4)]
            own = probe["loads"].get((arguments.lane, key))
        else:
            counts = [probe["loads"].get(("top", key))]
            own = counts[0]
        if own is None or None in counts:
            misses.append(f"the probe has no count for the group {label}")
            continue
        if any(sampled != clock for sampled, _ in counts):
            misses.append(f"the probe counts the group {label} on another clock than {clock}")
        cycles = probe["cycles"][clock]
        rates = [100.0 * loads / cycles for _, loads in counts]
        rows.append({
            "group": label, "clock": clock, "flops": len(members),
            "gated": sum(1 for name in members if classes[name] == "gated"), "gates": len(gates),
            "loads": own[1], "cycles": cycles, "rate": 100.0 * own[1] / cycles, "low": min(rates), "high": max(rates),
            "flop_mw": sum(instances[name][1] for name in members) * 1e3,
            "gate_mw": sum(gate_power[gate] for gate in gates if gate not in shared),
            "shared": len(shared),
        })
    if len(grouped) != sum(row["flops"] for row in rows):
        misses.append("a flop falls into two register groups")

    # REPORT
    total = sum(power.values())
    own = total - power["partition"]
    window = re.search(r"activity is counted from ([0-9.]+) to ([0-9.]+) ns", " ".join(figures["notes"]))
    signed = f"{float(window.group(1)):.1f} to {float(window.group(2)):.1f} ns" if window else "a window it does not state"
    lines = [arguments.title] if arguments.title else []
    lines.append(f"{arguments.level}: sign-off power {figures['power_mw']:.2f} mW over {signed} of sign-off's workload run; "
                 f"load rates over {probe['window'][0]:.1f} to {probe['window'][1]:.1f} ns of the RTL workload run "
                 f"({probe['cycles']['clk']} clk and {probe['cycles']['reg_clk']} reg_clk cycles)")
    lines.append("")
    lines.append(f"  {'group':28s} {'cells':>7s} {'mW':>8s} {'share':>7s}")
    for kind, label in CLASSES:
        if kind != "partition":
            lines.append(f"  {label:28s} {count[kind]:7d} {power[kind]:8.2f} {100.0 * power[kind] / own:6.1f}%")
    if count["partition"]:
        lines.append(f"  {'own logic':28s} {sum(count.values()) - count['partition']:7d} {own:8.2f}")
        lines.append(f"  {'lane partitions':28s} {count['partition']:7d} {power['partition']:8.2f}")
    lines.append(f"  {'total':28s} {sum(count.values()):7d} {total:8.2f}")
    lines.append("")
    lines.append("  Shares are of the level's own logic.")
    if count["partition"]:
        each = ", ".join(f"{master} at {value:.2f} mW" for master, value in sorted(partitions.items()))
        lines.append(f"  The partitions are macros here and count at their own sign-off run's power ({each} each), "
                     f"as sign-off counts them; their own rows in the instance table hold {own_partitions:.2f} mW.")
    lines.append(f"  Sign-off: clock {figures['clock_power_mw']:.2f}, sequential {figures['sequential_power_mw']:.2f}, "
                 f"combinational {figures['combinational_power_mw']:.2f}, macro {figures['macro_power_mw']:.2f}, "
                 f"total {figures['power_mw']:.2f} mW.")
    lines.append(f"  Clock gates drive {count['gated']} of {count['gated'] + count['free']} flops, and "
                 f"{sum(1 for name, kind in classes.items() if kind in ('tree', 'lead') and roots.get(name) in roles)} "
                 f"clock buffers sit below a gate.")
    lines.append("")
    lane_note = f"{arguments.lane}, with the range over lanes 0 to 3" if arguments.level == "dse_lane" else ""
    lines.append(f"  {'register group':32s} {'clock':>7s} {'flops':>6s} {'gated':>6s} {'gates':>6s} {'loads':>6s} "
                 f"{'rate':>7s} {'range':>13s} {'flops mW':>9s} {'gates mW':>9s}")
    for row in rows:
        spread = f"{row['low']:.2f}-{row['high']:.2f}%" if arguments.level == "dse_lane" else ""
        gates = f"{row['gate_mw']:.3f}" + ("*" if row["shared"] else "")
        lines.append(f"  {row['group']:32s} {row['clock']:>7s} {row['flops']:6d} {row['gated']:6d} {row['gates']:6d} "
                     f"{row['loads']:6d} {row['rate']:6.2f}% {spread:>13s} {row['flop_mw']:9.3f} {gates:>9s}")
    group_flops = sum(row["flops"] for row in rows)
    lines.append(f"  {'all groups':32s} {'':7s} {group_flops:6d} {sum(row['gated'] for row in rows):6d} "
                 f"{sum(row['gates'] for row in rows):6d} {'':6s} {'':7s} {'':13s} "
                 f"{sum(row['flop_mw'] for row in rows):9.3f} {sum(row['gate_mw'] for row in rows):9.3f}")
    lines.append("")
    lines.append("  The rate is the share of the window's cycles of the group's clock in which its load condition is true"
                 + (f" ({lane_note})." if lane_note else "."))
    lines.append("  Gates mW counts each group's own clock gates and the clock buffers below them"
                 + ("; * marks a gate that also drives other flops, left out." if any(row["shared"] for row in rows)
                    else "."))

    with open(os.path.join(arguments.out, "groups.txt"), "w") as stream:
        stream.write("\n".join(lines) + "\n")
    with open(os.path.join(arguments.out, "groups.tsv"), "w") as stream:
        stream.write("level\tkind\tgroup\tcells\tpower_mw\tload_rate_pct\n")
        for kind, label in CLASSES:
            stream.write(f"{arguments.level}\tclass\t{label}\t{count[kind]}\t{power[kind]:.6f}\t\n")
        for row in rows:
            stream.write(f"{arguments.level}\tregisters\t{row['group']}\t{row['flops']}\t{row['flop_mw']:.6f}\t"
                         f"{row['rate']:.4f}\n")
    print("\n".join(lines))
    if misses:
        finish(False, "; ".join(misses))
    finish(True, f"{total:.2f} mW split by group, with the macro, sequential, clock, combinational and total sums "
                 f"within {TOLERANCE_MW} mW of sign-off's figures")


if __name__ == "__main__":
    main()
