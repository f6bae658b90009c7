import argparse
import csv
import json
import os
import re
import sys
from collections import defaultdict

SLACK = 0.01                               # um, how far a node may lie outside a tap
AGREEMENT_MV = 0.01                        # own solve against the sign-off run


class Failure(Exception):
    pass


def need(path):
    if not os.path.exists(path):
        raise Failure(f"missing input {path}")
    return path


def report_drops(path):
    """Worst drop of each net from a sign-off report: percent, millivolts, instance and place."""
    with open(need(path)) as stream:
        report = json.load(stream)
    drops = {}
    for item in report.get("checks", {}).get("ir", {}).get("items", []):
        found = re.match(r"drop/(\S+)$", item.get("name", ""))
        text = re.match(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \(([-\d.]+), ([-\d.]+)\)", item.get("text", ""))
        if found and text:
            drops[found.group(1)] = {"pct": float(text.group(1)), "limit": float(text.group(2)), "mv": float(text.group(3)),
                                     "at": f"{text.group(4)} ({text.group(5)}, {text.group(6)})"}
    if set(drops) != {"VDD", "VSS"}:
        raise Failure(f"{path}: the ir check gives no drop for both VDD and VSS")
    power = report.get("figures", {}).get("power_mw")
    if power is None:
        raise Failure(f"{path}: no power_mw figure")
    return drops, power


def supply_volts(log):
    with open(need(log)) as stream:
        found = re.search(r"Supply voltage\s*:\s*(\S+) V", stream.read())
    if not found:
        raise Failure(f"{log}: no supply voltage")
    return float(found.group(1))


def solve_figures(log):
    """Worst drop in millivolts and total power of each net from the own solve's log."""
    figures = {}
    net = None
    with open(need(log)) as stream:
        for line in stream:
            if line.startswith("Net "):
                net = line.split(":")[1].strip()
            elif line.startswith("Total power") and net:
                figures.setdefault(net, {})["watts"] = float(line.split(":")[1].split()[0])
            elif line.startswith("Worstcase IR drop") and net:
                figures.setdefault(net, {})["mv"] = 1e3 * float(line.split(":")[1].split()[0])
    return figures


def heatmap(path):
    bins = []
    with open(need(path)) as stream:
        rows = csv.reader(stream)
        next(rows, None)
        for row in rows:
            if len(row) != 5:
                raise Failure(f"{path}: unreadable row {','.join(row)}")
            bins.append(tuple(float(value) for value in row))
    if not bins:
        raise Failure(f"{path} holds no drop")
    return bins


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lane-report", required=True)
    parser.add_argument("--top-report", required=True)
    parser.add_argument("--top-ir", required=True, help="the sign-off run's ir folder of the top")
    parser.add_argument("--solve", required=True, help="folder of the own solve of the top")
    parser.add_argument("--pin-layer", required=True, help="layer of the lane supply pins")
    parser.add_argument("--scale", type=float, required=True)
    parser.add_argument("--lane-share", type=float, required=True, help="percent at peak")
    parser.add_argument("--top-share", type=float, required=True, help="percent at peak")
    parser.add_argument("--target", type=float, required=True, help="percent at the scaled power")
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
        lane_drops, lane_mw = report_drops(arguments.lane_report)
        top_drops, top_mw = report_drops(arguments.top_report)
        volts = supply_volts(os.path.join(arguments.top_ir, "VDD.log"))
        solve = solve_figures(os.path.join(arguments.solve, "ir.log"))

        # PLACES
        taps = defaultdict(list)
        pins = defaultdict(list)
        with open(need(os.path.join(arguments.solve, "places.tsv"))) as stream:
            for row in csv.reader(stream, delimiter="\t"):
                if row[0] == "tap" and len(row) == 7:
                    taps[row[1]].append((row[2], tuple(float(value) for value in row[3:7])))
                elif row[0] == "pin" and len(row) == 8 and row[3] == arguments.pin_layer:
                    pins[(row[1], row[2])].append(tuple(float(value) for value in row[4:8]))
                elif row[0] not in ("tap", "pin"):
                    raise Failure(f"places.tsv: unreadable row {' '.join(row)}")
        lanes = sorted({lane for lane, _ in pins})
        if not lanes or any(len(taps[net]) == 0 for net in ("VDD", "VSS")):
            raise Failure("places.tsv names no lane pin or no tap of VDD and VSS")

        lines = []
        rows = {}
        for net in ("VDD", "VSS"):
            # OWN SOLVE AGAINST THE SIGN-OFF RUN
            if net not in solve or "mv" not in solve[net]:
                raise Failure(f"the own solve gives no drop for {net}")
            if abs(solve[net]["mv"] - top_drops[net]["mv"]) > AGREEMENT_MV:
                raise Failure(f"the own solve of {net} gives {solve[net]['mv']:.3f} mV against "
                              f"{top_drops[net]['mv']:.3f} mV of the sign-off run")
            if abs(1e3 * solve[net]["watts"] - top_mw) > 0.005 * top_mw:
                raise Failure(f"the own solve of {net} carries {1e3 * solve[net]['watts']:.1f} mW against {top_mw:.1f} mW")

            # DROP AT THE LANE PINS
            # A map bin holds the worst node inside it. Bins that reach past a lane's pins into the spine or a channel
            # would take the top's own straps there, so only bins inside the span of the lane's pins count.
            bins = heatmap(os.path.join(arguments.solve, f"{net}_{arguments.pin_layer}.csv"))
            lane_pin = {}
            lane_place = {}
            for lane in lanes:
                boxes = pins[(lane, net)]
                span = (min(box[0] for box in boxes), min(box[1] for box in boxes),
                        max(box[2] for box in boxes), max(box[3] for box in boxes))
                found = [(value, box) for *box, value in bins
                         if span[0] <= box[0] and box[2] <= span[2] and span[1] <= box[1] and box[3] <= span[3]
                         and any(overlaps(box, pin) for pin in boxes)]
                if not found:
                    raise Failure(f"the {net} map has no drop over the pins of {lane}")
                value, box = max(found)
                lane_pin[lane] = value
                lane_place[lane] = f"{lane} ({(box[0] + box[2]) / 2:.0f}, {(box[1] + box[3]) / 2:.0f})"
            worst_lane = max(lane_pin, key=lane_pin.get)

            # SUMS AND SHARES
            scale = arguments.scale
            share_lane = arguments.lane_share
            share_top = arguments.top_share
            total_limit = arguments.target / scale
            entries = [
                ("lane, own grid", lane_drops[net]["mv"], share_lane, lane_drops[net]["at"]),
                ("top, worst cell", top_drops[net]["mv"], share_top, top_drops[net]["at"]),
                ("top, at the lane pins", lane_pin[worst_lane], share_top, lane_place[worst_lane]),
                ("lane pins plus lane", lane_pin[worst_lane] + lane_drops[net]["mv"], total_limit,
                 f"{worst_lane} plus the lane's worst"),
            ]
            rows[net] = {"entries": entries, "lane_pin": lane_pin}
            lines.append(f"{net} (supply {volts:.2f} V), static drop at the peak workload and at {scale} times it")
            lines.append(f"  {'level':24s} {'peak mV':>8s} {'peak %':>7s} {'limit %':>8s} {'x' + str(scale) + ' mV':>9s} "
                         f"{'x' + str(scale) + ' %':>8s} {'limit %':>8s}  where")
            for label, millivolts, limit, where in entries:
                percent = 100 * millivolts / 1e3 / volts
                lines.append(f"  {label:24s} {millivolts:8.3f} {percent:7.3f} {limit:8.2f} {scale * millivolts:9.3f} "
                             f"{scale * percent:8.3f} {scale * limit:8.2f}  {where}")
            lines.append("  lane pins: " + ", ".join(f"{lane} {lane_pin[lane]:.3f} mV" for lane in lanes))
            lines.append("")

        # TAP CURRENTS
        # A segment with one node in a tap carries current out of it, since the tap holds the extreme voltage.
        lines.append(f"tap currents at the peak workload and at {arguments.scale} times it")
        lines.append(f"  {'net':4s} {'tap':>3s} {'x um':>9s} {'y um':>9s} {'edge':>5s} {'peak mA':>8s} {'x' + str(arguments.scale) + ' mA':>9s}")
        tap_rows = []
        for net in ("VDD", "VSS"):
            path = need(os.path.join(arguments.top_ir, f"{net}.current.csv"))
            boxes = [box for layer, box in taps[net]]
            layer_of = [layer for layer, box in taps[net]]
            amps = [0.0] * len(boxes)

            def inside(layer, x, y):
                for index, box in enumerate(boxes):
                    if layer == layer_of[index] and box[0] - SLACK <= x <= box[2] + SLACK and box[1] - SLACK <= y <= box[3] + SLACK:
                        return index
                return None

            with open(path) as stream:
                segments = csv.reader(stream)
                next(segments, None)
                for row in segments:
                    if len(row) != 7:
                        raise Failure(f"{path}: unreadable row {','.join(row)}")
                    first = inside(row[0], float(row[1]), float(row[2]))
                    second = inside(row[3], float(row[4]), float(row[5]))
                    if (first is None) != (second is None):
                        amps[first if first is not None else second] += abs(float(row[6]))
            expected = top_mw / volts
            if abs(1e3 * sum(amps) - expected) > 0.01 * expected:
                raise Failure(f"the {net} taps carry {1e3 * sum(amps):.2f} mA, the load {expected:.2f} mA")
            order = sorted(range(len(boxes)), key=lambda index: boxes[index][0])
            die_top = max(box[3] for box in boxes)
            for number, index in enumerate(order, 1):
                box = boxes[index]
                edge = "north" if box[3] >= die_top - SLACK else "south"
                tap_rows.append((net, number, (box[0] + box[2]) / 2, (box[1] + box[3]) / 2, edge, 1e3 * amps[index]))
                lines.append(f"  {net:4s} {number:3d} {(box[0] + box[2]) / 2:9.2f} {(box[1] + box[3]) / 2:9.2f} {edge:>5s} "
                             f"{1e3 * amps[index]:8.2f} {arguments.scale * 1e3 * amps[index]:9.2f}")
            lines.append(f"  {net} together {1e3 * sum(amps):.2f} mA, the load {expected:.2f} mA ({top_mw:.1f} mW at {volts:.2f} V)")
        lines.append(f"power: top {top_mw:.2f} mW, each lane {lane_mw:.2f} mW, from the sign-off runs")
        lines.append("Static drop is linear in the load current, so the scaled columns are the peak columns times the scale.")
    except (Failure, OSError, ValueError, KeyError) as error:
        finish(False, str(error))

    with open(os.path.join(arguments.out, "ir_drop.txt"), "w") as stream:
        stream.write("\n".join(lines) + "\n")
    with open(os.path.join(arguments.out, "ir_drop.json"), "w") as stream:
        json.dump({"volts": volts, "scale": arguments.scale, "rails": rows, "taps": tap_rows}, stream, indent=1)
    print("\n".join(lines))

    over = []
    for net, rail in rows.items():
        for label, millivolts, limit, where in rail["entries"]:
            if 100 * millivolts / 1e3 / volts > limit:
                over.append(f"{net} {label} at {100 * millivolts / 1e3 / volts:.3f}% against {limit:.2f}%")
    if over:
        finish(False, "; ".join(over))
    worst = max((rail["entries"][3][1], net) for net, rail in rows.items())
    finish(True, f"worst sum of both levels {worst[1]} at {arguments.scale * 100 * worst[0] / 1e3 / volts:.3f}% "
                 f"at {arguments.scale} times peak, against {arguments.target:.1f}%")


if __name__ == "__main__":
    main()
