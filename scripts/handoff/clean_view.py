#!/usr/bin/env python3
import argparse
import re
import sys

# The writer's header lines go, and a constraint file's driving cells lose their library, so that it reads at
# every corner.
HEADER = re.compile(r"^\s*(#|/\*).*generated-by:")
LIBRARY = re.compile(r"^# libraries: ")
DRIVER_LIBRARY = re.compile(r"(set_driving_cell\b.*?) -library \S+")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    arguments = parser.parse_args()

    with open(arguments.source) as stream:
        lines = stream.readlines()
    if not lines:
        sys.exit(f"clean_view: {arguments.source} is empty")

    kept = []
    for line in lines:
        if HEADER.match(line) or LIBRARY.match(line):
            continue
        if arguments.target.endswith(".sdc"):
            line = DRIVER_LIBRARY.sub(r"\1", line)
        kept.append(line)

    text = "".join(kept)
    if "generated-by:" in text or re.search(r"set_driving_cell\b.* -library ", text):
        sys.exit(f"clean_view: {arguments.source} keeps a header or a library name")
    with open(arguments.target, "w") as stream:
        stream.write(text)


if __name__ == "__main__":
    main()
