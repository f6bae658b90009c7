#!/usr/bin/env python3
import argparse
import sys


def read_flow(path):
    rows = {}
    with open(path) as stream:
        header = stream.readline().split()
        if header != ["mode", "corner", "spare", "setup_ns", "hold_ns"]:
            sys.exit(f"paths: {path} does not start with the flow's columns")
        for line in stream:
            mode, corner, spare, setup, hold = line.split()
            rows[(mode, corner, spare)] = (setup, hold)
    return rows


def read_signoff(paths):
    rows = {}
    for path in paths:
        with open(path) as stream:
            for line in stream:
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 5:
                    sys.exit(f"paths: cannot read {line.strip()!r} in {path}")
                mode, corner, spare, setup, hold = fields
                rows[(mode, corner.split("_")[0], spare)] = (setup, hold)
    return rows


def main():
    parser = argparse.ArgumentParser(description="Set the used spares' slack at sign-off beside the flow's.")
    parser.add_argument("--flow", required=True)
    parser.add_argument("--signoff", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    flow = read_flow(args.flow)
    signoff = read_signoff(args.signoff)
    if set(flow) != set(signoff):
        sys.exit(f"paths: the flow has {len(flow)} rows and sign-off {len(signoff)}, not the same spares, modes "
                 f"and corners")
    with open(args.out, "w") as out:
        out.write(f"{'mode':6} {'corner':6} {'spare':22} {'setup_flow':>10} {'setup_signoff':>13} "
                  f"{'hold_flow':>9} {'hold_signoff':>12}\n")
        for key in sorted(flow, key=lambda key: (key[0], ["slow", "typ", "fast"].index(key[1]), key[2])):
            mode, corner, spare = key
            out.write(f"{mode:6} {corner:6} {spare:22} {flow[key][0]:>10} {signoff[key][0]:>13} "
                      f"{flow[key][1]:>9} {signoff[key][1]:>12}\n")


if __name__ == "__main__":
    main()
