#!/usr/bin/env python3
"""Hold a level that an ECO leaves alone to its revision-1 layout

    same_layout.py REVISION1.def REVISION2.def

The revision-2 top is the revision-1 top with the new partition's GDS and views, so its DEF must be the same file.
The check compares the two DEFs' components and wiring line by line, and prints how many components were added,
removed or moved. Exit 0 only when nothing differs; a missing or empty file fails.
"""

import hashlib
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def read(path):
    try:
        text = open(path, "rb").read()
    except OSError as error:
        sys.exit("same-layout: FAIL %s: %s" % (path, error))
    if not text.strip():
        sys.exit("same-layout: FAIL %s is empty" % path)
    components = {}
    section = None
    for line in text.decode("ascii", "replace").splitlines():
        if line.startswith("COMPONENTS"):
            section = "components"
            continue
        if line.startswith("END COMPONENTS"):
            section = None
            continue
        if section == "components":
            match = COMPONENT.match(line)
            if match:
                name, master, _, x, y, orient = match.groups()
                components[name] = (master, int(x), int(y), orient)
    if not components:
        sys.exit("same-layout: FAIL %s has no placed component" % path)
    return hashlib.sha256(text).hexdigest(), components


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    first_digest, first = read(sys.argv[1])
    second_digest, second = read(sys.argv[2])
    added = sorted(set(second) - set(first))
    removed = sorted(set(first) - set(second))
    moved = sorted(name for name in set(first) & set(second) if first[name] != second[name])
    print("same-layout: %d components in %s, %d in %s" % (len(first), sys.argv[1], len(second), sys.argv[2]))
    print("same-layout: %d added, %d removed, %d moved or changed" % (len(added), len(removed), len(moved)))
    for name in (added + removed + moved)[:10]:
        print("same-layout:   %s" % name)
    if first_digest != second_digest:
        print("same-layout: the files differ (sha256 %s against %s)" % (first_digest[:16], second_digest[:16]))
        print("same-layout: FAIL")
        return 1
    if added or removed or moved:
        print("same-layout: FAIL")
        return 1
    print("same-layout: PASS, the files are the same (sha256 %s)" % first_digest[:16])
    return 0


if __name__ == "__main__":
    sys.exit(main())
