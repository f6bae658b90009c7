#!/usr/bin/env python3
import os
import re
import sys


def write_case(root, name, definition, settings):
    folder = os.path.join(root, name)
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "check.def"), "w") as out:
        out.write(definition)
    with open(os.path.join(folder, "setup.tcl"), "w") as out:
        out.write(settings)


def main():
    def_path, setup_path, root = sys.argv[1:4]
    definition = open(def_path).read()
    settings = open(setup_path).read()
    bank, capture = "RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist"

    write_case(root, "good", definition, settings)

    # A transition bank pushed 250 um east, into the corridor.
    banks = list(re.finditer(r"(- \S+ %s \+ FIXED \( )(\d+) (\d+)( \) \w+ ;)" % bank, definition))
    east = max(banks, key=lambda match: int(match.group(2)))
    moved = "%s%d %s%s" % (east.group(1), int(east.group(2)) + 250000, east.group(3), east.group(4))
    write_case(root, "macro_in_corridor", definition.replace(east.group(0), moved), settings)

    # The capture bank turned so that its pins face south.
    turned = re.sub(r"(- \S+ %s \+ FIXED \( \d+ \d+ \)) FS ;" % capture, r"\1 N ;", definition)
    write_case(root, "capture_turned", turned, settings)

    # One data pin moved to the north edge.
    height = int(re.search(r"DIEAREA \( 0 0 \) \( \d+ (\d+) \)", definition).group(1))
    pin = re.search(r"(- cap_valid .*?\+ (?:PLACED|FIXED) \( )(\d+) (\d+)( \) )N ;", definition, re.S)
    north = "%s%s %d%sS ;" % (pin.group(1), pin.group(2), height, pin.group(4))
    write_case(root, "pin_on_north", definition.replace(pin.group(0), north), settings)

    # One link of a chain cut.
    cut = re.sub(r" \( \S+ SCD \)", "", definition, count=1)
    write_case(root, "chain_cut", cut, settings)

    # Settings that route signals on the supply layer and start fuller.
    write_case(root, "signal_on_top_metal", definition, settings + "set signal_layers Metal2-TopMetal1\n")
    write_case(root, "fuller_start", definition, settings + "set utilization 0.60\n")


if __name__ == "__main__":
    main()
