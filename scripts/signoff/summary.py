import argparse
import os
import re
import sys


def verdict_of(path):
    """PASS or another word, and the text, from a check's verdict file or a sign-off run's log."""
    if not os.path.exists(path):
        return "FAIL", f"did not run ({path} is missing)"
    with open(path) as stream:
        lines = [line.rstrip("\n") for line in stream]
    if path.endswith(".log"):
        runs = [line for line in lines if re.match(r"SIGNOFF (PASS|OPEN|FAIL|PARTIAL|ERROR)\b", line)]
        if not runs:
            return "FAIL", f"the run gave no verdict, see {path}"
        word = runs[-1].split()[1]
        return word, runs[-1]
    if not lines or not re.match(r"(PASS|FAIL): ", lines[0]):
        return "FAIL", f"unreadable verdict in {path}"
    word, text = lines[0].split(": ", 1)
    return word, text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--row", action="append", required=True, help="NAME=FILE")
    parser.add_argument("--pending", default="")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    pending = set()
    if arguments.pending and os.path.exists(arguments.pending):
        with open(arguments.pending) as stream:
            pending = {line.split()[0] for line in stream if line.strip() and not line.startswith("#")}

    lines = []
    failed = 0
    for row in arguments.row:
        name, path = row.split("=", 1)
        word, text = verdict_of(path)
        if word != "PASS":
            failed += 1
            if name.split("/")[0] in pending:
                word += " (pending)"
        lines.append(f"{name:28s} {word:16s} {text}")
    lines.append(f"{len(arguments.row) - failed} of {len(arguments.row)} passed")
    os.makedirs(os.path.dirname(arguments.out) or ".", exist_ok=True)
    with open(arguments.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
