#!/usr/bin/env python3
import argparse
import re
import sys

# Antenna figures follow the wiring inside the block, so an ECO that reroutes a port's net may change them while
# the pin stays where it was. Everything else describes where the parent may place and route.
ANTENNA = re.compile(r"^\s*ANTENNA")


def sections(path):
    """{section: lines}: the file's header, the macro's own lines, each pin and the obstructions."""
    found = {}
    macro = "header"
    inside = None
    with open(path) as stream:
        for line in stream:
            line = line.rstrip()
            words = line.split()
            if inside is None and words[:1] == ["MACRO"]:
                macro = f"MACRO {words[1]}"
            elif inside is None and words[:1] == ["PIN"]:
                inside = f"PIN {words[1]}"
            elif inside is None and words == ["OBS"]:
                inside = "OBS"
            found.setdefault(inside or macro, []).append(line)
            if inside == "OBS" and words == ["END"] or inside and words == ["END", inside.split()[-1]]:
                inside = None
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("released")
    parser.add_argument("built")
    arguments = parser.parse_args()

    released = sections(arguments.released)
    built = sections(arguments.built)
    placement = []
    antenna = []
    for name in dict.fromkeys(list(released) + list(built)):
        old = released.get(name)
        new = built.get(name)
        if old is None or new is None:
            placement.append(f"{name} is {'new' if old is None else 'gone'}")
            continue
        old_shapes = [line for line in old if not ANTENNA.match(line)]
        new_shapes = [line for line in new if not ANTENNA.match(line)]
        if old_shapes != new_shapes:
            changed = len(set(old_shapes) ^ set(new_shapes))
            placement.append(f"{name} ({changed} lines differ)")
        elif old != new:
            antenna.append(name)

    if placement:
        print(f"lef compare: {arguments.built} differs from {arguments.released}: {', '.join(placement)}")
        sys.exit(1)
    if antenna:
        print(f"lef compare: {arguments.built} has the pins, outline and obstructions of {arguments.released}; "
              f"antenna figures differ at {len(antenna)} {'pin' if len(antenna) == 1 else 'pins'}: "
              f"{', '.join(name.split()[1] for name in antenna)}")
    else:
        print(f"lef compare: {arguments.built} equals {arguments.released}")


if __name__ == "__main__":
    main()
