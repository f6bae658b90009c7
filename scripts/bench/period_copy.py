#!/usr/bin/env python3
"""Writes copies of a level's design description and sign-off configuration with another clk period."""
import argparse
import json
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--config", required=True, help="the level's sign-off configuration")
parser.add_argument("--period", required=True, type=float, help="clk period in ns")
parser.add_argument("--out", required=True, help="folder for the two copies")
args = parser.parse_args()

config = pathlib.Path(args.config)
text = config.read_text()
lines = re.findall(r'^design = "([^"]+)"$', text, re.M)
if len(lines) != 1:
    sys.exit(f"{config}: expected one design line, found {len(lines)}")

description = json.loads(pathlib.Path(lines[0]).read_text())
clocks = [clock for clock in description["clocks"] if clock["port"] == "clk"]
if len(clocks) != 1:
    sys.exit(f"{lines[0]}: expected one clk entry, found {len(clocks)}")
clocks[0]["period_ns"] = args.period
clocks[0]["target_ns"] = args.period

out = pathlib.Path(args.out)
out.mkdir(parents=True, exist_ok=True)
copy = out / "design.json"
copy.write_text(json.dumps(description, indent=2) + "\n")
(out / config.name).write_text(text.replace(f'design = "{lines[0]}"', f'design = "{copy}"'))
print(f"{config.stem}: clk {args.period} ns in {out}")
