#!/usr/bin/env python3
"""Content stamp of a stage's inputs"""

import argparse
import hashlib
import os
import sys


def digest(paths, texts):
    total = hashlib.sha256()
    for path in paths:
        total.update(path.encode() + b"\0")
        if os.path.isdir(path):
            raise SystemExit("stamp: %s is a folder" % path)
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                total.update(block)
        total.update(b"\0")
    for text in texts:
        total.update(text.encode() + b"\0")
    return total.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Rewrite a stamp file only when its inputs' content changes")
    parser.add_argument("stamp")
    parser.add_argument("inputs", nargs="*")
    parser.add_argument("--text", action="append", default=[], help="a setting that counts as an input")
    args = parser.parse_args()

    missing = [path for path in args.inputs if not os.path.exists(path)]
    if missing:
        print("stamp: missing inputs %s" % " ".join(missing), file=sys.stderr)
        return 1
    new = digest(args.inputs, args.text) + "\n"
    old = None
    if os.path.exists(args.stamp):
        with open(args.stamp) as handle:
            old = handle.read()
    if new == old:
        return 0
    os.makedirs(os.path.dirname(args.stamp) or ".", exist_ok=True)
    with open(args.stamp, "w") as handle:
        handle.write(new)
    print("stamp: %s changed" % os.path.basename(args.stamp))
    return 0


if __name__ == "__main__":
    sys.exit(main())
