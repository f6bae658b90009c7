#!/usr/bin/env python3
import argparse
import re
import sys

DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([A-Za-z_][\w$]*)\s*;")


def block_ports(netlist, block):
    ports = []
    inside = False
    with open(netlist) as stream:
        for line in stream:
            if re.match(rf"^\s*module\s+{re.escape(block)}\b", line):
                inside = True
            elif inside and re.match(r"^\s*endmodule\b", line):
                break
            elif inside:
                match = DECLARATION.match(line)
                if match:
                    ports.append((match.group(1), (match.group(2) or "").strip(), match.group(3)))
    return ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--block", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    ports = block_ports(arguments.netlist, arguments.block)
    if not ports:
        sys.exit(f"wrapper: no ports of {arguments.block} in {arguments.netlist}")

    names = [name for _, _, name in ports]
    lines = [f"module {arguments.block}_wrapper ({', '.join(names)});"]
    for direction, width, name in ports:
        lines.append(f"  {direction} {width + ' ' if width else ''}{name};")
    connections = ",\n".join(f"    .{name}({name})" for name in names)
    lines.append(f"  {arguments.block} u_model (\n{connections}\n  );")
    lines.append("endmodule")
    with open(arguments.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"wrapper: {len(ports)} ports of {arguments.block}")


if __name__ == "__main__":
    main()
