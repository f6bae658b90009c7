import argparse
import os
import sys

from netlist import Design, NetlistError, read_lef_pins, read_liberty, read_netlists

STAGES = 2


def stage_of(design, net):
    """The register or port that drives a net through buffers and inverters, with the inversion between."""
    driver, inverted, _ = design.source(net)
    if driver[0] in ("port", "constant", "undriven"):
        return driver, inverted
    cell = design.cell_of(driver[0])
    if cell and cell.register and driver[1] in ("Q", "Q_N"):
        return driver, inverted ^ (driver[1] == "Q_N")
    return ("logic", f"{driver[0]}/{driver[1]} ({design.instances[driver[0]]})"), inverted


def clock_of(design, instance, pin):
    driver, _, _ = design.source(design.pin_net.get((instance, pin), "unconnected"))
    return driver[1] if driver[0] == "port" else f"{driver[0]}/{driver[1]}"


def follow(design, index, clock):
    """Walk back from pass_out[index] to its source. Gives the registers passed, or raises on the first fault."""
    net = f"pass_out[{index}]"
    registers = []
    inverted = False
    while True:
        (owner, pin), flipped = stage_of(design, net)
        inverted ^= flipped
        if owner == "port":
            if pin != f"pass_in[{index}]":
                raise NetlistError(f"pass_out[{index}] comes from port {pin}")
            break
        if owner in ("constant", "undriven", "logic"):
            raise NetlistError(f"pass_out[{index}] comes from {owner} {pin}")
        if owner in registers or len(registers) > STAGES:
            raise NetlistError(f"pass_out[{index}] passes more than {STAGES} registers")
        registers.append(owner)
        source = clock_of(design, owner, sorted(design.cell_of(owner).clock_pins)[0])
        if source != clock:
            raise NetlistError(f"{owner} on the path of pass_out[{index}] is clocked from {source}")
        net = design.pin_net.get((owner, "D"))
        if net is None:
            raise NetlistError(f"{owner} has no D connection")
    if len(registers) != STAGES:
        raise NetlistError(f"pass_out[{index}] passes {len(registers)} registers")
    if inverted:
        raise NetlistError(f"pass_out[{index}] is the inverse of pass_in[{index}]")
    return registers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--width", type=int, required=True)
    parser.add_argument("--clock", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    def finish(passed, text):
        line = f"{'PASS' if passed else 'FAIL'}: {text}"
        print(line)
        with open(os.path.join(arguments.out, "verdict.txt"), "w") as stream:
            stream.write(line + "\n")
        sys.exit(0 if passed else 1)

    missing = [path for path in arguments.netlist + arguments.liberty + arguments.lef if not os.path.exists(path)]
    if missing:
        finish(False, f"missing input {missing[0]}")
    try:
        modules = read_netlists(arguments.netlist)
        design = Design(modules, arguments.top, read_liberty(arguments.liberty), read_lef_pins(arguments.lef))
    except (NetlistError, OSError) as error:
        finish(False, str(error))

    faults = []
    used = {}
    with open(os.path.join(arguments.out, "stages.tsv"), "w") as stream:
        stream.write("bit\tfirst\tsecond\n")
        for index in range(arguments.width):
            try:
                registers = follow(design, index, arguments.clock)
            except NetlistError as error:
                faults.append(str(error))
                continue
            for register in registers:
                if register in used:
                    faults.append(f"{register} serves bits {used[register]} and {index}")
                used[register] = index
            stream.write(f"{index}\t{registers[1]}\t{registers[0]}\n")
    if faults:
        finish(False, f"{len(faults)} faults, first: {faults[0]}")
    finish(True, f"every one of {arguments.width} bits passes exactly {STAGES} registers on {arguments.clock}")


if __name__ == "__main__":
    main()
