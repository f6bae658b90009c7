import argparse
import csv
import os
import sys

SHOWN = 20


def read_table(path):
    """Header and rows of a generated table, its note lines left out."""
    with open(path, newline="") as stream:
        lines = [line for line in stream if not line.startswith("#")]
    rows = list(csv.reader(lines))
    if not rows or not rows[0]:
        raise ValueError(f"{path} has no header")
    width = len(rows[0])
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != width:
            raise ValueError(f"{path}: row {number} has {len(row)} fields against {width} in the header")
    return rows[0], rows[1:]


def compare(name, committed, built):
    """Lines for each row that differs, keyed by the row's first fields."""
    header_committed, rows_committed = committed
    header_built, rows_built = built
    if header_committed != header_built:
        return [f"{name}: header {','.join(header_committed)} against {','.join(header_built)} built"]
    # A pin is named by its first field, a supply shape by its net, layer and edge with its place.
    key_width = 1 if header_committed[0] == "pin" else 5
    keyed_committed = {tuple(row[:key_width]): row for row in rows_committed}
    keyed_built = {tuple(row[:key_width]): row for row in rows_built}
    lines = []
    for key in sorted(set(keyed_committed) | set(keyed_built)):
        old = keyed_committed.get(key)
        new = keyed_built.get(key)
        if old == new:
            continue
        lines.append(f"{name}: committed {','.join(old) if old else '(none)'}")
        lines.append(f"{name}: built     {','.join(new) if new else '(none)'}")
    if not lines and [row[:key_width] for row in rows_committed] != [row[:key_width] for row in rows_built]:
        lines.append(f"{name}: the same rows in another order")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--committed", action="append", required=True, help="committed folder")
    parser.add_argument("--built", action="append", required=True, help="folder generated from the final layout")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    if len(arguments.committed) != len(arguments.built):
        parser.error("give one --built folder for each --committed folder")

    faults = []
    tables = 0
    for committed_folder, built_folder in zip(arguments.committed, arguments.built):
        for folder in (committed_folder, built_folder):
            if not os.path.isdir(folder):
                faults.append(f"missing folder {folder}")
        if faults:
            continue
        committed_names = sorted(name for name in os.listdir(committed_folder) if name.endswith(".csv"))
        built_names = sorted(name for name in os.listdir(built_folder) if name.endswith(".csv"))
        if not built_names:
            faults.append(f"{built_folder} holds no tables")
        for name in sorted(set(committed_names) ^ set(built_names)):
            where = committed_folder if name in committed_names else built_folder
            faults.append(f"{os.path.join(committed_folder, name)}: only in {where}")
        for name in sorted(set(committed_names) & set(built_names)):
            label = os.path.join(committed_folder, name)
            try:
                faults.extend(compare(label, read_table(os.path.join(committed_folder, name)),
                                      read_table(os.path.join(built_folder, name))))
            except (OSError, ValueError, csv.Error) as error:
                faults.append(f"{label}: unread, {error}")
            tables += 1

    os.makedirs(arguments.out, exist_ok=True)
    if faults:
        rows = sum(1 for line in faults if ": committed " in line)
        verdict = f"FAIL: the committed pin tables differ from the final layout ({rows} rows, {len(faults)} lines)"
    else:
        verdict = f"PASS: {tables} committed pin tables equal those of the final layout"
    with open(os.path.join(arguments.out, "verdict.txt"), "w") as stream:
        stream.write(verdict + "\n")
    with open(os.path.join(arguments.out, "differences.txt"), "w") as stream:
        stream.write("\n".join(faults) + ("\n" if faults else ""))
    print(verdict)
    for line in faults[:SHOWN]:
        print(f"  {line}")
    if len(faults) > SHOWN:
        print(f"  ... {len(faults) - SHOWN} more lines in {os.path.join(arguments.out, 'differences.txt')}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
