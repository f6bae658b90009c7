import argparse
import os
import re
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", action="append", required=True, help="design, model or bench file, in order")
    parser.add_argument("--filelist", action="append", default=[], help="file of design sources, one a line")
    parser.add_argument("--bench-top", required=True)
    parser.add_argument("--simulate", required=True)
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    log = os.path.join(arguments.out, "run.log")

    def finish(passed, text):
        line = f"{'PASS' if passed else 'FAIL'}: {text}"
        print(line)
        with open(os.path.join(arguments.out, "verdict.txt"), "w") as stream:
            stream.write(line + "\n")
        sys.exit(0 if passed else 1)

    sources = []
    for filelist in arguments.filelist:
        if not os.path.exists(filelist):
            finish(False, f"missing input {filelist}")
        with open(filelist) as stream:
            sources += [line.split("//")[0].strip() for line in stream if line.split("//")[0].strip()]
    sources += arguments.source
    missing = [path for path in sources if not os.path.exists(path)]
    if missing:
        finish(False, f"missing input {missing[0]}")

    try:
        status = subprocess.run([arguments.simulate, arguments.bench_top, log] + sources,
                                timeout=arguments.timeout).returncode
    except subprocess.TimeoutExpired:
        finish(False, f"the simulation ran past {arguments.timeout} s")

    summary = None
    unknown = []
    with open(log) as stream:
        for line in stream:
            if "UNKNOWN done" in line:
                summary = re.search(r"(\d+) checks, (\d+) unknown", line)
            elif "UNKNOWN " in line:
                unknown.append(line.split("UNKNOWN ", 1)[1].strip())
    if summary is None:
        finish(False, f"the run did not finish (status {status}), see {log}")
    checks, count = int(summary.group(1)), int(summary.group(2))
    if unknown or count or status != 0:
        first = unknown[0] if unknown else f"status {status}"
        finish(False, f"{count} unknown samples of {checks}, first {first}")
    finish(True, f"{checks} samples of the control outputs after reset, none unknown")


if __name__ == "__main__":
    main()
