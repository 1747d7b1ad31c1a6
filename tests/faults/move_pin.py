#!/usr/bin/env python3
"""Deliberate test bug: move one east pin of a DEF to the west edge"""

import re
import sys

path, pin = sys.argv[1], sys.argv[2]
text = open(path).read()
pattern = re.compile(r"(- %s \+ NET [^;]*?\+ (?:PLACED|FIXED) \( )(-?\d+)( -?\d+ \))" % re.escape(pin), re.S)
text, count = pattern.subn(lambda match: match.group(1) + "0" + match.group(3), text, count=1)
if count != 1:
    sys.exit("move_pin: pin %s not found in %s" % (pin, path))
open(path, "w").write(text)
print("move_pin: moved %s to the west edge of %s" % (pin, path))
