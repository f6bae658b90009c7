import argparse
import os
import signal
import subprocess
import sys
import time

import klayout.db as db

# CASES
# Each case runs the fill stage on a small layout of its own. A killed case ends one worker with SIGKILL, as the
# kernel does to a process that runs out of memory, while it reads the shapes of its layer.
CASES = [
    ("complete", None, None),
    ("fill_worker_killed", "fill", "Metal2"),
    ("density_worker_killed", "density", "Metal1"),
]
LAYERS = {"Activ": 1, "Metal1": 8, "Metal2": 10, "Metal3": 30}

HARNESS = """
import importlib.util, os, signal, sys
spec = importlib.util.spec_from_file_location("fill", sys.argv[1])
fill = sys.modules["fill"] = importlib.util.module_from_spec(spec)
spec.loader.exec_module(fill)
stage, layer = sys.argv[2], sys.argv[3]
parent = os.getpid()
original = fill.layer_shapes

def layer_shapes(layout, top, number, area=None, datatypes=None):
    drawn = datatypes is None if stage == "fill" else datatypes == [0, fill.FILL]
    if os.getpid() != parent and number == fill.GDS.get(layer) and drawn:
        os.kill(os.getpid(), signal.SIGKILL)
    return original(layout, top, number, area, datatypes)

fill.layer_shapes = layer_shapes
sys.argv = ["fill.py"] + sys.argv[4:]
fill.main()
"""


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--fill", required=True, help="the fill stage's script")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=float, default=60.0)
    return parser.parse_args()


def write_layout(path):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("block")
    macro = layout.create_cell("macro")
    macro.shapes(layout.layer(LAYERS["Metal1"], 0)).insert(db.Box(0, 0, 40000, 30000))
    top.insert(db.CellInstArray(macro.cell_index(), db.Trans(db.Point(150000, 150000))))
    top.shapes(layout.layer(LAYERS["Activ"], 0)).insert(db.Box(0, 0, 300000, 300000))
    for index, layer in enumerate(["Metal1", "Metal2", "Metal3"]):
        shapes = top.shapes(layout.layer(LAYERS[layer], 0))
        for step in range(0, 300000, 20000):
            if index % 2:
                shapes.insert(db.Box(step, 0, step + 2000, 300000))
            else:
                shapes.insert(db.Box(0, step, 300000, step + 2000))
    layout.write(path)


def run_case(arguments, name, stage, layer, layout):
    folder = os.path.join(arguments.out, name)
    os.makedirs(folder, exist_ok=True)
    report = os.path.join(folder, "fill.tsv")
    command = [sys.executable, "-c", HARNESS, os.path.abspath(arguments.fill), stage or "none", layer or "none",
               "--gds", layout, "--top", "block", "--out", os.path.join(folder, "block.gds"), "--report", report,
               "--layers", "Metal1,Metal2,Metal3", "--measure", "Activ", "--keep-out", "macro:Metal1",
               "--threads", "2", "--window", "100", "--step", "50"]
    start = time.monotonic()
    with open(os.path.join(folder, "fill.log"), "w") as log:
        process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            status = process.wait(timeout=arguments.timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return f"FAIL: {name}: the stage had not ended after {arguments.timeout:.0f} s"
    seconds = time.monotonic() - start
    output = open(os.path.join(folder, "fill.log")).read()
    if stage is None:
        rows = open(report).read().splitlines() if os.path.exists(report) else []
        if status != 0 or len(rows) != 5:
            return f"FAIL: {name}: exit code {status} and {len(rows)} report lines, where 0 and 5 were expected"
        return f"PASS: {name}: exit code 0 in {seconds:.1f} s, with the density report"
    if status == 0:
        return f"FAIL: {name}: exit code 0 although the {stage} worker for {layer} was killed"
    lines = [line for line in output.splitlines() if line.startswith("fill:") and layer in line]
    if not lines:
        return f"FAIL: {name}: exit code {status} in {seconds:.1f} s, but no message names {layer}"
    return f"PASS: {name}: exit code {status} in {seconds:.1f} s ({lines[-1]})"


def main():
    arguments = parse_arguments()
    os.makedirs(arguments.out, exist_ok=True)
    layout = os.path.join(arguments.out, "block.gds")
    write_layout(layout)
    verdicts = [run_case(arguments, name, stage, layer, layout) for name, stage, layer in CASES]
    for verdict in verdicts:
        print(verdict)
    with open(os.path.join(arguments.out, "verdict.txt"), "w") as verdict_file:
        verdict_file.write("\n".join(verdicts) + "\n")
    sys.exit(0 if all(verdict.startswith("PASS") for verdict in verdicts) else 1)


if __name__ == "__main__":
    main()
