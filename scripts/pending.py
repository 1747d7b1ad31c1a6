#!/usr/bin/env python3
"""Hold an own check's result against its row in signoff/pending

The project's own checks list a known miss in signoff/pending under a key
without a colon (the sign-off command's own rows all have one). A failing
check passes on only where its key is listed, and a listed key whose check
passes is a stale row, which fails until it is taken off.

    pending.py KEY pass|fail [--pending FILE]

Exit 0 when the result may stand, 1 otherwise.
"""

import argparse
import sys

PENDING = "signoff/pending"


def read_rows(path):
    """Return {key: reason} for every row without a colon in its key"""
    rows = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.rstrip("\n")
            if not text.strip() or text.lstrip().startswith("#"):
                continue
            parts = text.split(None, 1)
            if len(parts) != 2:
                raise ValueError("%s:%d: a row needs a key and a reason: %r" % (path, number, text))
            key, reason = parts
            if ":" in key:
                continue
            if key in rows:
                raise ValueError("%s:%d: %s is listed twice" % (path, number, key))
            rows[key] = reason.strip()
    return rows


def judge(key, result, rows):
    """Return (exit status, message) for one check's result"""
    if ":" in key:
        return 1, "pending: %s has a colon, which the sign-off command's rows keep for themselves" % key
    if result not in ("pass", "fail"):
        return 1, "pending: %s has no result (%r)" % (key, result)
    listed = key in rows
    if result == "pass" and not listed:
        return 0, "pending: %s passes" % key
    if result == "pass" and listed:
        return 1, "pending: %s passes but is listed as a miss; take its row off" % key
    if listed:
        return 0, "pending: %s fails, a listed miss: %s" % (key, rows[key])
    return 1, "pending: %s fails and is not listed" % key


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("key")
    parser.add_argument("result")
    parser.add_argument("--pending", default=PENDING)
    args = parser.parse_args()
    try:
        rows = read_rows(args.pending)
    except (OSError, ValueError) as error:
        print("pending: %s" % error)
        return 1
    status, message = judge(args.key, args.result, rows)
    print(message)
    return status


if __name__ == "__main__":
    sys.exit(main())
