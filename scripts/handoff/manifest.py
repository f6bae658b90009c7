#!/usr/bin/env python3
import argparse
import hashlib
import os
import subprocess
import sys


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("--database", required=True)
    parser.add_argument("--file", action="append", required=True, help="a file that the folder must hold")
    arguments = parser.parse_args()

    target = os.path.join(arguments.folder, "manifest.tsv")
    present = sorted(name for name in os.listdir(arguments.folder) if name != "manifest.tsv")
    missing = sorted(set(arguments.file) - set(present))
    extra = sorted(set(present) - set(arguments.file))
    if missing or extra:
        sys.exit(f"manifest: {arguments.folder} lacks {missing or 'nothing'} and holds stray {extra or 'nothing'}")
    for name in present:
        if os.path.getsize(os.path.join(arguments.folder, name)) == 0:
            sys.exit(f"manifest: {arguments.folder}/{name} is empty")

    commit = subprocess.run(["git", "describe", "--always", "--dirty", "--abbrev=7"], capture_output=True,
                            text=True, check=True).stdout.strip()
    lines = [f"# commit {commit}", f"# database {os.path.basename(arguments.database)} {digest(arguments.database)}",
             "file\tbytes\tsha256"]
    for name in present:
        path = os.path.join(arguments.folder, name)
        lines.append(f"{name}\t{os.path.getsize(path)}\t{digest(path)}")
    with open(target, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    total = sum(os.path.getsize(os.path.join(arguments.folder, name)) for name in present)
    print(f"manifest: {arguments.folder}, {len(present)} files, {total / 1e6:.1f} MB, commit {commit}")


if __name__ == "__main__":
    main()
